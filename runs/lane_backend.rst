Back end of the lane
====================

Outline sized for 52% (commit ``4c04801``)
-------------------------------------------

The lane on its outline sized for 52% (record "Placement of both levels")
was taken through the clock tree, global and detailed routing, repair of
the extracted timing, fill, final views, extraction and GDS with
``make lane-gds lane-views`` at eight threads. The stage scripts are
``cts.tcl``, ``global_route.tcl``, ``detail_route.tcl``, ``eco.tcl``,
``fill.tcl``, ``final.tcl`` and ``gds.py``.

.. image:: demod_lane.png

.. list-table:: Slow corner setup and hold at both corners
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS (ns)
     - Failing
     - Hold slow / fast (ns)
     - Register latency spread (slow)
     - Utilisation
   * - Placement
     - -0.027 / -0.040
     - 3
     - not repaired
     - ideal clock
     - 49%
   * - Clock tree and repair
     - -0.045 / -0.045
     - 1
     - +0.136 / +0.069
     - 0.210 ns
     - 52%
   * - Global route, before repair
     - -0.829 / -124.5
     - 638
     - +0.126 / -0.029
     - 0.325 ns
     - 52%
   * - Global route, after repair
     - -0.400 / -17.31
     - 133
     - +0.133 / +0.046
     - 0.332 ns
     - 53%
   * - Detailed route, extracted
     - +0.050 / 0
     - 0
     - -0.008 / +0.017
     - 0.331 ns
     - 53%
   * - Repair on the extracted lane, final
     - +0.051 / 0
     - 0
     - +0.062 / +0.045
     - 0.330 ns
     - 53%

Global route ended with no overflow. The busiest layer was Metal3 at 44% of
its tracks, and Metal2 at 35%. Repair there put in 1,046 buffers on 790
nets, 200 more on setup paths and 8 hold buffers, and antenna repair 63
jumpers and 8 diodes. The banks' clock pins sit 0.45 to 0.57 ns ahead of the
registers' mean at the slow corner after the tree.

Detailed routing ended with no violation and no antenna. The extracted lane
then missed hold by 8 ps on one endpoint at the slow corner. The repair
stage added one hold buffer and routed 9 nets again, to no violation.
Global route had read setup 0.45 ns worse than extraction, which the
record "Timing checks" measures over the 500 worst endpoints.

Two faults of the first pass through this flow were found by the sign-off
run and fixed before the run above. Each SRAM's clock buffer had the same
name as its net, so the SPEF could not tell the net's nodes from the
buffer's pins, and the five SRAM clock nets lost their parasitics. The
buffers are now named apart from their nets. The repair stage also wrote
its database after extraction, which drops the router's patches, and the
GDS then broke the minimum-area rule 33,700 times on Metal2 to Metal4.
Extraction now runs in a session of its own.

The final database holds 35,967 cells besides fill, 625,609 um2 of cells,
and 52.9% of the core with the macros. Setup met by +0.051 ns in the flow
and +0.080 ns in sign-off, which reads each corner alone.

Sign-off of this lane
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/demod_lane.toml --only gatesim,logic,layout,decks,timing``
passed every check (DRC and LVS included) but for the pending rows, which
still named both levels and were then narrowed to the top. The figures::

    synth_cells=29550 die_area_um2=2.0534e+06 core_area_um2=2.0042e+06 cell_area_um2=6.2561e+05
    wire_length_um=2.3138e+06 power_mw=69.602 period_ns=7.51 setup_slack_ns=0.079954 hold_slack_ns=0.040557

The whole run is recorded in ``signoff.csv``.

.. list-table:: Run times at eight threads
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis to placement
     - 2 minutes 40 s
   * - Clock tree, global and detailed route
     - 16 minutes 40 s
   * - Repair, fill, final views, GDS and the four lane views
     - 3 minutes 40 s
   * - Sign-off without the function group
     - 18 minutes 30 s, DRC 18 of them

First outline (commit ``02ade17``)
----------------------------------

The lane was taken from its placed database through the clock tree, global
and detailed routing, fill, extraction and GDS. The placed database came
from the flow of commit ``02ade17``, with 36,269 instances at 66% of the
core and placed setup slack of +0.155 ns, on the LEF wire model.

The planned floorplan does not route. A second floorplan, with the table
moved off the centre column, routes clean but misses setup by 3.4 ns once
extracted. The figures of both follow.

Clock tree
~~~~~~~~~~

The tree builder balances the registers alone. The SRAMs' clock pins leave
the clock net while it runs, and each SRAM then gets a buffer of its own on
the tree net whose arrival brings it nearest 0.5 ns ahead of the registers'
mean at the slow corner. Leaves drive eight registers at most (the kit's
fanout limit), buffers stand 100 um apart, and the constraints are read
again with the tree built before repair.

