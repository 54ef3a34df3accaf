Timing checks on the layout
===========================

Four checks look at the routed layout beyond what each stage reports. They
are flat timing of the top with its four lanes, the global route's estimate
against extraction, the setup margin that each stage must show, and the
lane's utilisation with the top's channels. The make targets
``check-flat-timing``, ``check-correlation``, ``check-stage-margins`` and
``check-utilisation`` run them, and ``check-timing-cases`` feeds each check
inputs that it must refuse. Every session runs at two threads.

Inputs
------

No routed top exists yet, so the checks ran on the inputs below.

.. list-table::
   :header-rows: 1

   * - Input
     - Source
   * - Lane, every stage
     - The second floorplan of the record "Back end of the lane", from its
       synthesis netlist to its final database and OpenRCX SPEF (35,353
       cells, extracted setup -3.373 ns)
   * - Top netlist and SPEF
     - A stand-in made from the top's placed database for these checks
       alone. It has a clock tree built without balancing against the lanes'
       latency, no timing repair and no routing, and its SPEF is the
       placement estimate with the fitted wire model
   * - Top database for the channels
     - The top's placed database

The stand-in's figures describe an unrepaired, unrouted top and say nothing
of the top that the flow will build. The lane's figures are the lane's own.
The overrides were these::

    make check-flat-timing CHECK_LEVELS=demod_lane CHECK_DIR_demod_lane=LANE_RUN \
        FLAT_TOP_NETLIST=STAND_IN.v FLAT_TOP_SPEF=STAND_IN.spef UTIL_TOP_ODB=TOP_PLACED.odb

Flat timing
-----------

Each session loads the Liberty of one corner, links the top's netlist and the
lane's flat, reads the top's SPEF and the lane's under each of ``u_lane0`` to
``u_lane3``, and then reads the mode's constraints with the tree built. The
func mode holds ``scan_mode`` and ``scan_en`` low. A session fails on setup
below zero at the slow corner, on hold below zero at the fast corner, and on
any driver that reaches a load without parasitics.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Judged
     - WNS
     - TNS
     - Failing
     - Worst in a lane
     - Worst in the top
     - Result
   * - func, slow
     - setup
     - -3.373 ns
     - -1,475.760 ns
     - 2,248
     - -3.373 ns, each copy
     - -1.851 ns
     - FAIL
   * - func, fast
     - hold
     - -0.465 ns
     - -150.573 ns
     - 931
     - -0.465 ns, ``u_lane0``
     - -0.428 ns
     - FAIL
   * - shift, slow
     - setup
     - +24.587 ns
     - 0
     - 0
     - +24.587 ns, ``u_lane1``
     - +25.008 ns
     - PASS
   * - shift, fast
     - hold
     - -0.465 ns
     - -91.885 ns
     - 691
     - -0.465 ns, ``u_lane0``
     - -0.428 ns
     - FAIL

Inside each lane copy the worst setup path is the lane's own and reads
-3.373 ns, the figure that the lane reports alone. The hold failures lie on
the spine's paths into the lanes, such as ``smp_data[46]`` to
``u_lane0/u_ingest.raw[46]``. The stand-in's tree clocks the spine's
registers about 0.9 ns before the lanes' registers at the fast corner, and
nothing repairs hold there.

Each lane copy has five partly annotated drivers and 665 names in the SPEF
that the netlist lacks. The tree stage named each SRAM's clock buffer like
its net, and the SPEF reader takes that net's nodes for pins of the buffer,
so the wires to the antenna diodes on those nets are lost. The check prints
both counts but does not fail on them.

Global route against extraction
-------------------------------

The lane's global route database was timed again with the fitted wire model
and compared with the extracted final database on the 500 worst extracted
setup endpoints at the slow corner in func mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - WNS, global route and extracted
     - -3.643 ns and -3.373 ns
     -
   * - Mean difference, estimate less extracted
     - -0.282 ns
     - 0.225 ns
   * - Mean magnitude of the difference
     - 0.302 ns
     -
   * - Largest difference
     - -0.836 ns, ``g_second.u_butterfly1.r2_real[32]``
     - 0.601 ns
   * - Endpoints optimistic, pessimistic, beyond 0.601 ns
     - 41, 459, 84
     -

