Implementation flow
===================

The block is built in two levels. The lane ``demod_lane`` is hardened once
and placed four times, and the top ``demod`` places the four lanes around its
spine. Both levels run the same stages, each in its own tool session, and
each stage writes a database that the next one reads.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Database
     - Work
   * - Synthesis
     - ``1_synth.v``
     - Yosys with the slang reader, flat, parallel prefix adders, ABC against
       the 7.51 ns period. The top reads the lane as a black box.
   * - Floorplan
     - ``2_floorplan.odb``
     - Die and core, tracks, routing layers, macros, halos, pins, and checks
       of the constraints and of macro legality.
   * - Scan swap
     - ``3_scan.odb``
     - Every flop becomes its scan twin. This runs before the grid, which the
       swap can't follow on this kit.
   * - Grid
     - ``4_grid.odb``
     - Supply nets, the power grid, and checks that every supply pin is
       connected.
   * - Global placement
     - ``5_gplace.odb``
     - Port buffers, timing driven placement, and tie cells of eight loads at
       most beside their loads. At the top each input's buffer is put at its
       pin and held there through global placement, so that the buffer, not
       the port's driver, drives the wire to the loads.
   * - Scan stitch
     - ``6_stitch.odb``
     - Chains by clock and by location, and buffers on the scan controls.
   * - Placement
     - ``7_place.odb``
     - Electrical repair, legalisation, setup repair and the placement
       reports.

Make runs each stage again only when the content of one of its inputs has
changed. ``make lane-place`` and ``make top-place`` build either level, and
``make`` builds both. The top reads the lane's abstract and timing views,
which ``make lane-views`` writes, one session for each corner.

Production cells
----------------

Synthesis and repair leave out the weakest and the strongest drive of each
function that comes in three or more drives. The strongest buffer and
inverter serve the clock tree alone, and the delay cells serve hold repair
alone. The clock tree takes every buffer from ``sg13g2_buf_2`` up, so that
each of its buffers can be sized from what it drives. The 8x buffer stays available to logic, since the spine's broadcast
nets run across half the die. Scan flops enter by the scan swap, never by
mapping.

Lane port budgets
-----------------

The lane's ports lie on its north edge, which faces the spine. The lane keeps
a port register beside the edge for each input and output, and the top drives
and captures each port from a register in the spine. The farthest such pair
is the sample bus, which leaves the skid buffer at the west edge and reaches
the sample pins of lanes 1 and 3 about 2.4 mm away. The report beats travel a
similar distance to the aligner at the east edge. The top therefore gets 60%
of the period for each port and the lane keeps 40%, of which its port
registers need less than a third.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the lane
     - Inside the lane
     - Reason
   * - Sample, report and table inputs
     - 4.51 ns
     - 3.00 ns
     - up to 2.4 mm of buffered route in the spine
   * - Lane outputs
     - 4.51 ns
     - 3.00 ns
     - the same routes towards the dispatcher and the aligner
   * - ``cfg_threshold``
     - 2.25 ns
     - 5.26 ns
     - a static register, taken into a plain register inside the lane
   * - ``rst_n``
     - 3.00 ns
     - 4.51 ns
     - the lane's own reset tree reaches about 3,600 flops
   * - Scan ports, shift mode
     - 15.0 ns
     - 25.0 ns
     - the tester's 10 ns and the routes down the top's margins

Every port has a minimum delay of zero, so the lane closes hold as if the
top's register sat beside the pin. At placement the top delivered every lane
input within 2.74 ns, the latest being ``rpt_ready``, and ``cfg_threshold``
within 2.10 ns. It captured every lane output with at least 1.86 ns to spare,
and the lane's reset tree took 1.9 ns.

Scan
----

The swap replaces each flop by its scan twin. After global placement the
stitch orders each clock's flops along a serpentine of 20 um bands and cuts
the order into that clock's chains. The lane has four ``clk`` chains. The top
has three ``clk`` chains and one ``pclk`` chain. A chain never ends on a flop
whose output feeds one flop's data pin alone, which covers every
synchroniser's first stage.

Every stage from placement on times and repairs the two sign-off modes at
the slow and the fast corner: mission mode with ``scan_en`` and
``scan_mode`` held low, and shift at 40 ns with both held high, each from its
own SDC. Hold repair therefore sees the shift paths at the fast corner.
Electrical repair runs with the scan controls released, since it passes over
nets that every mode holds constant, and it must still buffer the shift
enable's net of over 4,000 pins. Global placement and the scan stitch keep
the mission constraints with the controls free. The timing views are written
in mission mode (``runs/stage_modes.rst``).

