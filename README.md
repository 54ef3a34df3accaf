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

Release 1.1 is prepared on this commit and is not yet signed off. It cuts the block's power at the typical
corner and the workload from 303.1 mW to 189.7 mW, and the lane's from
72.12 mW to 44.98 mW, against the release's goals of 220 mW and 50 mW.
Two changes bring it: clock trees built for their loads at both levels, and
clock gating in the lane, an RTL change after freeze. `make signoff` ran at
`0a28e3d` on a fresh clone whose build folder started empty, and both power
goals are met there. Release 1.1 is not signed off. The lane's run ends
SIGNOFF FAIL with 26 checks passed. Two register clock pins read 215.58 ps
against 150 ps at the typical corner (`clocks`), and one gated clock net
breaks an antenna rule (`antenna`). Its other failures were the figures
still recorded from 1.0 (`record`) and the pending power row that no longer
fails (`goals`). The top's run passes 28 checks, DRC and LVS among them, and
fails `levels` (the lane is not PASS) besides the same two record items. Of
the own checks, the correlation at both levels, the port clocks and
utilisation pass. Flat hold at the fast corner misses by 2 ps on two top
inputs, and the lane's global route ends 3 ps under its new margin of zero.
Each open item stands in `signoff/pending` with its figure and cause, and
the release bars were not run (`runs/make_signoff.rst`, "Build of
0a28e3d").

This commit adds to `0a28e3d` the figures recorded from that build
(`runs/signoff.csv`, by `signoff run --record` over the checks that make
them), the stage margins derived from it (read by no stage), the lane's test
mode bench, records and documents, and one flow fix that has not been run to
sign-off. That fix (`65d6e6e`) gives the stray registers behind the clock
slew their own leaf buffers.

Release 1.0 is commit `513a607` and stays buildable there: `make signoff`
from an empty build folder gave SIGNOFF PASS at both levels with every own
check passing (`runs/make_signoff.rst`, "Sign-off of 513a607").

## Power

The sign-off power check's own table (`power/instances.tsv`), grouped by
`flow/scripts/power_groups.py`, at the typical corner and the top bench's
workload. Release 1.0 is the clean `make signoff` of `513a607`, release 1.1
that of `0a28e3d`.

| Group | Lane 1.0 | Lane 1.1 | Top's own 1.0 | Top's own 1.1 |
|---|---|---|---|---|
| Clock tree | 25.99 mW (984 cells) | 6.22 mW (931) | 8.79 mW (896) | 4.06 mW (538) |
| Clock gates | none | 0.10 mW (42) | 0.06 mW (32) | 0.06 mW (32) |
| Registers | 24.46 mW (4,059) | 15.85 mW (4,059) | 4.86 mW (2,009) | 4.78 mW (2,009) |
| SRAMs | 8.43 mW (5) | 8.36 mW (5) | in the lanes | in the lanes |
| Logic | 6.51 mW (26,838) | 6.50 mW (23,988) | 0.28 mW | 0.26 mW |
| Data buffers and delay cells | 6.72 mW (9,884) | 7.96 mW (9,982) | 0.67 mW | 0.63 mW |
| Total | 72.12 mW | 44.98 mW | 14.66 mW | 9.79 mW |
| Goal of 1.1 | | at most 50 mW, met | | |

The block is its own cells plus four lanes at their own run's power: 303.1 mW
at release 1.0 and 189.7 mW at release 1.1, against the goal of at most
220 mW, met. The sign-off's own figures of the lane are `clock_power_mw`
7.25 (25.99 at 1.0) and `sequential_power_mw` 15.85 (24.46). SRAM power rests
on the kit's SRAM views, so it is an estimate. The trees are recorded in
`runs/clock_tree.rst` and the gating in `runs/clock_gating.rst`.

## RTL freeze

The RTL is frozen at commit `2d79fcd`. Later RTL changes need a reason from
a report, a review or a failing test. Since the freeze:

| Commit | Change | Reason |
|---|---|---|
| `319615e` | a report's context update is registered when its header leaves and written one cycle later; a register write to the table waits that cycle | `runs/top_backend.rst`: mission setup -0.80 ns on the context entries' clock gates behind `m_axis_tready`, which see the clock about 1.2 ns before their registers |
| `faa8338` | the fit's correlation accumulator is resolved in two registered cycles split at bit 17, with the rounding half taken as the first step's carry-in; the correlation lands in a cycle that was spare, so cycles a peak, interval (1,397) and latency (5,000) are unchanged, and an assertion guards the gain step's read | flat timing at the slow corner with the RC spread (`doc/flow.rst`, Liberty revisions): -0.129 ns from `u_fit.carry_imag` to `u_fit.correlation`, 26 cells; a lane trial at the spread ended there at -0.198 ns (`runs/lane_backend.rst`); the longest half is now 16 cells |
| `3249cd9` | the butterfly's rounding offsets and a one-hot shift select are formed in the final add's cycle and registered beside the product, and saturation is read from the rounding sum's top bits; every output is unchanged in every cycle (`make check-butterfly-equiv`) | flat timing at the slow corner with the RC spread: -0.193 ns on butterfly 1's rounding stage (`post2` to `first3`), 9 endpoints a lane, in the clean `make signoff` of `96f0cf7` (`runs/make_signoff.rst`, `runs/lane_backend.rst`) |
| `f8f77fb`, `6820809` | 42 kit clock gates (`demod_clock_gate`, test enable `scan_mode` or `scan_en`) over 2,097 lane registers that load rarely: the fit, the scan, the report list, the ingest, the subtraction counters, the table read copy and the bank writes. Each gated register loads on every edge of its gated clock. Every output is unchanged in every cycle (`make check-gating-equiv`), and one review round found no failing case (`doc/design_review.rst`) | release 1.0's sign-off power table: the lane's 4,059 registers took 24.46 mW of its 72.12 mW, none gated (`runs/clock_gating.rst` has the activity and decision tables) |

The outlines below did not change with these changes.

| Level | Die (um) | Die area (mm2) | Core (um) | Utilisation |
|---|---|---|---|---|
| Lane | 1,899.36 x 1,081.08 | 2.053 | 1,880.16 x 1,065.96 | 52.6% of the core, cells and macros, on the final gated lane (54.5% at release 1.0) |
| Top | 3,888.48 x 2,502.36 (1.55:1) | 9.730 | 3,838.56 x 2,441.88 | four lanes, a spine of 74 rows (279.72 um) and two 39.84 um channels |

The lane's outline was sized for 52% once the clock tree is built. On the
gated RTL of release 1.1 it measures 49.3% placed and 52.6% final (50.5% and
54.5% at release 1.0, `make check-utilisation`).

## Targets and results

Figures come from the clean `make signoff` of commit `0a28e3d` unless the
row names another run (`runs/make_signoff.rst`, "Build of 0a28e3d"). Power,
IR drop and the SRAMs' share of both rest on the kit's SRAM views, so they are
estimates for the macros.

| Target | Specification | Measured | State |
|---|---|---|---|
| Core setup, 7.51 ns at slow, 225 ps uncertainty | WNS at least 0 | lane +0.243 ns, top +0.534 ns (sign-off); flat mission +0.100 ns | met |
| Hold at fast, 50 ps uncertainty | WNS at least 0 | lane +0.061 ns, top +0.064 ns (sign-off); flat -0.002 ns on two top inputs | missed by 2 ps in flat timing |
| Lane, signed off | every check | SIGNOFF FAIL, 26 passed; `clocks` (two clock pins at 215.58 ps, limit 150 ps) and `antenna` (one gated clock net at ratio 220.51, limit 200) fail; DRC with the extra rules and LVS clean | open |
| Top, signed off | every check | SIGNOFF FAIL, 28 passed; only `levels` fails once the figures are recorded, since the lane is not PASS; DRC and LVS clean | open |
| Power, release 1.1 goals | lane at most 50 mW, block at most 220 mW, workload at the typical corner | lane 44.98 mW, block 189.7 mW (72.12 and 303.1 mW at 1.0) | met |
| Symbol interval, sustained | at most 1,408 cycles | 1,397 cycles (bench, workload run) | met |
| Report latency | fixed | 5,000 cycles, every report (bench) | met |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | lane and top benches pass; lines 99.9%, branches 99.7% (lane); lane mutants 96.7% of all and 90.0% of control by the design's bench alone; survivor 10 is caught by the extra bench `demod_lane_test_mode_tb` (`runs/mutants.rst`) | met, survivors listed below |
| Lane utilisation | 52% at RTL freeze | 49.3% placed, 52.6% final on the gated RTL (50.5% and 54.5% at 1.0; `make check-utilisation`) | met at freeze |
| Plain channels between lanes | at most 40 um | 39.84 um (`make check-utilisation`) | met |
| Static IR drop | 3% of 1.2 V per rail for the block | lane 0.375 mV (0.03%), top 0.57 mV (0.05%) at the worst rail (sign-off `ir`) | met |
| Pre-route against extracted slack | mean within 0.225 ns, none beyond 0.601 ns, over the 500 worst endpoints | lane mean -0.128 ns, largest -0.466 ns; top mean -0.033 ns, largest -0.409 ns (-0.439 ns at 1.0); none beyond | met |
| Stage margins | every stage meets its margin, none below zero | margins derived from this build (lane 0.50, 0.07, 0.00, 0.00 ns; top 1.76, 0.13, 0.00, 0.00 ns); every stage meets them but the lane's global route, at -0.003 ns | missed by 3 ps |
| Port clocks | registers on port paths | clk skew 0.791 ns slow, 0.386 ns fast; pclk 0.130 and 0.044 ns (`make check-port-clocks`) | met |
| Top outline | about 1.6:1 | 1.554:1 (3,888.48 x 2,502.36 um), reason in `doc/spec.rst` | met with reason |
| Global route overflow | none | 0 at both levels | met |

The outlines are those of release 1.0. In the same run the floorplan rule,
the timing bad-input cases, the scan shift (lane 4 chains, top 20), the
four-state run and the butterfly's equivalence passed. The gating lock-step
and the simulation bad inputs had not finished when this commit was made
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
  is left (`runs/lane_backend.rst`, `runs/timing_checks.rst`).
- Global route against extraction at both levels.
- Stage margins, derived per level and met at every stage of both levels.
- The RC table (`flow/rc_table.tcl`), fitted by least squares on both
  levels' routed nets, and the top's own layer and via values
  (`flow/rc_table_demod.tcl`) fitted on its nets (`runs/rc_fit.rst`).
- The own checks, each seen to fail on a bad input.
- Release 1.0: `make signoff` from an empty build folder at `513a607`, and
  the release bars at both levels.
- Release 1.1's power: clock trees sized from their loads at both levels
  (`runs/clock_tree.rst`), clock gating in the lane with its activity and
  decision tables (`runs/clock_gating.rst`), and the goals of 50 mW a lane
  and 220 mW for the block in each level's sign-off configuration.
- The stages time and repair the two sign-off modes at both corners
  (`runs/stage_modes.rst`), and derived stage margins are never below zero.
- Single-size drivers with more than 30 fF on their nets get a buffer at the
  top's global route.
- Lane mutant 10 (a clock gate's test pin) is caught by the lane's extra
  bench `demod_lane_test_mode_tb`, which counts every gate's clock edges in
  both modes.

Open:
- Release 1.1 is not signed off. The rows of `signoff/pending` are the
  lane's clock slew (two registers that the tree builder hung on a trunk
  net; fix `65d6e6e` not yet run to sign-off), a gated clock net's antenna
  ratio (220.51 against 200, not yet fixed), the top's `levels` while the
  lane is open, flat hold at fast (-0.002 ns on two top inputs), and the
  lane's global route 3 ps under its margin.
- The release bars were not run on release 1.1, since the lane is open.
- With clock gates, the tree builder balances the free registers against
  the gated trees by chains of delay buffers, 100 of them `buf_16`, and the
  lane's mean latency rose from 1.2 to 2.0 ns. Those chains were not sized.
- Lane mutant 105 (control, `demod_sequencer.v:268`) survives as the known
  equivalent mutant, numbered 107 at release 1.0.
- Under release 1.0's bars, lane control mutants 107 and 108 survived
  (record "Mutant survivors of the lane"); the bars were not run on 1.1.
- Verilator, as the sign-off bench builds it (`-Wno-fatal`), prints the
  elaboration stop at `BUTTERFLIES` = 1 as a warning and goes on. Yosys and
  Icarus Verilog stop.
- The kit's flops with a reset do not simulate in Verilator, so the
  synchronisers are inferred flops in their wrappers, mapped to
  `sg13g2_dfrbpq_1`.
- `flow/demod/eco.tcl` repeats part of the lane's repair stage.
- The RC tables' headers name their sources by absolute paths in the build
  folders they were fitted from.
- `report_check_types -max_capacitance -violators` did not list one SRAM
  output at 64.9 fF against 64 fF; the repair stage measures those nets
  itself, and the cause in the tool was not found.

## Use

The tools are expected on the path: `signoff` (the project's sign-off
command), `yosys` with `read_slang`, `openroad`, `klayout`, `iverilog`,
`verilator`, `python3` with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | Result |
|---|---|
| `make test` | the test command: model tests, function checks with mutants and coverage, the lane through placement with the floorplan check, the top placed on views of the placed lane, early runs of both levels |
| `make signoff` | every level from its sources to GDS, the hand-off views, a whole sign-off run of each level, and the own checks |
| `make handoff` | database, GDS, LEF, Liberty at three corners, netlist, SPEF of each corner and constraints of each level, the cell list, RC table and margins, with a manifest, in `build/handoff/` |
| `make lane-gds`, `make lane-views` | the lane to GDS, and its views from the routed lane |
| `make lane-place`, `make top-place` | one level through placement, each stage in its own database |
| `make check-utilisation`, `check-correlation`, `check-stage-margins`, `derive-margins-LEVEL`, `check-flat-timing`, `check-port-clocks`, `check-scan-shift`, `check-xprop`, `check-butterfly-equiv`, `check-gating-equiv` | the own checks; `check-timing-cases` and `check-sim-bad` run them on their bad inputs |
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