The check fails. The global route estimate with the fitted wire model is
pessimistic by more than the limit, most of all on the butterflies' adder
paths. The stage had reported -0.510 ns, with the technology LEF's wire
values of that time. The top was not compared.

Stage margins
-------------

Each stage's database was timed again at the slow corner with the fitted
wire model and compared with extraction on the same endpoints. The margin is
the larger of the WNS offset and the 90th percentile of the offset per
endpoint, rounded up to 10 ps and never below zero. The scan enables, 195 of
the 500 worst extracted endpoints, do not exist before the scan swap, so at
synthesis the next worst endpoints took their place. The stages' own reports
in the table below were written with the technology LEF's wire values.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS, timed again
     - WNS, the stage's report
     - WNS offset
     - Mean offset
     - 90th percentile
     - Margin
     - Result
   * - Synthesis, no wires
     - -2.921 ns
     -
     - +0.453 ns
     - +2.798 ns
     - +4.237 ns
     - +4.24 ns
     - misses
   * - Placement
     - -1.736 ns
     - +0.196 ns
     - +1.638 ns
     - +0.363 ns
     - +0.981 ns
     - +1.64 ns
     - misses
   * - After the tree
     - -1.935 ns
     - +0.092 ns
     - +1.438 ns
     - +0.143 ns
     - +0.741 ns
     - +1.44 ns
     - misses
   * - Global route
     - -3.643 ns
     - -0.510 ns
     - -0.270 ns
     - -0.282 ns
     - -0.034 ns
     - 0.00 ns
     - misses

The margins are held in the flow's margins table for both levels. Every
stage of this run misses its margin, as a layout that misses setup by 3.4 ns
once extracted should, and the check fails. The worst extracted path, to
``r0_operand[243]``, runs through eight buffers on long wires and is 1.64 ns
worse extracted than at placement. The top takes the lane's margins until a
routed top has been compared.

Utilisation and channels
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Target or limit
   * - Lane utilisation, placed
     - 64.3%
     - target 52%, limit 70%
   * - Lane utilisation, final
     - 69.0% (607,265 um2 of cells, 434,555 um2 of macros)
     - target 52%, limit 70%
   * - Channel between lanes 0 and 1, placed top
     - 39.84 um, plain
     - 40 um
   * - Channel between lanes 2 and 3, placed top
     - 39.84 um, plain
     - 40 um

The check passes. The final lane stands one point under the limit.

Bad inputs
----------

Each case passes only when its check fails for the reason named. Two cases
check that a check also passes where it should.

.. list-table::
   :header-rows: 1

   * - Case
     - Check
     - Outcome
   * - The shift constraints with 27 ns of setup uncertainty on ``clk``
     - Flat timing, shift, slow
     - FAIL, setup WNS -2.188 ns, where the same inputs passed at +24.587 ns
   * - A SPEF of another design as the top's SPEF
     - Flat timing, func, slow
     - FAIL, 8,452 loaded drivers without parasitics
   * - The same SPEF for the lane's final database
     - Correlation
     - Stops, 35,454 drivers without parasitics
   * - The extracted slack against itself
     - Correlation
     - PASS, every difference zero
   * - Stage figures 0.05 to 0.06 ns above each margin
     - Stage margins
     - PASS
   * - The same with placement at +1.20 ns
     - Stage margins
     - FAIL on placement alone
   * - A spine cell moved into the channel between lanes 0 and 1
     - Utilisation
     - FAIL, the channel is not plain
   * - Lane 3 moved 10 um east
     - Utilisation
     - FAIL, the channel between lanes 2 and 3 is 49.84 um

Run times
---------

.. list-table::
   :header-rows: 1

   * - Target
     - Sessions
     - Time
   * - ``check-flat-timing``
     - four sta sessions
     - 210 s
   * - ``check-correlation``
     - two openroad sessions
     - 21 s
   * - ``check-stage-margins``
     - four openroad sessions
     - 24 s
   * - ``check-utilisation``
     - one openroad session
     - 2 s
   * - ``check-timing-cases``
     - all cases
     - 115 s

