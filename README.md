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

![Routed lane](runs/demod_lane.png)

The block is **not signed off** at this commit. A clean `make signoff` of
commit `96f0cf7` (record `runs/make_signoff.rst`) built both levels on the
fitted RC table with every stage at the corners' RC spread. The lane's whole
`signoff` run passes every check but one: setup at the slow corner misses by
0.016 ns on one endpoint in butterfly 1 (`post2[0]` to `first3[0]`). The
top's run passes every check but `levels`, which waits for the lane, and
`record`. The previous layouts, with the lane closed on nominal wires, had
passed at both levels (`9dee899`). Own checks
still open: flat timing inside the lanes, the stage margins, and global
route against extraction, whose means now pass at both levels but where one
endpoint a level lies beyond 8%.

![Routed top](runs/demod.png)

## RTL freeze

The RTL is frozen at commit `2d79fcd`. Later RTL changes need a reason from
a report, a review or a failing test. Since the freeze:

| Commit | Change | Reason |
|---|---|---|
| `319615e` | a report's context update is registered when its header leaves and written one cycle later; a register write to the table waits that cycle | `runs/top_backend.rst`: mission setup -0.80 ns on the context entries' clock gates behind `m_axis_tready`, which see the clock about 1.2 ns before their registers |
| `faa8338` | the fit's correlation accumulator is resolved in two registered cycles split at bit 17, with the rounding half taken as the first step's carry-in; the correlation lands in a cycle that was spare, so cycles a peak, interval (1,397) and latency (5,000) are unchanged, and an assertion guards the gain step's read | flat timing at the slow corner with the RC spread (`doc/flow.rst`, Liberty revisions): -0.129 ns from `u_fit.carry_imag` to `u_fit.correlation`, 26 cells; a lane trial at the spread ended there at -0.198 ns (`runs/lane_backend.rst`); the longest half is now 16 cells |

| `3249cd9` | the butterfly's rounding offsets and a one-hot shift select are formed in the final add's cycle and registered beside the product, and saturation is read from the rounding sum's top bits; every output is unchanged in every cycle (`make check-butterfly-equiv`) | flat timing at the slow corner with the RC spread: -0.193 ns on butterfly 1's rounding stage (`post2` to `first3`), 9 endpoints a lane, in the clean `make signoff` of `96f0cf7` (`runs/make_signoff.rst`, `runs/lane_backend.rst`) |

The outlines below did not change with these changes.

| Level | Die (um) | Die area (mm2) | Core (um) | Utilisation |
|---|---|---|---|---|
| Lane | 1,899.36 x 1,081.08 | 2.053 | 1,880.16 x 1,065.96 | 52.9% of the core, cells and macros, on the final lane |
| Top | 3,888.48 x 2,502.36 (1.55:1) | 9.730 | 3,838.56 x 2,441.88 | four lanes, a spine of 74 rows (279.72 um) and two 39.84 um channels |

The lane's outline is sized for 52% once the clock tree is built. The final
lane measures 52.9% (`make check-utilisation`).

## Targets and results

Figures come from the clean `make signoff` of commit `96f0cf7` (build B,
`runs/make_signoff.rst`) unless the row names another run. The previous
signed-off layouts and their figures stay in `runs/signoff.csv` (`9dee899`).

| Target | Specification | Measured | State |
|---|---|---|---|
| Symbol interval, sustained | at most 1,408 cycles | 1,397 cycles (bench, workload run) | met |
| Report latency | at most 5,700 cycles | 5,000 cycles, every report (bench) | met |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | lane 14 runs and top 15 pass (with `rescan`, `meet` and the lane bench's `busy_port` and `abort`), 99.9% lines, 99.7% branches; lane 29 of 30 and 19 of 20 mutants (90% of control by the main bench alone), top 30 of 30 and 20 of 20 | met, two lane survivors listed below |
| Core setup at placement | WNS no worse than -0.38 ns | lane -0.221 ns, top +0.230 ns (build B, slow corner with the RC spread) | met |
| Lane, signed off | every check | setup -0.016 ns at slow on one endpoint; every other check passes (LVS, IR, antennas, equivalence, gate-level runs) | open |
| Top, signed off | every check | every check passes (setup +0.135 ns, hold +0.092 ns, DRC and LVS clean, power 294.8 mW) but `levels`, which fails while the lane is not signed off, and `record` (setup differs from the recorded +0.348 ns) | open |
| Placed cells | about 16,500 a lane and 12,500 at the top, 78,500 in all (plan; corrected in the specification for two butterflies) | lane 35,656, top 12,370 of which 1,262 antenna diodes, block 155,000 (final netlists) | over the plan, reason in `doc/spec.rst` |
| Static IR drop | 3% of 1.2 V per rail for the block | lane VDD 0.05%, VSS 0.08% (build B); top and lane together in `doc/integration.rst` | met |
| Top outline | about 1.6:1 | 1.554:1 (3,888.48 x 2,502.36 um), reason in `doc/spec.rst` | met with reason |
| Port budgets | top 60% and lane 40% of the period for each lane port | in `flow/sdc`, held by sign-off's `sdc` and `constrained` checks (both pass at the lane) | met |
| Lane global route | no overflow | 0 | met |
| Lane utilisation at RTL freeze | 52% | 52.9% final (`9dee899`) | met |
| Plain channel between lanes | at most 40 um | 39.84 um, 87 nets on 112.7 derated tracks (CI floorplan check) | met |
| Scan shift, every chain | each pattern out one chain length later | all 20 chains pass on the routed top of `63db381` with the lanes | met (`63db381`) |
| No unknown control output after reset | four-state run | passes (`make check-xprop`, CI) | met |
| Pre-route against extracted slack | mean within 3% of the period, none beyond 8% | build B: lane mean -0.155 ns, 1 beyond 0.601 ns (+0.695 ns at `r0_operand[134]`); top mean +0.071 ns, 1 beyond (+0.612 ns at `response_data[9]`). The run on the fitted table before it passed at both levels (lane -0.105, top +0.045, none beyond; `runs/timing_checks.rst`) | open |
| Stage margins | each stage meets its margin | margins derived per level (`doc/flow.rst`); on the run they came from, every stage of both levels is below its margin | open |
| Flat timing across the hierarchy | setup and hold met in both modes | build B: top paths +0.013 ns setup; inside each lane -0.193 ns at slow (9 endpoints a lane, butterfly 1); fast corner hold +0.029 ns and shift mode pass | open |

## Closed and open

Closed:
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), review
  table (`doc/design_review.rst`, with the review round F1 to F5 on the
  floorplan changes and one on the fit change), flow and integration notes.