.. list-table:: After the tree, planned floorplan (placement estimate)
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Register latency, least / mean / largest
     - 1.493 / 1.621 / 1.647 ns
     - 0.655 / 0.713 / 0.733 ns
   * - Banks ahead of the registers' mean
     - 0.449 to 0.566 ns
     - 0.201 to 0.254 ns
   * - Table ahead of the registers' mean
     - 0.431 ns
     - 0.192 ns
   * - Setup before / after repair
     - -0.047 / +0.083 ns
     - +1.656 / +1.660 ns
   * - Hold before / after repair
     - -0.360 / +0.161 ns
     - -0.135 / +0.073 ns

Hold repair added 318 delay cells, most of them on the SRAMs' inputs, whose
hold time is up to 0.8 ns at the slow corner. The tree holds 797 buffers and
129 dummy loads, 12 to 13 buffers deep.

Global route, planned floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The near banks are 703 um wide each and their Metal4 supply pins and
obstructions leave no vertical track over them, so together they close
Metal2 to Metal4 across 1,405 um of the 1,650 um core. The table sits on
their top edges and covers the whole 245 um centre column, so no vertical
track joins the control strip to the datapath band. 412 nets have pins on
both sides. Global routing could only overflow:

.. list-table::
   :header-rows: 1

   * - Adjustments (Metal2, Metal3, Metal4, Metal5)
     - Overflow
   * - 0.65, 0.5, 0.15, 0.15
     - not converged after 9 minutes, stopped
   * - 0.5, 0.4, 0.15, 0.15
     - 9,272, nearly all over the banks and the table

Global route, second floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Raising the table by 16 rows left 4,867 overflows at 0.65 and 2,553 at 0.3.
Moving the table east onto the east near bank (20 um from its west edge,
still mirrored and low in the strip) opens the centre column to the strip.
Its overflow was 2,544 at the adjustments of 0.65 and 0.5, and none at 0.25,
0.3, 0.05 and 0.1, which ``global_route.tcl`` now sets.

.. list-table:: Second floorplan, slow corner setup and fast corner hold
   :header-rows: 1

   * - Step
     - Setup WNS / TNS
     - Failing
     - Hold (fast)
     - Register latency spread (slow)
   * - After the tree and repair
     - +0.092 / 0 ns
     - 0
     - +0.079 ns
     - 0.154 ns
   * - Global route, before repair
     - -2.678 / -67.96 ns
     - 241
     - -0.122 ns
     - 0.504 ns
   * - Repair by sizing alone
     - -1.349 / -16.10 ns
     - 56
     - -0.028 ns
     - 0.476 ns
   * - Repair with buffering (1,738 buffers on 1,039 wires over 400 um)
     - -0.510 / -1.99 ns
     - 50
     - -0.107 ns
     - 0.437 ns
   * - Extracted, after detailed routing
     - -3.373 / -582.2 ns
     - 1,786
     - -0.168 ns
     - 0.558 ns

Nets between the strip and the band detour through the centre column. One
whose pins lie 370 um apart carried 0.31 pF after extraction, about 1.8 mm of
wire. The clock tree's branches detour the same way, which spreads the
registers' latency. Antenna repair at global route put in
58 jumpers and 29 diodes and left none.

Detailed route, fill and final
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing took 14.5 minutes. It ended with no violation, found 14
antenna violations, added 17 diodes, routed again to no violation, and
``check_antennas`` then found none::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 2507936 um.
    Total number of vias = 291971.
    [INFO ANT-0002] Found 0 net violations.

Fill placed 61,805 plain filler cells. The final database holds 35,353 cells
besides fill, 607,270 um2 of cells and 1,041,820 um2 with the macros, 69%
of the core. The GDS carries 304 labelled ports and 500 pin shapes.

Setup at extraction is far worse than at global route. The flow's wire
model takes each layer's capacitance from the technology LEF, about
0.09 fF/um on Metal2, against 0.17 fF/um in the OpenROAD flow's correlated
values for this kit, so every estimate from placement to global route was
optimistic.

Sign-off
~~~~~~~~

``signoff run signoff/demod_lane.toml --only timing,placement,macros,grid,routing,antenna``
on the second floorplan's database and GDS:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement, macros, grid, antenna, corners
     - pass (reported as failures only because their pending rows remain)
   * - sdc, constrained, exceptions
     - pass
   * - routing
     - one short, VDD to VSS on Metal4 at (993.3, 703.1) um, where the
       table's supply pins meet the east near bank's
   * - slack
     - setup -3.967 ns at the slow corner, 507 endpoints; hold -0.126 ns at
       the fast corner, 21 endpoints (scan shift paths in ``rpt_data``)
   * - clocks
     - one clock pin at 276.8 ps of slew at the typical corner (limit 150)
   * - electrical
     - 11 pins over the slew limit, the table's ``A_DOUT`` over 64 fF
   * - parasitics
     - the five SRAM clock nets have partial parasitics