On the lane sized for 52%
-------------------------

The checks ran again on the lane of commit ``4c04801``, which signs off
(record "Back end of the lane"), with ``make check-correlation
check-stage-margins check-utilisation CHECK_LEVELS=demod_lane``::

    demod_lane global route: extracted WNS 0.051 ns, estimate WNS -0.400 ns, 500 worst extracted endpoints, 0 missing from the estimate
    demod_lane global route: estimate less extracted, mean -0.192 ns (limit 0.225), mean magnitude 0.192 ns, largest -0.714 ns at g_second.u_butterfly1.imag2[31]$_DFF_P_/D (limit 0.601)
    demod_lane global route: 0 endpoints optimistic, 500 pessimistic, 0 equal, 2 beyond 0.601 ns
    demod_lane global route: FAIL
    lane placed utilisation 49.2% (target 52.0%, limit 70.0%): 33402 cells 551966 um2, macros 434555 um2, core 2004175 um2
    lane final  utilisation 52.9% (target 52.0%, limit 70.0%): 35967 cells 625609 um2, macros 434555 um2, core 2004175 um2
    channel u_lane0/u_lane1: 39.84 um wide (limit 40.0 um), 1081.1 um long, plain: 0 cells, 0 macros, 0 fillers
    channel u_lane2/u_lane3: 39.84 um wide (limit 40.0 um), 1081.1 um long, plain: 0 cells, 0 macros, 0 fillers

Global route reads every one of the 500 endpoints pessimistic. The mean
stays inside 3% of the period, but two endpoints on the second butterfly's
final add read more than 8% worse than extraction, so the comparison fails.

The stage margins were derived again from this lane, and replace those of
the scratch floorplan in ``flow/margins.tcl``::

    stage   WNS      WNS offset  mean offset  90% offset  largest  passed over  margin
    synth    -2.921   -2.971      +1.404       +2.009      +3.727      334      +2.01
    place    -0.027   -0.078      +0.030       +0.309      +0.722        0      +0.31
    cts      -0.045   -0.096      -0.073       +0.086      +0.560        0      +0.09
    groute   -0.400   -0.450      -0.192       -0.091      -0.040        0      +0.00

Checked on the same run, every stage misses its margin (synthesis -2.921
against +2.01, placement -0.027 against +0.31, the tree -0.045 against
+0.09, global route -0.400 against 0.00), though the extracted lane meets
setup by 0.051 ns. The repair after the tree and at global route made up
the difference on this run. The flow's stages still aim their repair at
+0.05 ns, not at these margins.

Flat timing of the routed top
-----------------------------

``make check-flat-timing`` on the top of commit ``e275013`` (record "Back end
of the top", run on the signed-off lane), its SPEF and the signed-off lane's
SPEF under each lane instance. Every driver carries parasitics::

    flat func slow: setup WNS -2.558 ns TNS -97.063 ns failing 83 (hold WNS 0.062 ns TNS 0.000 ns failing 0) FAIL
    flat func fast: hold WNS -0.026 ns TNS -0.028 ns failing 3 (setup WNS 0.309 ns TNS 0.000 ns failing 0) FAIL
    flat shift slow: setup WNS 22.932 ns TNS 0.000 ns failing 0 (hold WNS 0.062 ns TNS 0.000 ns failing 0) PASS
    flat shift fast: hold WNS -0.026 ns TNS -0.028 ns failing 3 (setup WNS 25.799 ns TNS 0.000 ns failing 0) FAIL

Inside each lane, setup (+0.051 ns) and hold (+0.062 ns slow, +0.045 ns
fast) equal the lane's own figures. The setup miss is the top's, on
``scan_in[8]`` into lane 1 and on the context table's write path. Flat
timing also finds three hold misses of up to 26 ps at the fast corner, from
``s_axis_tdata`` to the sample buffer's skid registers, where the top's
sign-off run on the lanes' views reads hold +0.040 ns. Flat timing counts
the lanes' registers into the mean clock arrival that the port budgets
start from, which moves the ports' reference.

On the closed top, with the RC spread
-------------------------------------

The flat timing check now reads both SPEF files at the corner's spread of
the kit's nominal extraction (1.12 times the capacitance at the slow corner,
0.88 at the fast one, ``flow/scripts/rc_spread.tcl``), as sign-off's timing
does. The correlation and stage-margin sessions now hold ``scan_en`` and
``scan_mode`` low, as sign-off's functional mode does; with them free the
top's shift enable sat on 7.51 ns paths that no mode times. Both compare the
estimate with the nominal extraction that the wire model was fitted to.