- Bit-exact reference model (`model/`) and the case files it writes
  (`tests/cases/`, generated by `model/gen_cases.py`).
- The whole RTL: four lanes with their 20 SRAM macros, and the top. The fit's
  correlation is resolved in two registered cycles with no change to the
  schedule (RTL change after freeze).
- The self-checking bench (`tb/`) and a lane bench, with mutants and
  coverage in CI; directed cases for the rescan after a subtraction (F5) and
  for a context write in the cycle a report's update lands.
- Both levels from RTL to GDS through make, with every stage at the corners'
  RC spread from placement on, timing views written from each corner's
  spread, and the hand-off (`make handoff`, with a manifest).
- The RC table (`flow/rc_table.tcl`), fitted by least squares on both
  levels' routed nets against OpenRCX and read by every stage
  (`runs/rc_fit.rst`). Global route against extraction of the same netlist
  passed at both levels on the first run on it.
- The own checks run in `make signoff`, each seen to fail on a bad input.

Open:
- Lane setup: build B's lane misses sign-off by 0.016 ns on one endpoint,
  and by 0.193 ns with the kit's Liberty files (flat timing). The limit is
  butterfly 1's final 33-bit add and the rounding after it, which ABC maps
  as a chain of 28 small cells (`runs/lane_backend.rst`). ABC's delay target
  does not change it. The lane's repair stage overstated its gain because
  the resized nets lost their parasitics; with the global route as the
  estimate source its figure is honest and it finds nothing more. Closing
  the lane needs a synthesis that keeps the adder's parallel prefix, or a
  placement of butterfly 1's adder that keeps it together.
- Stage margins: derived per level from its own run, the stages miss them
  at both levels. Repair aimed at them in build B.
- Correlation: in build B one endpoint a level lies beyond 0.601 ns (lane
  +0.695 ns, top +0.612 ns, both optimistic), though both means pass.
- Flat timing inside the lanes, as above. The lane's views and the top's
  stages read the spread, so the top's own paths pass in the top's flow.
- Lane mutants: survivor 1 (`demod_report.v:51`) needs the interface to say
  when THRESHOLD is sampled for a symbol in flight; survivor 106
  (`demod_sequencer.v:267`) appears to be equivalent at the ports, but the
  proof times out.
- `BUTTERFLIES` = 1 synthesises but does not compute correct results, since
  the schedule assumes two butterflies. The specification states that only 2
  meets it.
- The kit's flops with a reset do not simulate in Verilator, so the
  synchronisers are inferred flops in their wrappers. Synthesis maps them to
  `sg13g2_dfrbpq_1`.
- A table word of -32,768 in a twiddle is outside the specification. The RTL
  wraps it where the model does not.
- The lane's `cfg_threshold` enters a compare with no port register, within
  a 30% port budget.
- Release 1.0 (issue 10) waits for closure.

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
| `make check-utilisation`, `check-correlation`, `check-stage-margins`, `derive-margins-LEVEL`, `check-flat-timing`, `check-port-clocks`, `check-scan-shift`, `check-xprop` | the own checks; `check-timing-cases` and `check-sim-bad` run them on their bad inputs |
| `make synth-count` | cell counts at both values of `BUTTERFLIES` |
| `make rc-table` | the RC table fitted again from the routed databases, in `build/rc_fit/` |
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
