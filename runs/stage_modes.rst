Stages timed in the sign-off modes
==================================

Sign-off times the block in two modes, each with its own constraints: mission
mode (``func``) at 7.51 ns with ``scan_en`` and ``scan_mode`` held low, and
shift at 40 ns with both held high. Every stage from placement to final now
times and repairs both levels in exactly these two modes, at the slow and the
fast corner of each, in one OpenROAD session.

Cause
-----

The stages used to read the mission mode's constraints with the scan controls
left free, so that placement would buffer the shift enable and hold repair
would see the shift paths. That view is neither sign-off mode. It put the scan
controls on 7.51 ns paths: ``scan_mode`` through the reset bypass to the
recovery checks of the context entries, and ``scan_en`` to the scan flops'
enable pins. At the top's clock-tree stage it reported -2.992 ns over 290
endpoints against -0.239 ns in mission mode, and setup repair worked on those
paths first. The placement repair of both levels started on scan enable pins:

.. code-block:: text

   lane  0* | ... |   -1.812 |  ... |   3738 | g_second.u_butterfly1.imag_sum1\[2\]$_DFF_P_/SCE
   top   0* | ... |   -1.946 |  ... |   3160 | u_context_table.entry\[2\].u_clock_gate.u_gate/SCE

In the two sign-off modes the same repairs start on functional paths:

.. code-block:: text

   lane  0* | ... |   -0.712 |  ... |    101 | g_second.u_butterfly1.operand0\[123\]$_DFF_P_/D
   top   0* | ... |    0.358 |  ... |    173 | u_context_table.report_value_q\[15\]$_DFFE_PP_/D

Change
------

OpenROAD 26Q2 carries OpenSTA's modes and scenes. A scene is a mode at one
corner with its own Liberty and parasitics. ``load.tcl`` now reads every
Liberty file without a corner and defines mission mode's scenes with
``define_scene``, under the corners' own names (``slow``, ``fast``). Every
report and command that names a corner therefore reads mission mode as
before. ``open_stage`` takes the modes to open, and the stages from placement
on (``place.tcl``, ``cts.tcl``, ``global_route.tcl``, ``eco.tcl``,
``final.tcl`` and the top's own scripts) give it ``func`` and ``shift``. Shift
adds the scenes ``shift_slow`` and ``shift_fast``, and each mode reads its own
SDC from ``flow/sdc/``. Sessions in one mode (floorplan to scan stitch,
detailed route, fill, views, the timing checks) define the same scenes as
before and keep the scan controls free where they did. Global placement and
the scan stitch were left on the old view, so that their databases stay as
they were.

Four things in this release needed care:

- ``set_mode`` does not switch to a mode that already has scenes. A test
  session defined both modes' scenes, called ``set_mode func`` and created a
  7.51 ns clock, which replaced the 40 ns clock of shift while the mission
  scenes stayed unconstrained. ``read_sdc -mode`` switches the same way. The
  flow switches by the command scene (``sta::set_cmd_scene``), and
  ``use_mode`` stops the stage when the command mode is not the one asked for.
- The sign-off SDC helper refuses a second input delay with a reference pin
  on a port, counted over the whole session. The shift SDC's scan inputs then
  stopped the session (``scan_in[3] already has an input delay with a
  reference pin``), although OpenSTA keeps each mode's delays apart. The
  helper's record of such ports is kept per mode and swapped with it. The
  helper itself is unchanged.
- ``repair_design`` leaves a constant net alone, and both modes hold the scan
  controls constant. In a trial on the lane's stitched database it inserted
  99 buffers in 90 nets, against 821 in 91 with the controls free, and left
  the shift enable's net at 4,060 pins. Electrical repair is mode-free, so
  every ``repair_design`` runs with the controls released in both modes
  (``with_scan_controls_free``), and each mode's values come back after it.
  Placement again inserts 821 buffers at the lane and 426 at the top.
- The estimator holds wire values per scene, and ``spread_estimates``
  (``rc_spread.tcl``) spreads the corners' own scenes only. ``open_stage``
  spreads the shift scenes with the same factors. In a probe on the lane's
  routed database the two modes held the same values on every layer at each
  corner, and read the same mission figures as the old stage report
  (setup -0.003 ns, hold +0.010 ns at fast).

``repair_timing -setup`` and ``-hold``, ``estimate_parasitics`` and
``read_spef`` work on all four scenes. Setup repair finds nothing to do in
shift, and hold repair takes the shift paths at fast with the mission ones:
the top's clock-tree stage reported shift hold at -0.057 ns over 33 endpoints
before repair and +0.075 ns after, with 465 delay cells against 462 before.
The fall-back of one mode for setup and a second pass for hold was not
needed. ``write_timing_model`` serves the views, which stay one corner a
session in mission mode. The lane's slow and fast views written from the
old build's routed lane with the new ``load.tcl`` are identical to the old
views, and the margin session of the lane's clock-tree database gives the
same 8,943 endpoint slacks as before.

The top's scripts held the scan controls low around setup repair with
``set_case_analysis`` and released them for hold. Those toggles are gone,
since releasing them would now clear the mission SDC's own case analysis.
The top's hold offsets on the clk inputs are set in both modes, and
``scan_en`` and ``scan_mode`` left that list because both modes hold them.
Each stage's ``.timing`` report gives mission mode as before and adds a setup
and a hold line for each shift scene. Placement writes them to
``7_place.modes``, and the paths to ``.shift``.

Runs
----

The build folder started as a copy of the clean release build. Its kit file
named the tech LEFs under the folder where that build was made, which no
longer exists, so ``flow/scripts/tech_setup.py build/kit`` wrote it again.
Only those two paths changed, so every stage ran again from synthesis. The
synthesis netlists, the floorplans and the stitched databases of both levels
came out byte for byte as before, so the differences below come from the
stages from placement on.

.. code-block:: text

   make build/demod_lane/9_groute.odb
   make -o build/demod_lane/views/demod_lane.lef -o build/demod_lane/views/demod_lane_slow.lib \
       -o build/demod_lane/views/demod_lane_typ.lib -o build/demod_lane/views/demod_lane_fast.lib \
       -o build/demod_lane/views.inputs build/demod/9_groute.odb

The top ran on the old lane views, so both runs of the top read the same lane.
Each ran pinned to four processors at the settings' thread counts (eight for
the lane, six for the top). The old build's mission figures come from its
stage-slack sessions (``make stage-slack-LEVEL``, mission mode at the slow
corner) where the stage itself did not report mission mode: both levels'
placement and every stage of the lane. The new figures are the stages' own.