``make check-flat-timing`` on the top of commit ``63db381`` and the lane of
``4c04801``::

    flat func slow: setup WNS -0.129 ns TNS -5.798 ns failing 120 (hold WNS 0.095 ns TNS 0.000 ns failing 0) FAIL
    flat func fast: hold WNS 0.032 ns TNS 0.000 ns failing 0 (setup WNS 2.544 ns TNS 0.000 ns failing 0) PASS
    flat shift slow: setup WNS 23.447 ns TNS 0.000 ns failing 0 (hold WNS 0.095 ns TNS 0.000 ns failing 0) PASS
    flat shift fast: hold WNS 0.033 ns TNS 0.000 ns failing 0 (setup WNS 27.380 ns TNS 0.000 ns failing 0) PASS

The top's own paths meet: setup +0.156 ns at the slow corner, hold +0.054 ns
at the fast corner, and the three sample registers that missed hold by 26 ps
now hold. The 120 failing endpoints are inside the lanes, 30 in each, worst
``u_fit.correlation[1][17]`` at -0.129 ns on a path of small cells. On
nominal wires the same lane read +0.051 ns here (section above), so the
slow corner's spread costs it 0.18 ns with the kit's Liberty files. The
lane's own sign-off run, which spreads the wires the same way but reads the
OpenROAD flow platform's Liberty files (revision 0.1.3 against the kit's
0.1.4), reads +0.080 ns. The lane was closed on nominal wires.

``make check-correlation check-stage-margins``::

    demod_lane global route: estimate less extracted, mean -0.345 ns (limit 0.225), mean magnitude 0.345 ns, largest -0.714 ns at g_second.u_butterfly1.imag2[31]$_DFF_P_/D (limit 0.601)
    demod_lane global route: 0 endpoints optimistic, 500 pessimistic, 0 equal, 30 beyond 0.601 ns
    demod_lane global route: FAIL
    demod global route: estimate less extracted, mean -0.183 ns (limit 0.225), mean magnitude 0.225 ns, largest -1.139 ns at u_context_table.entry[12].u_clock_gate.u_gate/GATE (limit 0.601)
    demod global route: 120 endpoints optimistic, 380 pessimistic, 0 equal, 13 beyond 0.601 ns
    demod global route: FAIL

In mission mode the lane's 500 worst endpoints are all pessimistic at
global route, by 0.345 ns on average; with the scan controls free the mean
was -0.192 ns, since shift paths with small errors were among the 500. The
top's estimate misses most on the context gates' enables, whose long wires
the repair stage buffers after routing.

Stage margins, with the margins derived from the lane:

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin
     - Lane
     - Top
   * - Synthesis
     - +2.01 ns
     - -2.921 ns, missed
     - -35.727 ns, missed: the synthesis netlist drives every reset pin from one unbuffered net, and recovery reads that delay
   * - Placement
     - +0.31 ns
     - -0.027 ns, missed
     - +0.275 ns, missed
   * - Clock tree
     - +0.09 ns
     - -0.045 ns, missed
     - +0.389 ns, met
   * - Global route
     - 0.00 ns
     - -0.400 ns, missed
     - +0.246 ns, met

On the fitted RC table
----------------------

