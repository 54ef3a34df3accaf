Back end of the top
===================

The top was taken from placement through the clock tree, global and detailed
routing, fill, extraction and GDS with ``make top-cts top-route top-final
top-gds`` at four threads. It read the lane's views from the routed and
extracted lane of commit ``f05515c`` and merged that lane's GDS. The top's
stage scripts are ``cts.tcl``, ``global_route.tcl``, ``fill.tcl``,
``final.tcl`` and ``gds.py`` beside its settings, and detailed routing runs the
lane's ``detail_route.tcl``.

.. image:: demod.png

The top routes clean and holds at both corners. Setup in mission mode misses
by 0.80 ns at the slow corner on 53 endpoints, most of them the context
entries' clock gates behind ``m_axis_tready``. The spine had to grow from
200 um to 280 um before global routing converged.

Floorplan
---------

Lanes 0 and 1 sit MX north of the spine and lanes 2 and 3 R0 south of it, with
plain channels of 39.84 um. Each lane's clock pin lies at the middle of its
port edge, facing the spine. The floorplan check is clean, and the channel
between lanes 0 and 1 carries 87 nets on 112.7 derated vertical tracks.

The lanes close Metal1 to Metal5 over their outlines, so only Metal3 and
Metal5 carry nets west to east, and only within the spine. About 800 nets
cross the spine's middle after the clock tree.

.. list-table:: Nets across the spine and its tracks
   :header-rows: 1

   * - Cut
     - Nets crossing
   * - x = 974 um (lanes 0 and 2)
     - 261
   * - x = 1,600 um
     - 760
   * - x = 1,944 um (middle)
     - 805
   * - x = 2,914 um (lanes 1 and 3)
     - 449

At the planned 200 um, Metal3 and Metal5 hold about 640 tracks after the
usual adjustments of 0.5 and 0.15. Global routing there ran all its 50 extra
rounds and was stopped after 35 minutes still working. With adjustments of
0.25 and 0.05 it had not finished ten rounds in 25 minutes.
The spine is now 74 rows (279.72 um), with adjustments of 0.3 on Metal3 and
0.1 on Metal5. The core is 3,838.56 x 2,441.88 um and the die 3,888.48 x
2,502.36 um (1.55:1), 79 um taller than the outline of the plan.

Placement
---------

Placement ran at a density of 0.5, which spreads the logic along the spine.
At 0.7 the middle of the spine was 65% full, and with the buffers of the
clock tree and of repair, legalisation left 124 cells unplaced. Placed setup
with an ideal clock is +0.060 ns, TNS 0, with 7,803 cells.

Clock tree
----------

``clk`` enters over the channel between lanes 0 and 1 and runs down it to a
root buffer at the spine's centre. The root drives an H along the middle of
the spine, with a repeater every quarter of each half and a tap above each
column of lanes, and a leg buffer beside each lane's clock pin. It also drives
two delay chains, one for the spine's registers and one for the context
entries' 32 clock gates. The tree builder works below the chains only, with
clusters of eight and buffers 100 um apart, and builds the ``pclk`` tree from a
root below the channel.

Each chain grows a buffer at a time until its registers stand within half a
buffer of the lanes' registers, at the lane pin plus the lane's insertion of
1.700 ns (slow) and 0.853 ns (fast). The insertion is the view's
``max_clock_tree_path`` on ``clk``, and the views' clock-to-output and setup
arcs differ from those of the placed lane's views by about the same amount.
The spine's chain took 12 buffers and the gates' chain 15.

.. list-table:: Clock latency, extracted
   :header-rows: 1

   * - Point
     - Slow
     - Fast
   * - Lane clock pins, lanes 0 to 3
     - 2.037, 2.047, 2.038, 2.047 ns
     - 0.869, 0.873, 0.870, 0.873 ns
   * - Lanes' registers (pin plus insertion)
     - 3.742 ns
     - 1.724 ns
   * - Top registers, least / mean / largest
     - 3.613 / 3.753 / 3.844 ns
     - 1.568 / 1.650 / 1.737 ns
   * - Plain and gated registers against the lanes' registers
     - +0.039 / -0.012 ns
     - -0.043 / -0.102 ns
   * - ``pclk`` registers, least / largest
     - 1.660 / 1.688 ns
     - mean 0.722 ns

The four lane pins agree within 10 ps and the top's registers spread over
0.23 ns at the slow corner. ``report_clock_skew`` reads 2.27 ns for ``clk``
because it takes the lane's clock pin for a register and leaves out the
insertion behind it.