DRC and LVS were not run.

Run times
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Floorplan to placement
     - 2 minutes
   * - Clock tree with repair
     - 46 s
   * - Global route with repair and antennas
     - 4 minutes 45 s
   * - Detailed route with one antenna round
     - 14 minutes 35 s
   * - Fill / final views and extraction / GDS
     - 6 s / 31 s / 5 s
   * - Sign-off, six groups
     - about 2 minutes

The lane with the RC spread in its stages (trial, not kept)
-----------------------------------------------------------

Flat timing with the slow corner's RC spread reads -0.129 ns inside each
lane (record "Timing checks"). The lane's stages were given the same spread
as the top's (``spread_estimates`` after the tree and at global route, the
repair stage and the final reports at each corner's spread, views read at
their corner's spread), in a worktree of commit ``63db381`` at eight
threads, from the lane's placed database, which the spread does not touch.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow, spread
     - Same stage on nominal wires (``4c04801``)
     - Hold, fast
   * - Clock tree and repair
     - -0.193 ns, 23 endpoints
     - -0.045 ns, 1
     - +0.072 ns
   * - Global route and repair
     - -0.665 ns, 187
     - -0.400 ns, 133
     - +0.053 ns
   * - Detailed route, extracted
     - -0.195 ns, 30
     - +0.051 ns
     - +0.066 ns
   * - Repair stage (sizing and swaps, 16 nets routed again)
     - -0.198 ns, 30
     - +0.051 ns
     - +0.066 ns

Repair at the tree already stops short of its +0.05 ns target, and the
extracted lane misses by 0.198 ns on the least-squares fit's correlation
registers (``u_fit.carry_imag`` to ``u_fit.correlation``, about 30 small
cells in series), where sizing alone finds nothing more. The trial was
stopped there and left out of the flow: the signed-off lane stays the one of
``4c04801``, closed on nominal wires. Closing it at the spread with the kit's
Liberty files needs a shorter fit path, an RTL change to the lane.

The lane on the fitted RC table at the spread
---------------------------------------------

This run (commit ``e4b0b73`` and the repair-stage changes of ``96f0cf7``,
eight threads, ``build/``) built the lane from its RTL with the fit's
two-cycle correlation, the fitted RC table, the stages at each corner's
spread and provisional stage margins (placement 0.20, tree 0.10, global
route 0.05 ns). Timing is the flow's own, at the slow corner with the spread
and the kit's Liberty (revision 0.1.4).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, fast
   * - Placement
     - -0.252 ns, butterfly 1 only
     -
   * - Clock tree and repair
     - -0.320 ns, 13 endpoints
     - +0.081 ns
   * - Global route, first and after repair
     - -1.517 ns; -0.465 ns, 77 endpoints
     - +0.053 ns
   * - Detailed route, extracted
     - -0.206 ns, 17 endpoints
     - +0.012 ns
   * - Repair stage, sizing and swaps at margin 0
     - -0.243 ns, 15 endpoints
     - +0.025 ns
   * - Repair stage, sizing and swaps at margin 0.15 ns
     - -0.224 ns, 11 endpoints
     - +0.024 ns

The fit's correlation registers no longer appear among the failing
endpoints. What is left lies in butterfly 1 alone: its final carry-propagate
add (``real_carry1`` and ``real_sum1`` to ``r2_real``) and the rounding stage
after it (``post2`` to ``first3``). ABC maps the 33-bit add as a chain of 28
small cells (AOI, OAI and NAND of drive 1), about 0.2 ns each, and the
registers of butterfly 1 lie spread over 800 um of the east half, since
``r2_real`` also feeds the fit in the centre column. Butterfly 0, with the
same netlist in the west half, is above +0.25 ns. The same database read with
the platform's Liberty (revision 0.1.3), as sign-off reads it, gives -0.053 ns
on ``r2_real[32]``.

The repair stage reported +0.154 ns after sizing on its own view of the
extracted lane, and the lane came back from routing the 183 touched nets at
-0.224 ns. The stage's own figure therefore overstates what its sizing gains,
and this is not explained yet. Adding the buffer move stopped the stage with
RSZ-0074 (a global route tree that reaches one of a net's two pins), so the
stage sizes and swaps only.

Not run: a synthesis that keeps the adder's parallel prefix through ABC, or a
placement region for butterfly 1. Both would attack the cause, and neither fit
in the session. ABC's delay target alone does not change the adder (record
"Stage margins" in ``doc/flow.rst``).