The correlation now times one netlist twice: the global route's estimate of
``9_groute.odb`` against the OpenRCX extraction of its own routed database
``10_droute.odb``, which differs from it only by the detailed router's
antenna diodes. Both sides are read at the slow corner's RC spread, with the
5% derate and ``scan_en`` and ``scan_mode`` held low. On the builds of the
lane and top routed on the fitted table (``make check-correlation``,
``lane_backend.rst`` and ``top_backend.rst``, section on the fitted table)::

    demod_lane global route: estimate less extracted, mean -0.105 ns (limit 0.225), mean magnitude 0.138 ns, largest -0.533 ns at u_bank0.write_data[29]$_DFF_P_/D (limit 0.601)
    demod_lane global route: 85 endpoints optimistic, 414 pessimistic, 1 equal, 0 beyond 0.601 ns
    demod_lane global route: PASS
    demod global route: estimate less extracted, mean +0.045 ns (limit 0.225), mean magnitude 0.128 ns, largest +0.565 ns at u_context_table.entry[8].u_clock_gate.u_gate/GATE (limit 0.601)
    demod global route: 180 endpoints optimistic, 320 pessimistic, 0 equal, 0 beyond 0.601 ns
    demod global route: PASS

.. list-table::
   :header-rows: 1

   * - Level
     - Old table, old form (final against global route, nominal)
     - Fitted table, same netlist, slow spread
   * - Lane
     - mean -0.345 ns, 30 beyond 0.601 ns
     - mean -0.105 ns, largest -0.533 ns, 0 beyond
   * - Top
     - mean -0.183 ns, 13 beyond
     - mean +0.045 ns, largest +0.565 ns, 0 beyond

The fit's own record (``rc_fit.rst``) measured the top at 3 endpoints beyond
the limit when the new table re-timed the old top's global route. Routed on
the new table, the top's context gate enables come out within it.

The stage margins were derived again from each level's own run (derivation
and figures in ``doc/flow.rst``, section "Stage margins"). Synthesis is now
timed with the nets of more than 64 loads ideal, which lifted the lane's
synthesis WNS from -2.921 to +0.743 ns and the top's from -35.727 to
+2.194 ns. On the run the margins came from, every stage of the lane is below
its new margin, since the lane's extracted WNS is negative. Every stage of
the top is below its margin too, since each stage's 90th-percentile offset
is larger than its WNS. The run of ``make signoff`` that follows is the
first with repair aimed at these margins.

On the runs of 02aff90
----------------------

The lane was built from the synthesis of ``3249cd9`` (rounding from
registers, ABC mapped for delay) with the repair stage of ``02aff90``, and
the top at six threads on its views. The checks below read those builds; the
top's flat timing reads the top's repair stage of ``c629567`` (inputs held
against the earlier reference), run on the same routed top.

Flat timing (``make check-flat-timing``)::

    flat func slow: setup WNS 0.033 ns TNS 0.000 ns failing 0 (hold WNS 0.118 ns TNS 0.000 ns failing 0) PASS
    flat func fast: hold WNS 0.031 ns TNS 0.000 ns failing 0 (setup WNS 2.619 ns TNS 0.000 ns failing 0) PASS
    flat shift slow: setup WNS 23.497 ns TNS 0.000 ns failing 0 (hold WNS 0.118 ns TNS 0.000 ns failing 0) PASS
    flat shift fast: hold WNS 0.031 ns TNS 0.000 ns failing 0 (setup WNS 27.391 ns TNS 0.000 ns failing 0) PASS

Before the top's repair stage held its inputs against the earlier reference,
fast hold failed on three endpoints behind ``s_axis_tlast`` (-0.010 ns). The
signoff library's port reference (``at_mean_arrival``) picks the register
whose clock arrival lies nearest the mean. With the lanes' registers in the
flat link that mean lies 0.13 ns earlier at the fast corner (1.307 ns against
1.434 ns), so the inputs' hold budget shrinks by as much. The top alone read
+0.117 ns on the same path.

Correlation (``make check-correlation``)::

    demod_lane global route: estimate less extracted, mean -0.131 ns (limit 0.225), mean magnitude 0.180 ns, largest -0.677 ns at u_butterfly0.imag_sum1[21]$_DFF_P_/D (limit 0.601)
    demod_lane global route: 73 endpoints optimistic, 427 pessimistic, 0 equal, 2 beyond 0.601 ns
    demod global route: estimate less extracted, mean +0.074 ns (limit 0.225), mean magnitude 0.151 ns, largest +0.681 ns at u_context_table.entry[20].u_clock_gate.u_gate/GATE (limit 0.601)
    demod global route: 341 endpoints optimistic, 159 pessimistic, 0 equal, 1 beyond 0.601 ns