Two tries did not stay. Clocking the context entries 1.0 ns late helped their
clock gates, but moved the registers' mean by 0.5 ns, so that the plain
registers on port paths stood 0.5 ns from the mean that the port budgets and
sign-off measure from. Cloning each gate into one gate for eight registers
left the gate 0.9 ns ahead of its registers, and the enable's wires to four
gates cost as much as it gained.

Timing by stage
---------------

Setup is given in mission mode, with ``scan_en`` and ``scan_mode`` held low as
sign-off's functional mode holds them. The flow leaves them free, which puts
the shift enable and test mode on 7.51 ns paths (worst -3.05 ns at the end).
Hold is given with them free. Setup is read at the slow corner and hold at the
fast corner. Setup at the fast corner is met at every stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - Failing
     - Hold
     - Cells
     - Time
   * - Placement, ideal clock
     - +0.060 ns
     - 0
     - 0
     - not repaired
     - 7,803
     - 70 s from synthesis
   * - Clock tree and repair
     - -0.815 ns
     - -10.44 ns
     - 26
     - +0.071 ns
     - 10,657
     - 87 s
   * - Global route, before repair
     - -0.863 ns
     - -13.87 ns
     - 81
     - +0.059 ns
     - 12,176
     -
   * - Global route, after repair
     - -0.581 ns
     - -4.19 ns
     - 19
     - +0.070 ns
     - 12,176
     - 101 s
   * - Extracted, final
     - -0.792 ns
     - -9.15 ns
     - 52
     - +0.023 ns
     - 12,206
     - 7 min to GDS

Read as sign-off reads them, with the constraints after the extracted
parasitics, the final figures are -0.798 ns and -9.28 ns on 53 endpoints,
and hold +0.023 ns.

The clock tree holds 780 cells, and hold repair added 389 delay cells at the
tree and none later. Setup repair leaves rebuffering out. Given it, it strung
fifteen buffers on the in-flight flags' side path.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Antenna cells before routing
     - 664 beside lane inputs, 540 beside gates that lane outputs drive
   * - Global route overflow, first and after repair
     - 0 and 0
   * - Antennas at global route
     - 82 found and repaired, 0 left
   * - Detailed route violations
     - 0 (6 min 46 s)
   * - Antennas after detailed routing
     - 0, with 30 more diodes
   * - Wire length, vias
     - 2,032,575 um, 101,667 vias
   * - Wire length by layer
     - Metal2 303,273, Metal3 836,692, Metal4 274,571, Metal5 616,376,
       TopMetal1 1,661 um

The clock trees take no non-default rule. Global routing dropped the rule
under congestion, and the incremental routing of repair then stopped with
GRT-0229. Repair at global route is therefore followed by a full second
route.

Final views and GDS
-------------------

The final database holds 12,206 cells, 1,234 of them antenna diodes, and
61,539 fillers. Extraction with the kit's OpenRCX rules annotates every net
with a load. The 22 drivers left out drive nothing: the tree's dummy loads,
the two unread address bits and the lanes' ``rpt_last``.
The names of the H's and chains' nets differ from their buffers', since the
SPEF names a net's inner nodes as net:index, which the reader took for a pin
of the buffer of the same name and so kept only part of each net.

The GDS streams the DEF with the kit's cell layouts and puts the routed lane's
GDS into the lane's cell. The lane's layout fills its abstract's outline of
1,899.36 x 1,081.08 um exactly, its 338 cells all map onto the kit's cells or
come in whole, and 255 ports carry their labels. One net, from ``place3554``,
has 13 loads of which 6 are antenna diodes.

Open
----

- Mission setup misses by 0.80 ns. The report's header, taken on
  ``m_axis_tready`` within its 3.4 ns budget, enables a context entry's clock
  gate in the same cycle. The gate sees the clock about 1 ns before its
  registers, and placement, with an ideal clock, put the enable's logic near
  the dispatcher 1.1 mm west of the gates. A register on the report's write,
  or a placement that sees the gates' clock, would close it. 20 gates fail.
- 30 report beat registers (``m_axis_tdata``) miss by up to 0.10 ns after
  extraction, on a weak ``a221oi_1`` driving a long wire in the aligner's
  output select.
- ``scan_in`` to lanes 1 and 3 misses by up to 0.16 ns: the ports enter at the
  north-west corner and reach the east lanes over 4 mm, within a 3.0 ns budget.