Back end
--------

The lane's back end runs one stage a session, as the front end does:

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
   * - Clock tree
     - ``cts.tcl``
     - Builds the tree on the registers and the clock gates, splits every
       clock net of more than eight loads that the builder leaves, sizes its
       buffers from their loads (each leaf to 0.13 ns of slew at the slow
       corner, each level above it to one size at 0.20 ns), then clocks each
       SRAM from a buffer of its own on the branch that brings it about
       0.5 ns ahead of the registers' mean, and repairs setup and hold.
   * - Global route
     - ``global_route.tcl``
     - Puts an antenna diode beside every SRAM input and beside each gate
       that an SRAM output drives, then routes, repairs long wires and slews
       over 1.0 ns, setup and hold on the routed estimate, and puts in
       antenna diodes where the check asks. A last round of sizing then
       closes setup on the stage's own estimate.
   * - Detailed route
     - ``detail_route.tcl``
     - Routes, then repairs antennas for up to three rounds.
   * - Repair
     - ``eco_rounds.tcl``, ``eco.tcl``
     - Runs in rounds, one session each. A round extracts its input in a
       session of its own and passes it on if the extraction shows no setup
       or hold violation and no pin over its capacitance limit. Otherwise it
       buffers the weak drivers that the extraction shows and the overloaded
       pins, repairs hold with delay cells and setup by sizing alone, routes
       the touched nets again and hands the result to the next round. The
       stage fails if the extraction after the fourth round of repair still
       shows a violation.
   * - Fill, final
     - ``fill.tcl``, ``final.tcl``
     - Plain fillers, then the database, DEF and netlist, and the SPEF.
   * - GDS, views
     - ``gds.py``, ``views.tcl``
     - The GDS with the kit's cell layouts, and the lane's LEF and its
       slow, typical and fast Liberty, each corner in a session alone.

Extraction drops the router's patches from the database it works on, so no
stage writes a database after extracting in the same session.

The top's stages are in ``flow/demod`` and follow the same order: the clock
H to the four lane pins with the spine registers balanced against the lanes'
insertion, global route with antenna cells at the lane pins, detailed route,
a repair stage in rounds as the lane's, fill, final, GDS with the routed lane merged. They differ
from the lane's in two ways. Global-route repair mends slew and capacitance
but does not buffer long wires again, since the tree stage has. Global
route gives every single-size driver (``nand3_1``, ``a221oi_1``, ``xnor2_1``
and the like) with more than 30 fF on its net a buffer beside it, so that no
cell that repair can't size drives a long wire whose capacitance the
estimate misjudges. The repair
stage judges setup in mission mode, with ``scan_en`` and ``scan_mode`` low,
and puts a buffer beside each weak driver whose routed net passes 1.5 ns of
slew.

Wires at the corners
--------------------

The kit's OpenRCX rules are nominal. Sign-off times the slow corner with 1.12
times the extracted capacitance and the fast corner with 0.88 times it, and
both levels do the same from placement on (``rc_spread.tcl``). The wire
estimates of placement, the clock tree and global route are spread per
corner, the repair stages and the final reports read spread copies of the
SPEF, and each timing view is written from its own corner's copy. The views
therefore carry the slow corner's longer wire delays into the top's stages.
Before this, the lane closed on nominal wires and lost 0.2 ns inside every
lane when flat timing read it at the spread.

Stage margins
-------------

Every stage is timed at the slow corner with the 5% derate and the slow
corner's RC spread, so the corners carry global variation and the derate
local variation. A stage's figures hold only what its estimate still lacks
against the final extraction: the wires before routing, the clock tree before
it exists, hold buffers, and the buffer trees of nets that synthesis timing
holds ideal (nets of more than 64 loads, such as the resets, which placement
always buffers).

Two figures a stage are derived from a level's routed run
(``make derive-margins-LEVEL``), over the 500 worst extracted endpoints:

- The margin is the stage's WNS less the extracted WNS, rounded up to 10 ps,
  and never below zero. Where the stage's estimate is pessimistic the offset
  is negative, and a negative margin would let the stage end with negative
  slack on its own estimate and lean on a later stage's repair. A stage meets
  its margin when its WNS is at least the margin
  (``make check-stage-margins``).
- The target is the larger of that offset and the 90th percentile of the
  per-endpoint differences, never below zero. ABC's delay target is the
  period less the synthesis target, and placement, the clock tree and global
  route repair setup to theirs.