The means pass at both levels, and three endpoints in 1,000 lie beyond the
limit. Each of them runs through a weak driver of a long net, where the delay
grows fastest with the wire's capacitance. On the lane's worst,
``u_butterfly0.imag_sum1[21]``, the global route gives an ``a21oi_1`` 0.075 pF
(0.98 ns of slew, 0.836 ns) where the extraction gives 0.055 pF (0.73 ns,
0.640 ns), and an ``xnor2_1`` 0.065 pF against 0.059 pF. The top's is the
``o21ai_1`` on a context gate's enable over 0.146 pF (2.2 ns of slew), which
the repair stage buffers after routing. The RC table fits the wires on
average, so what is left is each net's guide against its routed length.

Stage margins (``make check-stage-margins``, margins derived from these runs
as ``doc/flow.rst`` describes)::

    demod_lane synth  WNS +1.158 ns, margin +1.13 ns, meets it
    demod_lane place  WNS +0.013 ns, margin -0.02 ns, meets it, the stage reported +0.012 ns
    demod_lane cts    WNS -0.021 ns, margin -0.05 ns, meets it, the stage reported -0.021 ns
    demod_lane groute WNS -0.095 ns, margin -0.12 ns, meets it, the stage reported -0.095 ns
    demod synth  WNS +2.194 ns, margin +2.15 ns, meets it
    demod place  WNS +0.334 ns, margin +0.29 ns, meets it, the stage reported -0.164 ns
    demod cts    WNS +0.269 ns, margin +0.22 ns, meets it, the stage reported -3.272 ns
    demod groute WNS +0.119 ns, margin +0.07 ns, meets it, the stage reported -3.051 ns

The top's stage reports include the shift paths that mission mode holds off;
the check's figures are in mission mode. The margins were derived on these
same runs, so a stage that meets its margin here shows only that the stage's
WNS moved with the final one. They serve as the budgets for the next run and
the next block on the flow.

Slews held at global route (trial, lane)
----------------------------------------

The three endpoints beyond the correlation's limit all run through weak
drivers at 1 ns of slew or more. A trial held every slew of the lane's
global-route stage to 1.0 ns (``set_max_transition 1.0`` ahead of its
``repair_design``, 20% slew margin), from the clock-tree database of the
lane's run of ``02aff90``, at six threads and outside the flow. At the
stage's estimate 381 pins were above 0.9 ns before it. Its global route and
its own routed extraction were then compared as ``make check-correlation``
does::

    demod_lane global route: extracted WNS -0.003 ns, estimate WNS -0.087 ns, 500 worst extracted endpoints, 0 missing from the estimate
    demod_lane global route: estimate less extracted, mean -0.128 ns (limit 0.225), mean magnitude 0.154 ns, largest -0.574 ns at g_second.u_operands1.apply_operand[7]$_DFF_P_/D (limit 0.601)
    demod_lane global route: 80 endpoints optimistic, 420 pessimistic, 0 equal, 0 beyond 0.601 ns
    demod_lane global route: PASS

.. list-table::
   :header-rows: 1

   * - Lane, run of ``02aff90``
     - Flow as it stands
     - Slews held to 1.0 ns at global route
   * - Global route WNS (estimate)
     - -0.095 ns
     - -0.087 ns
   * - Extracted WNS before the repair stage
     - -0.428 ns
     - -0.003 ns
   * - Correlation mean, largest, beyond 0.601 ns
     - -0.131 ns, -0.677 ns, 2
     - -0.128 ns, -0.574 ns, 0
   * - Design area after detailed routing
     - 1,087,759 um2
     - 1,091,863 um2