.. list-table:: Slow corner setup, old free view against the sign-off modes
   :header-rows: 1

   * - Stage
     - Stage's own figure, old
     - Mission WNS / TNS, old
     - Mission WNS / TNS, new
     - Shift setup / hold at fast, new
   * - Lane placement
     - +0.012 ns
     - +0.013 / 0 ns
     - +0.137 / 0 ns
     - +13.320 / -0.273 ns (ideal clock, not repaired)
   * - Lane clock tree
     - -0.021 ns
     - -0.021 / -0.021 ns
     - +0.010 / 0 ns
     - +12.459 / +0.075 ns
   * - Lane global route
     - -0.087 ns
     - -0.087 / -0.520 ns
     - -0.095 / -0.668 ns
     - +12.505 / +0.044 ns
   * - Top placement
     - +0.111 ns
     - +0.384 / 0 ns
     - +0.915 / 0 ns
     - +26.786 / +0.083 ns (ideal clock)
   * - Top clock tree
     - -2.992 ns, 290 failing
     - -0.239 / -1.020 ns, 8 failing
     - -0.261 / -1.211 ns, 10 failing
     - +24.196 / +0.075 ns
   * - Top global route
     - -2.958 ns, 269 failing
     - +0.315 / 0 ns
     - +0.343 / 0 ns
     - +24.309 / +0.052 ns

Mission hold at fast stayed within 4 ps of the old figures at every stage
after the tree (lane +0.075 and +0.044 ns, top +0.075 and +0.052 ns).

.. list-table:: Cells added by repair, old against new
   :header-rows: 1

   * - Stage
     - Electrical buffers
     - Setup repair
     - Delay cells (hold)
     - Area (um²)
   * - Lane placement
     - 821, 821
     - 52 resized, 5 swaps; 36 resized, 13 swaps
     - none
     - 1,012,931; 1,012,782
   * - Lane clock tree
     - 4, 4
     - 99 resized; 35 resized
     - 317, 317
     - 1,059,420; 1,058,914
   * - Lane global route
     - 1,391, 1,398
     - 20 buffers, 13 resized; 22 buffers, 12 resized
     - 13, 13
     - 1,091,863; 1,091,571
   * - Top placement
     - 426, 426
     - 113 resized; 19 resized
     - none
     - 8,414,806; 8,414,167
   * - Top clock tree
     - 1,669, 1,668
     - 18 resized; 10 resized
     - 462, 465
     - 8,500,925; 8,500,263
   * - Top global route
     - 116, 116
     - none; none
     - 21, 17
     - 8,510,456; 8,509,714

