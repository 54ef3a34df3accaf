# Four-lane CSS demodulator

This block is the four-lane chirp-spread-spectrum demodulator of a
satellite payload's baseband chip, built on IHP SG13G2 for 133.12 MHz
(7.51 ns). Each lane takes a burst of 256 complex samples and dechirps it.
It then computes the 1,024-point transform of the zero-padded burst with
two radix-2 butterflies, and extracts eight peaks by scan, least-squares fit
and subtraction. The top dispatches bursts from an AXI4-Stream input to the
four lanes, keeps a 32-channel context table, and sends each report exactly
5,000 cycles after its burst's last sample. It is set up over APB. The lane
`demod_lane` is a hardened partition, placed four times in the top `demod`.

![Routed top](runs/demod.png)

The design is signed off at both levels, and every own check passes, at
the flow of `8621703`. Its clean `make signoff` (a fresh clone of that
commit, from an empty build folder) is the run behind every figure below
unless a row names another (`runs/make_signoff.rst`, "Sign-off of
8621703"). There the lane gave SIGNOFF PASS with the record compared
(30 checks), and the top passed every check but its record, since its setup
and wire length had moved, so make ended with status 2; every own check
passed, the layout checks included. `signoff run --record` of both levels
on the same build then gave SIGNOFF PASS and wrote `runs/signoff.csv`, and
whole sign-off runs of both
levels on that build at `ba168d7`, whose records hold those figures,
compared the record and passed (lane 30 checks, top 31;
`runs/make_signoff.rst`). `8621703` runs each level's repair stage in
rounds until its own extraction shows no violation, finds the lane's weak
drivers on that extraction, and holds the top's input buffers at their pins
through global placement. Flat mission timing reads +0.069 ns, and the
top's placement +0.895 ns against its margin of +0.67 ns. The block's placed
cell count stays missed (`signoff/pending`). No ECO or metal patch script
stands outside the flow: every repair is a stage that `make` runs.

Both levels' GDS pass the layout checks of the kit's rules that sign-off
does not show: the strict antenna deck, and at the top both TopMetal2 decks
(`runs/layout_checks.rst`).

Release 1.1 is commit `73305f3`. It cuts the block's power at the typical
corner and the workload from 303.1 mW to 189.6 mW, and the lane's from
72.12 mW to 44.96 mW, against the release's goals of 220 mW and 50 mW.
Two changes bring it: clock trees built for their loads at both levels, and
clock gating in the lane, an RTL change after freeze. `make signoff` ran at
`73305f3` on a fresh clone whose build folder started empty, in 1 h 56 min.
It gave SIGNOFF PASS at both levels, and every own check passed
(`runs/make_signoff.rst`, "Sign-off of 73305f3"). On that build the release
bars (`signoff run --release`) passed at both levels, and `signoff lock`
passes. `73305f3` adds to `d32490a`, whose clean `make signoff` came first,
only the figures recorded from that build, its derived stage margins, the
empty pending list and a record in `doc/flow.rst`. The flow's inputs are the
same at both commits, and both builds gave the same figures.

The lane's extra bench `demod_lane_port_read_tb` came after `73305f3`.
The lane's whole sign-off run with it on the build of `73305f3` gave
SIGNOFF PASS with 30 checks, and only mutant 105 survives there
(`runs/make_signoff.rst`).

Release 1.0 is commit `513a607` and stays buildable there: `make signoff`
from an empty build folder gave SIGNOFF PASS at both levels with every own
check passing (`runs/make_signoff.rst`, "Sign-off of 513a607").

## Power

The sign-off power check's own table (`power/instances.tsv`), grouped by
`flow/scripts/power_groups.py`, at the typical corner and the top bench's
workload. Release 1.0 is the clean `make signoff` of `513a607`, release 1.1
that of `73305f3`.

| Group | Lane 1.0 | Lane 1.1 | Top's own 1.0 | Top's own 1.1 |
|---|---|---|---|---|
| Clock tree | 25.99 mW (984 cells) | 6.19 mW (946) | 8.79 mW (896) | 4.05 mW (539) |
| Clock gates | none | 0.10 mW (42) | 0.06 mW (32) | 0.06 mW (32) |
| Registers | 24.46 mW (4,059) | 15.85 mW (4,059) | 4.86 mW (2,009) | 4.78 mW (2,009) |
| SRAMs | 8.43 mW (5) | 8.36 mW (5) | in the lanes | in the lanes |
| Logic | 6.51 mW (26,838) | 6.49 mW (23,988) | 0.28 mW | 0.26 mW |
| Data buffers and delay cells | 6.72 mW (9,884) | 7.98 mW (10,017) | 0.67 mW | 0.64 mW |
| Total | 72.12 mW | 44.96 mW | 14.66 mW | 9.80 mW |
| Goal of 1.1 | | at most 50 mW, met | | |

The block is its own cells plus four lanes at their own run's power: 303.1 mW
at release 1.0 and 189.6 mW at release 1.1, against the goal of at most
220 mW, met. At `8621703` the block draws 189.82 mW, of which the top's
own cells take 9.84 mW and each lane 44.99 mW. The sign-off's own figures of the lane are `clock_power_mw`
7.25 (25.99 at 1.0) and `sequential_power_mw` 15.85 (24.46). SRAM power rests
on the kit's SRAM views, so it is an estimate. The trees are recorded in
`runs/clock_tree.rst` and the gating in `runs/clock_gating.rst`.

## RTL freeze

The RTL is frozen at commit `2d79fcd`. Later RTL changes need a reason from
a report, a review or a failing test. Since the freeze:

| Commit | Change | Reason |
|---|---|---|
| `4bccd36` | the dispatcher waits only in the cycle in which a `CONTEXT` access acts, not while a `CONTEXT` write waits behind a header on offer, so a burst started meanwhile puts its channel in flight and the write is refused; the context read port's select is a flop of its own, high for a read; the assertion `one_access_at_a_time` allows a new request while an access that `presetn` cut off still runs, which owes no acknowledgement | two faults at the top's ports, each a run of the extra bench `demod_context_tb` that fails on `a5e1f70`: a 256-sample burst took 3,577 cycles behind a waiting `CONTEXT[9]` write (576 by the interface), and the assertion stopped a legal sequence after `presetn` |
| `319615e` | a report's context update is registered when its header leaves and written one cycle later; a register write to the table waits that cycle | `runs/top_backend.rst`: mission setup -0.80 ns on the context entries' clock gates behind `m_axis_tready`, which see the clock about 1.2 ns before their registers |
| `faa8338` | the fit's correlation accumulator is resolved in two registered cycles split at bit 17, with the rounding half taken as the first step's carry-in; the correlation lands in a cycle that was spare, so cycles a peak, interval (1,397) and latency (5,000) are unchanged, and an assertion guards the gain step's read | flat timing at the slow corner with the RC spread (`doc/flow.rst`, Liberty revisions): -0.129 ns from `u_fit.carry_imag` to `u_fit.correlation`, 26 cells; a lane trial at the spread ended there at -0.198 ns (`runs/lane_backend.rst`); the longest half is now 16 cells |
| `3249cd9` | the butterfly's rounding offsets and a one-hot shift select are formed in the final add's cycle and registered beside the product, and saturation is read from the rounding sum's top bits; every output is unchanged in every cycle (`make check-butterfly-equiv`) | flat timing at the slow corner with the RC spread: -0.193 ns on butterfly 1's rounding stage (`post2` to `first3`), 9 endpoints a lane, in the clean `make signoff` of `96f0cf7` (`runs/make_signoff.rst`, `runs/lane_backend.rst`) |
| `f8f77fb`, `6820809` | 42 kit clock gates (`demod_clock_gate`, test enable `scan_mode` or `scan_en`) over 2,097 lane registers that load rarely: the fit, the scan, the report list, the ingest, the subtraction counters, the table read copy and the bank writes. Each gated register loads on every edge of its gated clock. Every output is unchanged in every cycle (`make check-gating-equiv`), and one review round found no failing case (`doc/design_review.rst`) | release 1.0's sign-off power table: the lane's 4,059 registers took 24.46 mW of its 72.12 mW, none gated (`runs/clock_gating.rst` has the activity and decision tables) |

The outlines below did not change with these changes.

| Level | Die (um) | Die area (mm2) | Core (um) | Utilisation |
|---|---|---|---|---|
| Lane | 1,899.36 x 1,081.08 | 2.053 | 1,880.16 x 1,065.96 | 49.3% of the core placed, 53.0% final, cells and macros |
| Top | 3,888.48 x 2,502.36 (1.55:1) | 9.730 | 3,838.56 x 2,441.88 | four lanes, a spine of 74 rows (279.72 um) and two 39.84 um channels |

The requirements hold the lane to 52% at RTL freeze, cells and macros over
the core, and the flow holds the placed lane to it: `make check-floorplan`
(in CI) and `make check-utilisation` fail above 52%, and
`make check-floorplan-dense` shows the first fail at 53.3%. At `8621703` the
placed lane measures 49.3%. The final lane, with the clock tree, repair
buffers and antenna diodes, measures 53.0%, which no check judges (50.5% and
54.5% at release 1.0).

## Targets and results

Figures come from the clean `make signoff` of commit `8621703` and the
`signoff run --record` of both levels on its build, unless the row names
another run (`runs/make_signoff.rst`, "Sign-off of 8621703").
Power, IR drop and the SRAMs' share of both rest on the kit's SRAM views, so
they are estimates for the macros.

| Target | Specification | Measured | State |
|---|---|---|---|
| Core setup, 7.51 ns at slow, 225 ps uncertainty | WNS at least 0 | lane +0.218 ns, top +0.285 ns (sign-off); flat mission +0.069 ns (`make check-flat-timing`) | met |
| Hold at fast, 50 ps uncertainty | WNS at least 0 | lane +0.046 ns, top +0.058 ns (sign-off); flat +0.030 ns | met |
| Lane, signed off | every check | SIGNOFF PASS, 30 checks, record compared, in the clean `make signoff` of `8621703` and again on its build at `ba168d7`; DRC with the extra rules and LVS clean | met |
| Top, signed off | every check | SIGNOFF PASS, 31 checks, record compared (run at `ba168d7` on the build of `8621703`); DRC and LVS clean | met |
| Release bars | every check | both levels pass `signoff run --release` on the build of `73305f3` (and on that of `d32490a`); not run since | met at release 1.1 |
| Power, release 1.1 goals | lane at most 50 mW, block at most 220 mW, workload at the typical corner | lane 44.99 mW, block 189.82 mW (72.12 and 303.1 mW at 1.0) | met |
| Symbol interval, sustained | at most 1,408 cycles | 1,397 cycles (bench, workload run) | met |
| Report latency | fixed | 5,000 cycles, every report (bench) | met |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | lane and top benches pass, with the top's extra bench `demod_context_tb`; lines 99.9%, branches 99.7% (lane); lane mutants 96.7% of all and 90.0% of control by the design's bench alone, survivor 10 caught by the extra bench `demod_lane_test_mode_tb` (`runs/mutants.rst`); top mutants 100% of both | met, survivors listed below |
| Lane utilisation | 52% at RTL freeze | 49.3% placed, judged against 52% (`make check-floorplan`, `check-utilisation`); 53.0% final, not judged | met |
| Placed cells | about 78,500 | lane 40,623, top 11,974, block 174,466 (four lanes and the top, 2.2 times; sign-off's `placed_cells`) | missed |
| Plain channels between lanes | at most 40 um | 39.84 um (`make check-utilisation`) | met |
| Static IR drop | 3% of 1.2 V per rail for the block | lane 0.353 mV (0.03%), top 0.606 mV (0.05%) at the worst rail (sign-off `ir`) | met |
| Pre-route against extracted slack | mean within 0.225 ns, none beyond 0.601 ns, over the 500 worst endpoints | lane mean -0.107 ns, largest -0.495 ns; top mean +0.009 ns, largest -0.408 ns; none beyond | met |
| Stage margins | every stage meets its margin, none below zero | margins frozen from the build of `d32490a` (synthesis, placement, clock tree, global route: lane 0.52, 0.09, 0.00, 0.00 ns; top 2.11, 0.67, 0.25, 0.00 ns); lane +0.594, +0.163, +0.035, +0.016 ns; top +2.206, +0.895, +0.461, +0.125 ns | met |
| Port clocks | registers on port paths | clk skew 0.896 ns slow, 0.421 ns fast; pclk 0.092 and 0.031 ns (`make check-port-clocks`) | met |
| Top outline | about 1.6:1 | 1.554:1 (3,888.48 x 2,502.36 um), reason in `doc/spec.rst` | met with reason |
| Global route overflow | none | 0 at both levels | met |
| Layout rules that sign-off does not show | no antenna ratio over 200 with a driver or diode counted only from the metal that joins it; TopMetal2 TM2.bR | both levels pass the strict antenna deck, and the top both TopMetal2 decks (`make check-antenna-demod_lane`, `check-antenna-demod`, `check-tm2-demod`, `runs/layout_checks.rst`) | met |

The block's size misses the requirements' figure because the lane's
schedule needs two butterflies, which the planned count did not allow for
(`doc/spec.rst`, Sizing). The lane's stages up to the clock tree are those
of `d32490a` but for the utilisation limit that left its settings, and give
the same figures there. From global route on, the antenna diodes make a new
layout, so the lane's global-route margin, like the top's margins, is judged
on a layout that did not derive it.

The outlines are those of release 1.0. In the same run the floorplan rule,
the timing bad-input cases, the scan shift (lane 4 chains, top 20), the
four-state run, the butterfly's equivalence, the gated lane's lock-step run
against release 1.0 and the simulation bad inputs passed
(`runs/make_signoff.rst`).

## Closed and open

Closed:
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), review
  table (`doc/design_review.rst`), flow and integration notes
  (`doc/flow.rst`, `doc/integration.rst`).
- Bit-exact reference model (`model/`) and the case files it writes
  (`tests/cases/`, generated by `model/gen_cases.py`), with a twiddle
  half-word of -32,768 specified, modelled and tested as the RTL folds it.
- The whole RTL: four lanes with their 20 SRAM macros, and the top.
  `BUTTERFLIES` other than 2 stops elaboration with a message.
- The self-checking bench (`tb/`) and a lane bench, with mutants and
  coverage in CI. Lane mutant 1 (`demod_report.v:51`) is caught by the
  bench's `threshold` run (`runs/mutants.rst`).
- Both levels from RTL to GDS through make, at the corners' RC spread from
  placement on, with the timing views written one corner a session, and the
  hand-off (`make handoff`, with a manifest).
- Lane and flat timing: the butterfly's rounding starts at registers, the
  lane maps for delay, global route holds slews to 1.0 ns, and the repair
  stages estimate what they touch from the global route, buffer weak
  drivers and SRAM outputs near their limit, and repair antennas until none
  is left (`runs/lane_backend.rst`, `runs/timing_checks.rst`). Each level's
  repair stage runs in rounds until its own extraction shows no setup or
  hold violation, and fails if one is left after four rounds of repair; the
  lane's weak drivers are read from that extraction. Flat mission timing
  reads +0.069 ns at the slow corner (`make check-flat-timing`).
- Global route against extraction at both levels.
- Stage margins, frozen from the build of `d32490a` and never derived
  again from the run that they judge. Every stage of both levels meets its
  margin at `8621703`. The top holds each input's buffer at its pin through
  global placement, so that the buffer drives the wire to the loads, and
  its placement ends at +0.895 ns against +0.67 ns.
- The RC table (`flow/rc_table.tcl`), fitted by least squares on both
  levels' routed nets, and the top's own layer and via values
  (`flow/rc_table_demod.tcl`) fitted on its nets (`runs/rc_fit.rst`).
- The own checks, each seen to fail on a bad input. The lane's
  utilisation check fails above the requirements' 52% on the placed lane
  (`make check-floorplan-dense` in CI, and a case of `check-timing-cases`).
- The top's register block (`4bccd36`): a `CONTEXT` write that waits behind
  a header on offer no longer stops the sample input, a burst dispatched
  meanwhile has the waiting write to its channel refused, and the assertion
  `one_access_at_a_time` holds on the legal sequence after `presetn`. The
  top's extra bench `demod_context_tb` shows each fault on `a5e1f70`
  (`wait_dispatch`: 3,577 cycles for a burst, against 576; `apb_reset_wait`:
  the assertion stops the run) and passes on the mend.
- The top's static crossing entry names only the 16 bits of each lane's
  `rpt_data` that are tied inside the lane, and `crossings` passes with it.
- Release 1.0: `make signoff` from an empty build folder at `513a607`, and
  the release bars at both levels.
- Release 1.1 (`73305f3`): `make signoff` from an empty build folder gives
  SIGNOFF PASS at both levels, with every own check passing, and both levels
  pass the release bars. Its power goals, 50 mW a lane and 220 mW for the
  block, stand in each level's sign-off configuration.
- Release 1.1's power: clock trees sized from their loads at both levels
  (`runs/clock_tree.rst`), clock gating in the lane with its activity and
  decision tables (`runs/clock_gating.rst`).
- A register that the tree builder hangs on a net of buffers gets a leaf
  buffer of its own, and the lane's clock nets route from Metal3 up, so that
  no clock pin hangs on a long Metal2 run (the two failures of the build of
  `0a28e3d`, `runs/clock_tree.rst`).
- The stages time and repair the two sign-off modes at both corners
  (`runs/stage_modes.rst`), and derived stage margins are never below zero.
- Single-size drivers with more than 30 fF on their nets get a buffer at the
  top's global route.
- Lane mutant 10 (a clock gate's test pin) is caught by the lane's extra
  bench `demod_lane_test_mode_tb`, which counts every gate's clock edges in
  both modes.
- Antennas in the GDS: a diode at every SRAM input and at each gate that an
  SRAM output drives (lane), as at every lane input and each gate that a
  lane output drives (top), and every stage of both levels repairs to a
  cumulative ratio of 180, 10% under the kit's 200. Both levels' GDS pass a
  copy of the kit's antenna deck that counts a driver or diode only from the
  metal that joins it (`make check-antenna-demod_lane`, `check-antenna-demod`);
  the reported net `u_bank2.u_ram/A_ADDR[7]` breaks no rule
  (`runs/layout_checks.rst`).
- TopMetal2: the ring's two TopMetal2 sides stand 6.0 um apart, and the top's
  GDS passes the kit's TopMetal2 rules with TM2.bR and a second deck for two
  wide lines, which the kit's deck does not report (`make check-tm2-demod`).
  The reported TM2.bR markers at (1944.24, 20.24) and (1944.24, 2482.12) in
  `demod` were the ring's sides; a rebuilt grid of `32bf92d` shows them.
- Lane mutant 106 (the table port's read strobe) is caught by the lane's
  extra bench `demod_lane_port_read_tb`, which holds `tbl_rdata` to the last
  port read-back, the rule that `doc/spec.rst` now states for the lanes'
  table ports. The bench came after release 1.1 (`c4b4560`,
  `runs/mutants.rst`).

Open:
- The block places 174,466 cells against about 78,500 in the requirements
  (`signoff/pending`, and the table above).
- With clock gates, the tree builder balances the free registers against
  the gated trees by chains of delay buffers, 100 of them `buf_16`, and the
  lane's mean latency rose from 1.2 to 2.0 ns. Those chains were not sized.
- The top's clk inputs are repaired for hold as if they changed 0.25 ns
  before the top's own reference, a constant taken from the gap that flat
  timing showed (0.204 ns on the build of `0a28e3d`). The flow does not
  compute the flat reference itself. At `8621703` the top's setup is
  +0.285 ns, on `s_axis_tvalid` to `u_sample_buffer.skid_payload[33]`
  through a hold delay cell of 0.689 ns.
- The top's global route repairs setup first and then buffers weak
  drivers, repairs hold with the 0.25 ns allowance and inserts antenna
  diodes, without a second setup repair. At `8621703` its own last report
  reads -0.002 ns and the stage margin check, which times the saved
  database in a session of its own, +0.125 ns; the extraction after
  detailed routing reads +0.084 ns, and the repair stage's first round
  mends a hold miss of 0.001 ns there.
  The gap between the two sessions was not traced.
- The extra benches `demod_lane_port_read_tb` and `demod_context_tb` have
  run on the RTL only, not on the netlists, since the sign-off command runs
  only the design's bench there.
- `apb_reset_wait` fails on `a5e1f70` only through the assertion. With
  assertions off, that RTL passes it, since the behaviour was right.
- `demod_context_tb` repeats the main bench's failure report and clock-step
  tasks; the main bench is locked, so the two do not share them.
- Lane mutant 105 (control, `demod_sequencer.v:268`) survives as the known
  equivalent mutant, numbered 107 at release 1.0.
- Under the release bars, where only the design's own bench counts, lane
  mutants 10 (a clock gate's test pin) and 106 (control, the table port's
  read strobe at `demod_sequencer.v:430`, numbered 108 at release 1.0) also
  survive, within the limits. Both show only at the lane's own ports and are
  caught there by extra benches, which the release bars do not count
  (`runs/mutants.rst`).
- The strict antenna deck is the kit's deck changed by three substitutions
  at run time; the target stops if one of them no longer matches. It takes
  about 8 minutes on the lane's GDS and 15 on the top's at four threads.
  Each call writes `build/kit/antenna_strict.drc` again, so two calls
  started together share that file.
- The skew of `clk` over the port registers is 0.896 ns at the slow
  corner (`make check-port-clocks` passes; 0.799 ns at `dff9e04`); the
  change was not traced.
- The kit's TM2.bR deck reports no fault between two lines both over 5.0 um
  wide; `flow/checks/tm2_wide.drc` covers that case, on the top's TopMetal2
  only. The lane has no TopMetal2.
- Verilator, as the sign-off bench builds it (`-Wno-fatal`), prints the
  elaboration stop at `BUTTERFLIES` = 1 as a warning and goes on. Yosys and
  Icarus Verilog stop.
- The kit's flops with a reset do not simulate in Verilator, so the
  synchronisers are inferred flops in their wrappers, mapped to
  `sg13g2_dfrbpq_1`.
- `flow/demod/eco.tcl` repeats part of the lane's repair stage.
- The repair stage's own last check, that no round leaves a violation in
  its extraction, is seen to fail on its bad input
  (`tests/cases/eco_bad/run.sh`), which runs once by hand in about 20
  minutes and is in neither `make` nor CI. With the whole lane timed 0.6 ns
  faster, the rounds did not close and the fourth round's incremental global
  route stopped on congestion (GRT-0116); the stage then fails on the tool's
  error (`runs/make_signoff.rst`).
- The lane's own extraction, which the repair stage and flat timing read,
  gives +0.069 ns on its worst path where sign-off gives +0.218 ns on
  `u_sequencer.shape` to `g_second.u_butterfly1.operand0[124]`; the gap
  of about 0.15 ns between the two extractions was not traced.
- The RC tables' headers name their sources by absolute paths in the build
  folders they were fitted from.
- `report_check_types -max_capacitance -violators` did not list one SRAM
  output at 64.9 fF against 64 fF; the repair stage measures those nets
  itself, and the cause in the tool was not found.

## Use

The tools are expected on the path: `signoff` (the project's sign-off
command), `yosys` with `read_slang`, `openroad`, `klayout`, `iverilog`,
`verilator`, `python3` with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.
The layout checks run the kit's `run_drc.py` with `$PYTHON_EXE`, or with
`python3` where it is unset; either needs the `klayout` and `docopt` modules.

| Command | Result |
|---|---|
| `make test` | the test command: model tests, function checks with mutants and coverage, the lane through placement with the floorplan check, the top placed on views of the placed lane, early runs of both levels |
| `make signoff` | every level from its sources to GDS, the hand-off views, a whole sign-off run of each level, and the own checks |
| `make handoff` | database, GDS, LEF, Liberty at three corners, netlist, SPEF of each corner and constraints of each level, the cell list, RC table and margins, with a manifest, in `build/handoff/` |
| `make lane-gds`, `make lane-views` | the lane to GDS, and its views from the routed lane |
| `make lane-place`, `make top-place` | one level through placement, each stage in its own database |
| `make check-floorplan`, `check-utilisation`, `check-correlation`, `check-stage-margins`, `check-flat-timing`, `check-port-clocks`, `check-scan-shift`, `check-xprop`, `check-butterfly-equiv`, `check-gating-equiv` | the own checks; `check-floorplan-dense`, `check-timing-cases` and `check-sim-bad` run them on their bad inputs |
| `make check-antenna-demod_lane`, `check-antenna-demod`, `check-tm2-demod` | the layout checks of the kit's rules that sign-off does not show: the strict antenna deck on each level's GDS, and the TopMetal2 rules with TM2.bR on the top's; `check-layout-bad` runs them on their bad input (`runs/layout_checks.rst`) |
| `tests/cases/eco_bad/run.sh build WORK` | the repair stage run on a built lane with a constraint that no repair meets, which must fail with the stage's own message (about 20 minutes, not in CI) |
| `make derive-margins-LEVEL` | prints a level's stage offsets against its extracted run; the margins in `flow/stage_margins.tcl` stay frozen |
| `make gating-activity` | the lane registers' load fractions in the workload and the gating price table, in `build/gating/activity/` |
| `make synth-count` | cell counts of the lane and the top, and the check that `BUTTERFLIES` = 1 stops elaboration |
| `make rc-table` | the RC table fitted again from the routed databases, in `build/rc_fit/` |
| `make rc-table-demod` | the top's own layer and via values fitted again from its routed database, in `build/rc_fit_demod/` |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |
| `signoff run signoff/demod_lane.toml` | sign-off of the lane; `signoff/demod.toml` for the top |

`build/` holds every result and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/lane`, `rtl/top`, `rtl/lib` | RTL of the lane, the top, and the wrappers of kit cells |
| `tb/` | the self-checking bench, and the harnesses of the scan shift and reset checks |
| `model/`, `tests/` | the reference model, its tests, the case files and the own checks' bad inputs |
| `flow/` | technology set-up, constraints (`flow/sdc`), stage scripts, margins and checks |
| `designs/`, `signoff/` | design files and sign-off configurations |
| `doc/` | specification, interface, review, flow and integration notes |
| `runs/` | the table of runs, their records and the layout pictures |