The top was tried the same way from its clock-tree database of the same
run, with slews held to 1.5 ns (the 60% of the Liberty limit that its repair
stage already buffers to), since its own record says that buffering every
long routed wire there once put 350 buffers on 249 nets and made the second
route detour. Overflow stayed at 0::

    demod global route: extracted WNS 0.009 ns, estimate WNS 0.393 ns, 500 worst extracted endpoints, 0 missing from the estimate
    demod global route: estimate less extracted, mean +0.037 ns (limit 0.225), mean magnitude 0.124 ns, largest +0.542 ns at response_data[27]$_DFFE_PP_/D (limit 0.601)
    demod global route: 327 endpoints optimistic, 173 pessimistic, 0 equal, 0 beyond 0.601 ns
    demod global route: PASS

.. list-table::
   :header-rows: 1

   * - Top, run of ``02aff90``
     - Flow as it stands
     - Slews held to 1.5 ns at global route
   * - Global route mission WNS (estimate)
     - +0.119 ns
     - +0.356 ns
   * - Extracted mission WNS before the repair stage
     - -0.405 ns
     - +0.009 ns
   * - Correlation mean, largest, beyond 0.601 ns
     - +0.074 ns, +0.681 ns, 1
     - +0.037 ns, +0.542 ns, 0

Neither change is in the flow of the clean ``make signoff`` that follows,
which had started before the trials ended. The repair, fill and final stages
were not run after either trial, nor the top on lane views from such a lane,
so their effect on the final timing and on the stage margins is not known.

Slews held at global route, in the flow
---------------------------------------

Commit ``27a6a28`` put the trials' slew limits into both global-route
stages (1.0 ns in the lane, 1.5 ns at the top). Both levels were then run
from the clock-tree stage on in the working build folder, the lane at eight
threads and the top at six on the new lane's views. The lane's correlation
passes as in its trial::

    demod_lane global route: extracted WNS -0.003 ns, estimate WNS -0.087 ns, 500 worst extracted endpoints, 0 missing from the estimate
    demod_lane global route: estimate less extracted, mean -0.128 ns (limit 0.225), mean magnitude 0.154 ns, largest -0.574 ns at g_second.u_operands1.apply_operand[7]$_DFF_P_/D (limit 0.601)
    demod_lane global route: 80 endpoints optimistic, 420 pessimistic, 0 equal, 0 beyond 0.601 ns
    demod_lane global route: PASS

The lane's final setup was +0.076 ns at the slow corner (flow, kit
Liberty). Its sign-off run, stopped in DRC once this was seen, failed one
item at two corners in each mode::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_table.u_ram/A_DOUT[14] 72.02 fF (at most 64)

Global route had kept that net within the limit, and detailed routing took
it over. The repair stage read the same pin at 0.07 pF but had no step for
it. From ``4c89d0a`` on, the repair stage buffers every pin over its
capacitance limit beside the pin, as it does weak drivers. On the same
routed lane it found one such pin and buffered two nets. It ended at setup
+0.075 ns and hold +0.043 ns, with no electrical violation.

The top at 1.5 ns failed the correlation on one endpoint::

    demod global route: extracted WNS -0.123 ns, estimate WNS 0.300 ns, 500 worst extracted endpoints, 0 missing from the estimate
    demod global route: estimate less extracted, mean +0.069 ns (limit 0.225), mean magnitude 0.237 ns, largest +0.813 ns at response_data[9]$_DFFE_PP_/D (limit 0.601)
    demod global route: FAIL