- The spine is 79 um taller than the outline of the plan.
- Sign-off, DRC and LVS were not run on the top.

Run on the signed-off lane (commit ``e275013``)
-----------------------------------------------

The same scripts were run with ``make handoff`` on the lane of commit
``4c04801``, the one that signs off, with its views and GDS. Placement came
out the same as above (+0.127 ns), and the tree left the mission mode at
-0.800 ns. Global route then left two wires of over 1 pF, one on
``scan_in[8]`` between the west margin and lane 1, one in the context
table's write path, and the extracted top misses by far more::

    mission setup slow worst  -2.637 ns  total   -99.488 ns  failing endpoints 88
    hold  fast worst   0.022 ns  total     0.000 ns  failing endpoints 0

A second run at four threads gave the same netlist, so the thread count is
not the cause. The sign-off run of this top without DRC
(``--only function,logic,layout,timing,lvs,levels,goals``) reads:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, size, bench, coverage, mutants, goals, sdc, constrained, exceptions
     - pass
   * - gatesim, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, corners, parasitics
     - pass
   * - slack
     - setup -3.061 ns at the slow corner in func mode, 99 of 4,562 endpoints, worst ``scan_in[8]`` to ``u_lane1/scan_in[0]``; hold +0.040 ns
   * - electrical
     - 42 pins over the slew limit and 5 over the capacitance limit at the slow corner, on the same wires
   * - clocks
     - one clock pin at 189 ps of slew at the typical corner, over 150 ps
   * - lvs
     - the lane's GDS was judged before the lane's own whole run had ended; a run of its own after it passes
   * - levels
     - a run of its own after the lane's whole run passes

Closing the top (commits ``319615e`` to ``0b57cff``)
----------------------------------------------------

Four changes took the top from -3.061 ns to a whole sign-off run with every
check passed. Each rests on a report of the run before it.

1. **Register on the report's context write** (RTL, ``319615e``). The header's
   update is registered when the header leaves and written into its entry one
   cycle later, so ``m_axis_tready`` no longer reaches the 32 entries' clock
   gate enables, which see the clock about 1.2 ns before their registers. The
   channel stays in flight until the entry is written, and a register write
   to the table waits that cycle too. The interface and the specification
   state the new cycle. Bench (13 items), coverage, mutants and the four-state
   run pass on it.
2. **No long-wire buffering at global route** (``de8e208``). The clock tree
   stage already buffers every wire over 600 um on the placement estimate.
   Doing it again on the routed lengths put 350 buffers on 249 nets; the
   second full route then took 45 extra rounds and led some 600 um wires
   round the lanes through the die's north and west margins, about 5 mm and
   over 1 pF each. Tried on the same clock-tree database, with four variants
   side by side:

   .. list-table::
      :header-rows: 1

      * - Global-route repair
        - Buffers added
        - Extra rounds, second route
        - Mission setup after it
      * - as before: buffer wires over 600 um, full second route
        - 350 on 249 nets
        - 45
        - -2.331 ns
      * - no long-wire buffering, full second route
        - 1
        - 8
        - -0.843 ns
      * - no long-wire buffering, incremental second route
        - 1
        - stopped with GRT-0229
        - none
      * - no long-wire buffering, 10% critical nets
        - 1
        - 9
        - -0.839 ns

   The second is the flow now. The scan ports of each lane now sit at the
   north corner on its own side (lanes 0 and 2 west, 1 and 3 east), so no scan
   wire crosses the die; the top's own chains still enter west and leave
   east, 20 ports at each corner. Hold repair at global route takes the clk
   inputs 0.1 ns early, since flat timing reads their hold 66 ps worse than
   the view-based run.
3. **A repair stage on the extracted routed top** (``11_eco``, ``de8e208``).
   As the lane's, with setup judged in mission mode. The flow then read
   mission setup +0.012 ns and hold +0.024 ns, but the first whole sign-off
   run read -0.286 ns on seven context gate enables.
4. **RC spread in the flow** (``63db381``). Sign-off times the slow corner
   with the kit's nominal extraction times 1.12 in capacitance and the fast
   corner times 0.88. The flow read nominal wires at both. The top's stages
   now spread their wire estimates the same way from the tree on, and the
   repair stage reads the extraction at each corner's spread. The failing
   enable was an ``o21ai_1``, a cell the kit has in one size only, driving
   0.12 pF to its gate (2.05 ns of slew); setup repair's own buffering gave up
   on it (RSZ-0075) and ``repair_design`` can't run on a routed database in
   that session (RSZ-0074). The repair stage therefore puts a ``buf_4``
   beside each weak driver whose net passes 1.5 ns of slew: 27 of them.