A session that opened each stage database in its stage's view counted the
failing setup endpoints at the slow corner by startpoint, and the endpoints
that any path from the scan controls reaches:

.. list-table:: Paths from scan_en and scan_mode at the top, slow corner
   :header-rows: 1

   * - Database and view
     - Failing endpoints
     - Of which from the scan controls
     - Endpoints timed from the controls
   * - Clock tree, old free view
     - 310
     - 302 (183 from ``scan_mode``, 119 from ``scan_en``)
     - 3,491
   * - Clock tree, sign-off modes
     - 10
     - 0
     - 0
   * - Global route, old free view
     - 296
     - 296
     - 3,491
   * - Global route, sign-off modes
     - 0
     - 0
     - 0

That session counts 310 and 296 where the stages reported 290 and 269, since
it does not repeat the stage's exact order of reading the constraints and the
wires. At placement neither view fails once repair has run.

Two figures got worse. The lane's global route reads -0.095 ns against
-0.087 ns (15 failing endpoints against 14), and the top's clock tree -0.261
ns against -0.239 ns in mission mode. Both stay above their stage margins
(-0.16 and -0.40 ns). The placement repair of both levels now ends well above
its old figure, on far fewer resized cells, and the top's global route ends
+0.028 ns better in mission mode with four fewer delay cells.

Lane to final
-------------

The lane then ran on to final (``make build/demod_lane/final.odb``, detailed
route about 35 minutes on four processors).

.. list-table:: The routed lane, old against new
   :header-rows: 1

   * - Stage
     - Mission setup WNS, old
     - Mission setup WNS, new
     - Hold at fast, old / new
     - Shift setup / hold at fast, new
   * - Repair stage, extracted before repair
     - -0.003 ns, 2 failing
     - -0.120 ns, 1 failing
     - +0.010 / +0.013 ns
     - +12.514 / +0.013 ns
   * - Final, extracted
     - +0.076 ns
     - +0.096 ns
     - +0.037 / +0.041 ns
     - +12.514 / +0.041 ns

The repair stage started further from closure (-0.120 ns on one endpoint)
and needed less: one delay cell, 7 resized cells, one weak driver buffered and
71 nets routed again, against one delay cell, 15 resized cells, three weak
drivers and 162 nets before. The final lane has 41,804 cells and
1,091,736 um² against 41,792 cells and 1,092,065 um².

``make check-stage-margins-demod_lane`` on the new lane:

.. code-block:: text

   demod_lane synth  WNS +1.158 ns, margin +1.09 ns, meets it
   demod_lane place  WNS +0.137 ns, margin -0.06 ns, meets it, the stage reported +0.137 ns
   demod_lane cts    WNS +0.010 ns, margin -0.09 ns, meets it, the stage reported +0.010 ns
   demod_lane groute WNS -0.095 ns, margin -0.16 ns, meets it, the stage reported -0.095 ns
   stage margins: demod_lane meets every margin

The margins were derived on the free view, where the stages' worst paths were
partly scan paths. They were not derived again here.

Not done
--------

- The top's run to final on the new lane's views
  (``make build/demod/final.odb``, every top stage again from the
  floorplan) and the top's stage-margin check had not finished when this
  record was written. The top's figures above come from the old lane views.
- Sign-off (``make signoff``) was not run on this build.

- The stamps of the stages do not name ``flow/sdc/<design>.shift.sdc``, so
  a change to a shift SDC alone does not remake the stages from placement on.
  ``Makefile`` and ``flow/backend_top.mk`` are outside this change.
- The shift scenes' spread repeats the loop of ``spread_estimates`` in
  ``open_stage``. Their values were compared with mission mode's in one probe
  only, and no standing check compares them.
- Global placement and the scan stitch still time the free view, and
  ``doc/flow.rst`` still describes that view for every stage.