The two differ because the endpoints that bind after routing are seldom a
stage's own worst. At the lane's synthesis the worst paths are the
sequencer's and the ingest counter's, which lose about 1.1 ns to the end,
while the butterflies' operand and rounding paths, which bind after routing,
lose 2 to 3 ns. A target at the percentile makes ABC and the repairs work on
the second kind. A margin at the percentile would ask the stage's WNS to
carry losses that its own worst paths do not have, and build B missed such
margins at every stage of both levels.

The margins come from the clean build of commit ``d32490a`` (release 1.1,
the lane at eight threads, extracted WNS +0.075 ns; the top at six,
+0.093 ns) and are frozen. Later runs are judged against them, and a run is
never used to derive the margins that judge it. A stage that misses its
margin is listed in ``signoff/pending`` with its figure. The targets come from build B (``96f0cf7``) and stay as they
are, but for the lane's global route, which aims at 0.02 ns: with a target
of 0.00 it ended at -0.003 ns on the build of ``0a28e3d``, 3 ps under its
margin of zero.

.. list-table::
   :header-rows: 1

   * - Stage
     - Lane WNS, WNS offset, 90% offset
     - Lane margin, target
     - Top WNS, WNS offset, 90% offset
     - Top margin, target
   * - Synthesis
     - +0.594, +0.519, +2.803 ns
     - +0.52, 2.74 ns
     - +2.203, +2.110, +2.695 ns
     - +2.11, 3.42 ns
   * - Placement
     - +0.163, +0.088, +0.264 ns
     - +0.09, 0.28 ns
     - +0.762, +0.668, +0.789 ns
     - +0.67, 0.87 ns
   * - Clock tree
     - +0.035, -0.039, +0.190 ns
     - +0.00, 0.23 ns
     - +0.334, +0.240, +0.460 ns
     - +0.25, 0.42 ns
   * - Global route
     - +0.021, -0.054, -0.019 ns
     - +0.00, 0.02 ns
     - +0.053, -0.041, +0.085 ns
     - +0.00, 0.31 ns

At global route both levels read pessimistic on the worst path, and so does
the lane's clock tree, so those margins are held at zero. Every stage of
both levels meets its margin on that build (``make check-stage-margins``).
The top's extracted WNS fell from +0.447 ns on ``0a28e3d`` to +0.093 ns.
Its worst path now runs from the input ``m_axis_tready`` through a hold delay
cell (0.676 ns at the slow corner) to the report aligner's skid entry. The
clk inputs are now repaired for hold as if they changed 0.25 ns early
(0.1 and 0.15 ns before), and this path starts at one of them; no run
compared the two builds' cells on it. The margins
of ``0a28e3d`` were lane 0.50, 0.07, 0.00 and 0.00 ns and top 1.76, 0.13,
0.00 and 0.00 ns. At release 1.0 they were lane 1.09, -0.06, -0.09 and
-0.16 ns and top 1.95, 0.17, -0.40 and 0.19 ns, from the build of
``1b48e8b``.

With the lane mapped for delay (``flow/scripts/abc_delay.abc``), ABC's delay
target now changes the netlist, which Yosys's default script did not: its
area rewriting had folded the prefix adders into ripples before mapping
(``runs/lane_backend.rst``, "Butterfly rounding and ABC scripts").

Liberty revisions
-----------------

The flow reads the kit's own cell Liberty (revision 0.1.4). The sign-off
command reads the OpenROAD platform's copy (revision 0.1.3). The lane must
meet timing under both, so it is closed on the kit's files, which are the
slower of the two. The lane's worst flat-timing path was timed (from
``u_fit.carry_imag[0][2]`` to ``u_fit.correlation[1][17]``, routed lane of
commit ``63db381``, spread SPEF at the slow corner, 5% derate) under each file
with sta:

.. list-table::
   :header-rows: 1

   * - Part of the path
     - 0.1.4 (kit)
     - 0.1.3 (platform)
     - Difference
   * - Launch clock to the flop (13 tree buffers, late derate)
     - 1.908 ns
     - 1.889 ns
     - +0.019 ns
   * - Flop clock to Q
     - 0.411 ns
     - 0.405 ns
     - +0.007 ns
   * - Logic from Q to D (NAND, NOR, AOI, OAI, XOR and buffer arcs)
     - 6.527 ns
     - 6.341 ns
     - +0.186 ns
   * - Capture clock to the flop, less the period (early derate)
     - 1.674 ns
     - 1.695 ns
     - -0.021 ns
   * - Clock reconvergence pessimism removed
     - 0.115 ns
     - 0.096 ns
     - +0.019 ns
   * - Setup time
     - 0.356 ns
     - 0.355 ns
     - +0.001 ns
   * - Slack
     - -0.129 ns
     - +0.086 ns
     - -0.215 ns

