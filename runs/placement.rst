Placement of both levels
========================

Outline sized for 52% (commit ``5ffa8a0``)
-------------------------------------------

The lane core grew to 1,880.16 x 1,065.96 um, so that cells and macros fill
52% of it once the clock tree is built, and the table moved off the centre
column onto the east near bank (finding L1). The centre column is now
474.5 um wide and open from the strip down to both datapath bands. The top
core follows at 3,838.56 x 2,362.5 um. Both levels were placed with
``make lane-place check-floorplan top-place`` at eight threads, from the RTL
of commit ``e2aef07`` and the wire model fitted to extraction.

.. image:: demod_lane_place.png

.. image:: demod_place.png

The floorplan check reads::

    utilisation: 49.2% of the core (cells 551966 um2, macros 434555 um2, core 2004175 um2), target 52.0%, limit 70.0%
    control strip: 219.2 um, table MX at (1206.7, 865.6)
    datapath band: 572.8 um, centre column: 474.5 um
    keep-outs: 0 cells within 10.0 um of a macro
    scan: 4 chains hold 3905 of 3905 scan flops
    top channel: 87 nets over 39.8 um, 176 tracks on Metal2 Metal4 TopMetal1, 112.7 after derating
    floorplan check: clean

The lane places at -0.027 ns (TNS -0.040 ns, three endpoints), within the
-0.38 ns target. The butterfly adder that missed by 0.408 ns on the old
outline now misses by 0.01 ns, since its cells no longer crowd beside the
column. The top places at +0.056 ns on views of the placed lane::

    lane: worst slack max -0.027   tns max -0.040
    top:  worst slack max 0.056    tns max 0.000

First outline (commit ``935936b``)
-----------------------------------

Both levels were taken from the RTL of commit ``935936b`` through synthesis,
floorplan, scan swap, grid, global placement, scan stitch and placement with
``make lane-place top-place`` at eight threads. Timing below is at the slow
corner with ideal clocks, scan flops, clock gates, 5% OCV and 225 ps of
setup uncertainty.

Lane, first outline
~~~~~~~~~~~~~~~~~~~

The lane follows the planned floorplan. The table sits mirrored in the
control strip, the near banks face down and the far banks face up towards
the two datapath bands, and the centre column holds the scan and the fit.
The floorplan check reads::

    utilisation: 64.4% of the core (cells 538069 um2, macros 434555 um2, core 1509574 um2), target 52.0%, limit 70.0%
    control strip: 219.2 um, table MX at (626.4, 703.1)
    datapath band: 421.6 um, centre column: 244.6 um
    keep-outs: 0 cells within 10.0 um of a macro
    pins: 304 ports, 0 off the north edge
    scan: 4 chains hold 3905 of 3905 scan flops
    floorplan check: clean

Placement repair left 15 endpoints on the scan-enable tree and ended at
+0.150 ns::

    [INFO RSZ-0094] Found 15 endpoints with setup violations.
          0* | ... |   -0.017 | ... | u_report.entry\[1\]\[124\]$_DFFE_PP_/SCE
       final | ... |    0.150 | ... | u_report.entry\[1\]\[124\]$_DFFE_PP_/SCE
    Design area 972624 um^2 64% utilization.
    worst slack max 0.148
    tns max 0.000

The worst functional paths run through the second butterfly's final add
(``post2`` to ``first3``, +0.232 ns) and the fit's correlation sum
(``sum_real`` to ``correlation``, +0.24 ns). An earlier version of the lane
missed by more at these points. The lane's RTL was then changed to split the
abort from the pipeline flush, accumulate the fit in carry-save form and
share one rounding adder, which brought placed timing to +0.20 ns at 30,904
cells before the scan controls were freed in the flow.

The lane holds 32,273 placed cells against the 16,500 of the plan. About
1,500 registers load on an enable, and the kit has no enable flop, so each
costs a mux. The utilisation is therefore 64.4% where the plan asked for
52%. This stands open until RTL freeze, where the outline is sized for 52%.

Top, first outline
~~~~~~~~~~~~~~~~~~

The top places its 7,794 spine cells with the four lanes as blocks from the
lane's placed views (ideal clock, zero insertion). Setup is met by
+0.102 ns, the worst path running from ``s_axis_tuser`` through the context
table's read multiplexer. The channel between lanes 0 and 1 was first
drawn 40.32 um wide (84 track pitches), over the plan's 40 um limit. It was
narrowed to 39.84 um (83 pitches) and the top placed again: the channel then
carries 87 nets against 112.7 derated vertical tracks, and setup is met by
+0.118 ns::

    top channel: 87 nets over 39.8 um, 176 tracks on Metal2 Metal4 TopMetal1, 112.7 after derating
    worst slack max 0.118
    tns max 0.000

Not run
~~~~~~~

Clock tree, hold repair, routing, extraction and sign-off were not part of
these runs. The hold figures (-0.696 ns at the lane, -0.383 ns at the top)
are before any repair.