Final run (commit ``63db381``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` at eight threads, on the lane of ``4c04801``. Setup in
mission mode at the slow corner, hold at the fast corner with the scan
controls free, both at the corners' RC spread from the tree on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Mission setup WNS
     - TNS
     - Failing
     - Hold
   * - Placement, ideal clock, nominal wires
     - +0.209 ns
     - 0
     - 0
     - not repaired
   * - Clock tree and repair
     - +0.117 ns
     - 0
     - 0
     - +0.077 ns
   * - Global route, before repair
     - -0.281 ns
     - -1.254 ns
     - 17
     - +0.030 ns
   * - Global route, after repair (2 buffers, 5 resized, 23 delay cells)
     - -0.082 ns
     - -0.128 ns
     - 2
     - +0.063 ns
   * - Detailed route, extracted
     - -0.423 ns
     - -1.682 ns
     - 8
     - +0.061 ns
   * - Repair stage (27 weak drivers buffered, 196 nets routed again), extracted
     - +0.156 ns
     - 0
     - 0
     - +0.061 ns

Detailed routing ends with 0 violations and 0 antennas; the repair stage's
routing too. Wire length 2,035,730 um, 102,720 vias. The final database holds
12,273 cells, 1,258 of them antenna diodes, and 61,639 fillers. The tree
holds the same H and chains, and hold repair added 404 delay cells at the
tree, 23 at global route and none later. The flow's report lists one pin
over the Liberty fanout limit of 8 (``wire6087``, 17 loads with the antenna
diodes that detailed routing added); sign-off's electrical check passes.

.. image:: demod.png

Sign-off
~~~~~~~~

A whole ``signoff run signoff/demod.toml -j 8 --record`` on this top (with the
lane's whole run of the same tree, SIGNOFF PASS) passed every check; only the
two pending rows failed, since nothing failed under them::

    figures: bench_symbol_interval_cycles=1397 bench_report_latency_cycles=5000 synth_cells=6454 die_area_um2=9.7304e+06
    core_area_um2=9.3733e+06 cell_area_um2=2.9025e+05 wire_length_um=2.0358e+06 power_mw=292.87 period_ns=7.51
    setup_slack_ns=0.3478 hold_slack_ns=0.08365 timed_endpoints=12424 exceptions=16 excepted_endpoints=3256
    SIGNOFF FAIL demod (not signed off): 29 passed; failed: slack, record; not applicable: frozen, rebuilt, faults

DRC (main and extra rules, 1,025 s) and LVS are clean. The rows were
removed and the figures recorded in ``signoff.csv`` (``0b57cff``).

Sign-off's setup (+0.348 ns) reads better than the flow's (+0.156 ns). One
difference between the two runs, not measured apart: sign-off's timer reads
the standard-cell Liberty files of the OpenROAD flow's platform (revision
0.1.3), where the flow reads the kit's own in ``$PDK_ROOT`` (revision 0.1.4),
and the two differ in pin capacitances and delay tables.

The top on the fitted RC table
------------------------------

The top was run once on the fitted RC table with the stages at the spread
from placement on and provisional stage margins (commit ``96f0cf7``'s flow
before its margins, eight threads), on views of the lane of the same flow
(record "The lane on the fitted RC table at the spread"). Figures are the
flow's own in mission mode.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow, mission
     - Hold, fast
   * - Placement
     - +0.158 ns
     -
   * - Clock tree, built and after repair
     - -0.542 ns; +0.137 ns
     - -0.391 ns; +0.062 ns
   * - Global route, first and after repair
     - +0.090 ns; +0.119 ns
     - +0.065 ns; +0.064 ns
   * - Repair stage, extracted before and after (25 weak drivers buffered)
     - -0.351 ns; +0.145 ns
     - +0.059 ns
   * - Final
     - +0.145 ns, 12,340 cells of which 1,254 antenna diodes
     - +0.059 ns

The top closes in its own timing, as before the table changed. The
correlation and stage margins of this run are in ``timing_checks.rst``
(section "On the fitted RC table"). No sign-off run was made on this build,
since its lane misses setup; the whole runs belong to the clean build of
``make signoff``.