Every arc of the path is slower in 0.1.4, most by 2 to 5%. The largest single
differences are ``o21ai_1`` (+14.3 ps at 0.21 ns input slew), ``a221oi_1``
(+11.1 ps), ``xor2_1`` (+9.7 ps) and ``nand3_1`` (+9.5 ps). The output slews are
3 to 6% larger too, which adds to the next arc. Nothing on the path is a new
arc or a changed function, so the change is a recharacterisation of the same
cells.

Checks
------

Each stage stops on its own faults. The floorplan stops on a constraint that
names nothing, on an endpoint that no constraint reaches, and on a macro that
leaves the core, overlaps another or lies off the manufacturing grid. The
grid stops on a supply pin that no supply net reaches and on a grid that is
not in one piece. ``make ci-flow`` runs the lane through global placement and
so meets all of them.

The floorplan check holds the placed lane to the floorplan of the
specification and the flow's settings to the scan and routing rules. It
fails when cells and macros fill more than the target of 52% of the placed
lane's core (``make check-floorplan-dense`` shows it fail at 53.3%), and
it checks the macros' places and orientations, the halos, the pin edge, the
routing layers, the four scan chains, and the nets over the top's channel
between lanes 0 and 1 against its derated vertical tracks.

Starting a new block
--------------------

A new block on this kit starts from the generic part of the flow and writes
its own settings, floorplan, grid and constraints. The generic part is every
script in ``flow/scripts/``: the kit set-up with the production cell list
(``tech_setup.py``), the session set-up with the corners and the fitted wire
model (``load.tcl``), the stage scripts from synthesis to final, the views,
the GDS, the RC spread, the RC fit and the hand-off's cell list and
manifest. ``flow/checks/`` and the stage margins (``margins.tcl``) also
serve any block. The block's own part is its RTL list in ``designs/``, its
constraints in ``flow/sdc/`` for each mode, and its folder in ``flow/``:
``settings.tcl`` with the period, outline, layers, density and scan chains,
``floorplan.tcl`` with the macros and pins, and ``grid.tcl``. The top's
folder also holds its own clock tree, global route, repair, fill, final and
GDS scripts, which replace the generic ones because the top places hardened
lanes and builds its clock as an H.

A new level takes a ``level`` call in the ``Makefile`` and a sign-off
configuration. The RC table was fitted on this kit's extraction and holds for
a block that uses the same layers. A level whose routing differs, as the
top's spine of long Metal3 and Metal5 wires does, can take its own layer and
via values (``make rc-table-demod`` writes ``flow/rc_table_demod.tcl``,
read after the shared table; ``rc_tables`` in the level's
``settings.tcl``). A new block takes the lane's stage margins until its
first routed run, from which its own are derived once
(``make derive-margins-LEVEL``) and then frozen.