That path was timed in both sessions. It loses 0.33 ns of the difference in
one cell, an ``a221oi_1`` (the kit's only size) that drives a 277 um net to
the APB response multiplexer:

.. list-table::
   :header-rows: 1

   * - Net ``_3836_``
     - Global route
     - Extraction
   * - Wire capacitance
     - 0.057 pF
     - 0.080 pF
   * - Slew at the driver
     - 1.233 ns
     - 1.667 ns
   * - Cell delay
     - 1.049 ns
     - 1.375 ns

This is the lane's cause again: a weak driver on a long net, whose routed
wire came out 40% heavier than its estimate, with the slew between the
top's limit of 1.5 ns and the repair's 20% margin below it. A trial held the
top's slews to 1.0 ns, from the clock-tree database of the same run, on the
same lane views. Repair put 103 buffers into 57 nets (41 into 28 at 1.5 ns),
the route ended with no overflow, and the mission setup at global route was
+0.293 ns (+0.329 ns at 1.5 ns). Detailed routing ended with no violation::

    demod global route: extracted WNS 0.238 ns, estimate WNS 0.286 ns, 500 worst extracted endpoints, 0 missing from the estimate
    demod global route: estimate less extracted, mean +0.008 ns (limit 0.225), mean magnitude 0.182 ns, largest +0.542 ns at response_data[20]$_DFFE_PP_/D (limit 0.601)
    demod global route: 221 endpoints optimistic, 279 pessimistic, 0 equal, 0 beyond 0.601 ns
    demod global route: PASS

Commit ``4c89d0a`` holds the top to 1.0 ns as well. The clean ``make
signoff`` in ``make_signoff.rst`` is the first full run of both levels with
both changes.

The top rebuilt on the repaired lane
------------------------------------

The top of ``4c89d0a`` passed the correlation with no endpoint beyond
0.601 ns (mean +0.023 ns, largest +0.531 ns). Commit ``1b48e8b`` remade the
top on the views of the lane whose SRAM outputs the repair stage now
buffers, and one endpoint came out beyond the limit::

    demod global route: extracted WNS 0.085 ns, estimate WNS 0.433 ns, 500 worst extracted endpoints, 0 missing from the estimate
    demod global route: estimate less extracted, mean +0.073 ns (limit 0.225), mean magnitude 0.153 ns, largest +0.631 ns at response_data[24]$_DFFE_PP_/D (limit 0.601)
    demod global route: 298 endpoints optimistic, 202 pessimistic, 0 equal, 1 beyond 0.601 ns
    demod global route: FAIL

The endpoint has 0.825 ns of extracted slack. Its path is the APB read of
the context table, from ``context_access`` through a ``mux2_1`` of fanout
seven and a ``nand3_1``. Both drive nets that detailed routing made heavier
than their estimate (0.114 to 0.137 pF and 0.051 to 0.068 pF), and the
cells lose 0.095 ns and 0.189 ns. Every slew on the path stays below the
0.8 ns that the 1.0 ns limit with its 20% margin repairs to, so the limit
does not reach it. The row stays in ``signoff/pending``. The slew limit cut
the top's worst difference from +0.81 ns to between +0.53 and +0.63 ns over
three top builds, but it does not bound the scatter of weak cells whose
slews are under 0.8 ns. No further attempt was run.

The top on its own layer values
-------------------------------

A fifth attempt treated the top's miss as a bias of the level, not as
scatter. The table fitted on both levels left the top's capacitance 4.2%
light and the lane's 8.2% heavy, and the two correlations' means had
opposite signs (top +0.073 ns, lane -0.128 ns). The spine's long Metal5
wires extract at 0.198 fF/um against the table's 0.184. Commit ``a36abb6``
fits the top's global-route layer and via values on the top's own nets
(``rc_fit.rst``, "The top's own layer values"), and the top's placement
keeps the values of both levels. On a top routed again with them, and in
both clean ``make signoff`` runs that followed (``make_signoff.rst``,
"Sign-off of 513a607")::

    demod global route: extracted WNS 0.191 ns, estimate WNS 0.282 ns, 500 worst extracted endpoints, 0 missing from the estimate
    demod global route: estimate less extracted, mean -0.012 ns (limit 0.225), mean magnitude 0.132 ns, largest -0.439 ns at m_axis_tdata[35]$_DFFE_PN0P_/D (limit 0.601)
    demod global route: 287 endpoints optimistic, 213 pessimistic, 0 equal, 0 beyond 0.601 ns
    demod global route: PASS

The APB read path of ``response_data`` no longer comes near the limit. The
weak single-size cells on long nets are still there, so the scatter that
the slew limit does not bound remains; it now sits inside the limit, with
0.16 ns to spare at the largest difference. The row ``correlation_demod``
left ``signoff/pending`` in ``a36abb6``.