Why the repair stage overstated its gain
----------------------------------------

Two trials on the same routed lane (``10_droute.odb`` of the run above,
outside the flow, up to three rounds of repair, routing and extraction):

.. list-table::
   :header-rows: 1

   * - Trial
     - Repair's own figure
     - Extracted after routing
   * - SPEF read, no estimate source set (as the flow's stage)
     - +0.154 ns, then +0.122 ns in a second round
     - -0.224 ns, then unchanged
   * - ``estimate_parasitics -global_routing`` first, SPEF read over it
     - -0.261 ns, 51 cells resized and 71 pins swapped
     - -0.240 ns

With only the SPEF loaded the resizer has no estimate to fall back on, so a
net whose pins it resizes or swaps loses its parasitics and times as a bare
pin, which made the butterfly adder look closed. With the global route as the
source, the repair's own figure agrees with the extraction to 21 ps, and it
finds nothing more by sizing. The flow's repair stages of both levels still
read the SPEF alone, and the top's stage keeps a setup margin of 0.1 ns for
the same reason. Setting the source there is the next change to the flow; it
makes the figures honest but does not close the lane.

Butterfly rounding and ABC scripts
----------------------------------

The lane's last failing paths (build B) ran through butterfly 1's rounding
stage, ``post2`` to ``first3``: the offset was chosen from ``post2`` and the
addend, added to the product, shifted by one of three amounts and then
compared against both saturation bounds. Two changes attack it.

- RTL (``3249cd9``): the offsets and a one-hot shift select are formed in the
  final add's cycle and registered beside the product, and saturation is read
  from the sum's top bits (equal to the sign or not) in place of a compare of
  the shifted value. Every output is unchanged in every cycle, proven by
  ``make check-butterfly-equiv`` against the previous module.
- Synthesis: with Yosys's default ABC script the rounding adder still came out
  as a chain of 16 AOI and OAI cells after the RTL change, since its area
  rewriting (``fraig``, ``scorr``, ``dc2``) folds the Kogge-Stone prefix back
  into a ripple before mapping. The lane now maps with ``strash; dch -f; map``
  and ABC's delay target (``flow/scripts/abc_delay.abc``).

Synthesis of the lane, timed as the stage-margin session times it (slow
corner, no wires, nets above 64 loads ideal):

.. list-table::
   :header-rows: 1

   * - RTL, ABC script
     - Cells
     - Area (um2)
     - Lane WNS (ns)
     - Butterfly 1 ``first3`` (ns)
   * - previous RTL, Yosys default
     - 29,402
     - 894,129
     - +0.951
     - +1.427
   * - new RTL, Yosys default
     - 29,151
     - 894,844
     - +1.194
     - +1.417
   * - previous RTL, ``dch -f; map``
     - 35,198
     - 913,880
     - +1.055
     - +1.888
   * - new RTL, ``dch -f; map``
     - 35,325
     - 917,064
     - +1.158
     - +2.267

Two other scripts were tried on the new RTL and not taken: ``&dch -f; &nf``
without the rewriting (+2.159 ns on ``first3`` but +0.672 ns on the lane's
worst path) and ``dch; map -B 0.9`` with buffering by ABC (+1.235 ns, 45,564
cells). The extra cells of the chosen script are mostly inverters and
two-input NANDs and NORs (3,109 and 2,951 more), in place of 1,161 fewer
``mux2`` cells and fewer XORs.

The lane built with both changes (run of ``02aff90``) came out of global
route at -0.095 ns and of extraction at -0.428 ns, on the sequencer's operand
selects into ``r0_operand``, before the repair stage. The repair stage, with
the global route now the estimate's source, sized and swapped cells and then
found one path held by an ``o21ai_1`` over 0.075 pF (1.15 ns of slew), a
cell that the kit has in one size only. The stage now puts a buffer beside
each driver of more than 0.6 ns of slew on a path below its margin (one on
this lane), sizes again, and routes the touched nets again:

.. list-table::
   :header-rows: 1

   * - Lane, slow corner with the spread, kit Liberty
     - Build B (``96f0cf7``)
     - Run of ``02aff90``
   * - Placement
     - -0.221 ns
     - +0.012 ns
   * - Global route
     - -0.576 ns
     - -0.095 ns
   * - Extracted, before and after the repair stage
     - -0.351 ns, -0.193 ns
     - -0.428 ns, +0.033 ns
   * - Sign-off setup (platform Liberty)
     - -0.016 ns
     - +0.173 ns

A first try of the repair stage without the weak-driver buffer ended at
-0.064 ns on that one endpoint.