The settings that differ from the tools' defaults, by stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setting
     - Reason
   * - Kit set-up
     - Cells removed from synthesis and repair by ``dont_use`` lists
       (``kit/cells.txt`` in the hand-off)
     - The production cell list, see "Production cells".
   * - Synthesis
     - Flat netlist, hardened blocks as black boxes
     - Placement and repair work on one netlist, and a hardened block is
       placed as a macro.
   * - Synthesis
     - Kogge-Stone prefix adders (``synth_adders``)
     - The default ripple carry can't meet 7.51 ns.
   * - Synthesis
     - ABC mapping with ``-D`` at the period and a driving cell and load
     - Maps for delay against the clock, not for area alone.
   * - Synthesis
     - Flops renamed after their registers
     - Reports and equivalence find them by name.
   * - Floorplan
     - Tracks at 0.48 um by 0.42 um below TopMetal1
     - The cells sit on that grid.
   * - Floorplan
     - Signal layers Metal2 to Metal5 in the lane, Metal2 to TopMetal1 in
       the top
     - TopMetal1 carries the lane's supply and TopMetal2 the top's.
   * - Floorplan
     - Global route adjustments of 0.6 and 0.5 on the lane's Metal2 and
       Metal3, 0.3 to 0.1 on the top's upper layers
     - The lane's centre column overflowed by 2,500 at the usual values,
       and the top's spine needs its Metal3 and Metal5 tracks.
   * - Floorplan
     - Synthesis buffers removed, except on ports
     - Placement repair buffers against real wires.
   * - Floorplan
     - Macro halo of 10 um (lane)
     - Parts the rows from the banks and their Metal4 supply pins.
   * - Global placement
     - Timing and routability driven, density 0.62 (lane) and 0.5 (top),
       one site of padding on each side
     - At the lane's 52% target the cells fill under 40% of the rows that
       the macros leave, so 0.62 packs related logic closer than the
       average. 0.5 spreads the top's logic along the spine.
   * - Global placement
     - Tie cells of eight loads at most, beside their loads
     - The kit's fanout limit of 8.
   * - Placement
     - Repair with 20% slew and capacitance margin, setup repair to the
       placement margin, no rebuffering
     - Rebuffering strings dozens of buffers along side paths on this kit.
   * - Clock tree
     - ``sg13g2_buf_2`` to ``sg13g2_buf_16``, clusters of eight sinks within
       60 um on ``sg13g2_buf_2`` leaves, no dummy loads, then every buffer
       sized from its loads, leaves one by one and each level above to one
       size
     - The builder characterises its wires with the strongest buffer of its
       list and put ``buf_16`` on nets of one or two loads. A level of one
       size keeps its branches balanced. The fanout limit of 8 binds clocks.
   * - Clock tree
     - SRAM clocks taken from a branch about 0.5 ns ahead of the registers
     - The SRAM read takes 5.3 ns at slow, and its inputs need up to 0.8 ns
       of hold.
   * - Clock tree
     - Hold repair with delay cells, margin 0.08 ns, at most 10% buffers
     - Keeps a margin for the extracted wires.
   * - Global route
     - Wires over 400 um buffered (lane), setup repair to the global-route
       margin, hold margin 0.05 ns
     - Nets that detour round the banks are far longer than placement saw.
   * - Global route
     - Slews held to 1.0 ns at both levels (the Liberty limit is 2.51 ns)
     - The estimate of a single-size and-or-invert cell on a long net read
       up to 0.8 ns off its extraction, always above 1 ns of slew
       (``runs/timing_checks.rst``).
   * - Every stage of both levels
     - Cumulative antenna ratio without a diode held to 180 in each level's
       run-time copy of the technology LEF, against the kit's 200
     - OpenROAD reads the areas of the LEF abstracts; the strict GDS deck of
       ``make check-antenna-LEVEL`` reads the layout's. In the build of
       ``8f0626e`` two lane nets that OpenROAD passed at 199.91 and 199.38
       broke the rule in the GDS at 200.5 and 200.1, and one top net at
       200.1.
   * - Global route
     - A diode at every SRAM input and at each gate that an SRAM output
       drives (lane); at every lane input and each gate that a lane output
       drives (top)
     - The SRAMs' metal inside the macro (up to 41% of the limit) and the
       lane's abstract are not in OpenROAD's check. An SRAM address net of
       the lane built at ``32bf92d`` was reported at 242 in its GDS; that
       GDS was not measured here.
   * - Global route
     - Antenna diodes with a 20% ratio margin, five rounds
     - Diodes go beside the gates of long nets before detailed routing.
   * - Detailed route
     - Up to three rounds of antenna repair with a 10% margin
     - A net that still breaks the rule gets a diode and is routed again.
   * - Repair
     - Extraction in a session of its own, hold margin 0.02 ns, setup by
       sizing and swapping alone with 0.15 ns in hand (lane), a buffer at
       each pin over its capacitance limit
     - Extraction drops the router's patches, the buffer move stops on the
       routed lane (RSZ-0074), and touched nets come back from routing
       slower than the repair saw them. Detailed routing took a table
       SRAM's output net past its 64 fF limit that global route had kept.
   * - Fill
     - Filler cells only, no decap cells
     - The kit's decap cells break the Metal1 spacing rule beside routed
       wires.
   * - All from placement
     - Per-layer wire resistance and capacitance from the RC table
     - The technology LEF gives half the extracted capacitance.
   * - Top, global route on
     - Layer and via values fitted on the top alone
     - The table of both levels left the top's capacitance 4.2% light and
       its correlation's mean +0.073 ns optimistic, with one endpoint
       beyond the limit (``runs/rc_fit.rst``).
   * - Both levels, from placement
     - Wire estimates and SPEF read at the RC spread of each corner
     - Sign-off times the slow and fast corners at that spread.
