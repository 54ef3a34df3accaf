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

Release 1.0 is commit `513a607`. `make signoff` ran there on a fresh clone
whose build folder started empty, and gave `SIGNOFF PASS demod_lane: 30
passed` and `SIGNOFF PASS demod: 31 passed`, with every own check passing:
flat timing of both netlists, global route against extraction at both
levels, the stage margins, the scan shift, the four-state run, utilisation
and channels, and the floorplan rule. Both levels also pass under the
release bars on that build (`runs/make_signoff.rst`, "Sign-off of
513a607"). `signoff/pending` is empty. The top's sign-off leaves out the
kit's extra DRC rules, as a release of over 10,000 cells does, since two of
their decks took over 95 minutes each at the top; the lane's keeps them.

Earlier records named `11c83db` release 1.0 with the top's correlation
open; `513a607` replaces it. Commits after `513a607` change only records,
documents and the `signoff` target's capture of the top's exit status
(`138e97a`), which no stage reads.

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
| Lane | 1,899.36 x 1,081.08 | 2.053 | 1,880.16 x 1,065.96 | 54.5% of the core, cells and macros, on the final lane |
| Top | 3,888.48 x 2,502.36 (1.55:1) | 9.730 | 3,838.56 x 2,441.88 | four lanes, a spine of 74 rows (279.72 um) and two 39.84 um channels |

The lane's outline was sized for 52% once the clock tree is built. Since the
lane is mapped for delay it measures 50.5% placed and 54.5% final
(`make check-utilisation`).

## Targets and results

Figures come from the clean `make signoff` of commit `513a607`
(`runs/make_signoff.rst`, "Sign-off of 513a607") unless the row names
another run. Power, IR drop and the SRAMs' share of both rest on the kit's SRAM
views (Liberty at three corners, an abstract layout that DRC and LVS treat
as a black box), so they are estimates for the macros.

| Target | Specification | Measured | State |
|---|---|---|---|
| Core setup, 7.51 ns at slow, 225 ps uncertainty | WNS at least 0 | lane +0.276 ns, top +0.340 ns (sign-off); lane +0.076 ns, top mission +0.190 ns with the kit's Liberty and the RC spread (flow) | met |
| Hold at fast, 50 ps uncertainty | WNS at least 0 | lane +0.061 ns, top +0.085 ns (sign-off) | met |
| Lane, signed off | every check | `SIGNOFF PASS demod_lane: 30 passed` (DRC with the extra rules and LVS clean, IR, antennas, equivalence, gate-level runs) | met |
| Top, signed off | every check | `SIGNOFF PASS demod: 31 passed` (DRC without the kit's extra rules, as a release of this size runs it, and LVS clean, levels, IR, antennas, equivalence, gate-level runs) | met |
| Flat timing, both netlists | setup and hold met in both modes and corners | mission slow setup +0.076 ns, fast hold +0.029 ns; shift slow +24.210 ns, fast hold +0.029 ns (`make check-flat-timing`) | met |
| Symbol interval, sustained | at most 1,408 cycles | 1,397 cycles (bench, workload run) | met |
| Report latency | at most 5,700 cycles | 5,000 cycles, every report (bench) | met |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | lane 15 items and top 16 pass; lines 99.9% at both levels, branches 99.7% (lane) and 99.8% (top); lane mutants 100.0% of all and 95.0% of control, 90.0% of control by the design's bench alone (`runs/mutants.rst`) | met, lane survivors listed below |
| APB uncertainty and delays | 0.6 ns, 10 ns in and out | in `flow/sdc/demod.func.sdc`, held by sign-off's `sdc` and `constrained` checks | met |
| Stream delays | west input 3.0 ns, east output 3.4 ns | in `flow/sdc/demod.func.sdc` | met |
| Lane utilisation | 52% at RTL freeze | outline sized for 52% at freeze; on this RTL 50.5% placed, 54.5% final (`make check-utilisation`) | met at freeze |
| Plain channels between lanes | at most 40 um | 39.84 um, 87 nets on 112.7 derated tracks (`make check-floorplan`) | met |
| Static IR drop | 3% of 1.2 V per rail for the block | lane VDD 0.07% (0.836 mV), VSS 0.12% (1.467 mV); top VDD 0.05% (0.636 mV), VSS 0.04% (0.503 mV); block in `doc/integration.rst` (estimate for the SRAMs) | met |
| Pre-route against extracted slack | mean within 3% of the period (0.225 ns), none beyond 8% (0.601 ns), over the 500 worst endpoints | lane mean -0.128 ns, none beyond (largest -0.574 ns); top mean -0.012 ns, none beyond (largest -0.439 ns), on the top's own layer values (`runs/rc_fit.rst`) | met |
| Stage margins | every stage meets its written margin on the final run | lane and top meet every margin from synthesis to global route (`make check-stage-margins`). The margins (`flow/stage_margins.tcl`, derived in `doc/flow.rst`) come from the build of `1b48e8b` and held on this one | met |
| Placed cells | about 42,000 a lane and 12,400 at the top (plan, corrected in the specification) | lane 41,792, top 12,543 with its antenna diodes, block about 179,700 | met |
| Top outline | about 1.6:1 | 1.554:1 (3,888.48 x 2,502.36 um), reason in `doc/spec.rst` | met with reason |
| Global route overflow | none | 0 at both levels | met |
| Scan shift, every chain | each pattern out one chain length later | lane 4 chains and the top with its lanes 20 chains pass (`make check-scan-shift`) | met |
| No unknown control output after reset | four-state run | passes after both resets and after each alone (`make check-xprop`) | met |
| Power (no target) | workload at the typical corner | lane 72.12 mW, top 303.1 mW with its four lanes (estimate for the SRAMs) | figure only |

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

Open:
- Lane control mutants 107 (`demod_sequencer.v:267`) and 108 (`:419`)
  survive under the release bars. Mutant 107 changes no port output and is
  taken as equivalent. Mutant 108 is caught by the lane's own bench, which
  does not count at a release, and cannot show through the top (record
  "Mutant survivors of the lane").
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
| `make check-utilisation`, `check-correlation`, `check-stage-margins`, `derive-margins-LEVEL`, `check-flat-timing`, `check-port-clocks`, `check-scan-shift`, `check-xprop`, `check-butterfly-equiv` | the own checks; `check-timing-cases` and `check-sim-bad` run them on their bad inputs |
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
