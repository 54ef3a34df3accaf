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

Both levels are **signed off**. A whole run of `signoff` on
`signoff/demod_lane.toml` ends `SIGNOFF PASS demod_lane: 29 passed`, and one
on `signoff/demod.toml`, the top with the four signed-off lanes, ends
`SIGNOFF PASS demod: 31 passed` (commit `9dee899`, top layout of `63db381`).
Own checks still open: flat timing across the hierarchy reads -0.129 ns
inside each lane at the slow corner's RC spread with the kit's Liberty
files, and global route against extraction and the stage margins miss.

![Routed top](runs/demod.png)

## RTL freeze

The RTL is frozen at commit `2d79fcd`. Later RTL changes need a reason from
a report, a review or a failing test. Since the freeze:

| Commit | Change | Reason |
|---|---|---|
| `319615e` | a report's context update is registered when its header leaves and written one cycle later; a register write to the table waits that cycle | `runs/top_backend.rst`: mission setup -0.80 ns on the context entries' clock gates behind `m_axis_tready`, which see the clock about 1.2 ns before their registers |
| `faa8338` | the fit's correlation accumulator is resolved in two registered cycles split at bit 17, with the rounding half taken as the first step's carry-in; the correlation lands in a cycle that was spare, so cycles a peak, interval (1,397) and latency (5,000) are unchanged, and an assertion guards the gain step's read | flat timing at the slow corner with the RC spread (`doc/flow.rst`, Liberty revisions): -0.129 ns from `u_fit.carry_imag` to `u_fit.correlation`, 26 cells; a lane trial at the spread ended there at -0.198 ns (`runs/lane_backend.rst`); the longest half is now 16 cells |

The outlines below did not change with it.

| Level | Die (um) | Die area (mm2) | Core (um) | Utilisation |
|---|---|---|---|---|
| Lane | 1,899.36 x 1,081.08 | 2.053 | 1,880.16 x 1,065.96 | 52.9% of the core, cells and macros, on the final lane |
| Top | 3,888.48 x 2,502.36 (1.55:1) | 9.730 | 3,838.56 x 2,441.88 | four lanes, a spine of 74 rows (279.72 um) and two 39.84 um channels |

The lane's outline is sized for 52% once the clock tree is built. The final
lane measures 52.9% (`make check-utilisation`).

## Targets and results

Lane layout figures come from commit `4c04801` (flow); its last whole
sign-off run was on commit `63db381`, the same lane. Top figures come from
commit `63db381` (layout) and its whole sign-off runs (`0b57cff` with
`--record`, `9dee899` SIGNOFF PASS). Sign-off figures of both levels are in
`runs/signoff.csv`. Every figure is recorded in `runs/`.

| Target | Specification | Measured | State |
|---|---|---|---|
| Symbol interval, sustained | at most 1,408 cycles | 1,397 cycles (bench, workload run) | met |
| Report latency | at most 5,700 cycles | 5,000 cycles, every report (bench) | met |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, 85% and 70% of mutants | 9 runs pass, 99.9% lines, 99.8% branches, 30 of 30 and 20 of 20 mutants caught (RTL of `319615e`) | met |
| Core setup at placement | WNS no worse than -0.38 ns | lane -0.027 ns, top +0.127 ns (commit `469dda4`, spine of 74 rows) | met |
| Lane, signed off | every check | `SIGNOFF PASS`: setup +0.080 ns, hold +0.041 ns, DRC and LVS clean, IR drop within 1.5% | met |
| Top, signed off | every check | `SIGNOFF PASS`: setup +0.348 ns, hold +0.084 ns, DRC and LVS clean, IR drop within 1.5%, power 292.9 mW | met |
| Lane global route | no overflow | 0 | met |
| Lane utilisation at RTL freeze | 52% | 52.9% final, 49.2% placed | met |
| Plain channel between lanes | at most 40 um | 39.84 um, 87 nets on 112.7 derated tracks | met |
| Scan shift, every chain | each pattern out one chain length later | all 20 chains pass on the routed top of `63db381` with the lanes (three of 640 and 641 flops and one of 87 at the top, four of 976 and 977 a lane) | met |
| No unknown control output after reset | four-state run | passes (`make check-xprop`) | met |
| Pre-route against extracted slack | mean within 3% of the period, none beyond 8% | lane mean -0.345 ns, 30 endpoints beyond 0.601 ns; top mean -0.183 ns, 13 beyond (mission mode) | open |
| Stage margins | each stage meets its margin | derived from the lane; the lane misses every stage, the top misses synthesis and placement | open |
| Flat timing across the hierarchy | setup and hold met in both modes | top paths +0.156 ns setup, +0.054 ns hold; inside each lane -0.129 ns setup at the slow corner's RC spread (30 endpoints a lane); shift mode and fast corner pass | open |

## Closed and open

Closed:
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), review
  table (`doc/design_review.rst`) and integration notes.
- Bit-exact reference model (`model/`) and the case files it writes
  (`tests/cases/`, generated by `model/gen_cases.py`).
- The whole RTL: four lanes with their 20 SRAM macros, and the top.
- The self-checking bench (`tb/`), with mutants and coverage in CI.
- The lane's floorplan (review finding L1) and the top's spine of 74 rows
  (L2).
- Both levels from RTL to GDS through make, each with a repair stage on its
  extracted routed database, the views for the level above (LEF, Liberty
  slow, typical and fast, one corner a session) and the hand-off folder.
- Whole sign-off runs of both levels: `SIGNOFF PASS`, no pending row.
- The top's timing (`runs/top_backend.rst`): a register on the report's
  context write (RTL change after freeze), no second long-wire buffering at
  global route (it led wires of over 1 pF round the lanes), each lane's scan
  ports at its own corner, and the corners' RC spread in the top's stages.
- The own checks run in `make signoff`, each seen to fail on a bad input
  (`runs/sim_checks.rst`, `runs/timing_checks.rst`): scan shift through all
  20 chains, four-state reset run, flat timing, utilisation and channels,
  global route against extraction, stage margins.

Open:
- Flat timing: inside each lane, setup -0.129 ns at the slow corner with the
  RC spread (1.12 times the nominal capacitance) and the kit's Liberty files
  (revision 0.1.4), on the least-squares fit's correlation path. The lane's
  sign-off run, with the same spread but the OpenROAD platform's Liberty files
  (0.1.3), reads +0.080 ns. A trial with the spread in the lane's own stages
  ended at -0.198 ns (`runs/lane_backend.rst`), so closing it needs a
  shorter fit path in the RTL. The lane's flow still works on nominal wires;
  the top's works at the spread.
- Global route against extraction fails at both levels (lane mean -0.345 ns,
  30 endpoints beyond 8%; top mean -0.183 ns, 13 beyond), and the stage
  margins derived from the lane are missed at every lane stage and at the
  top's synthesis and placement. The stages still repair towards +0.05 ns
  rather than towards their margins.
- The lane's and top's timing views are written from nominal wires at every
  corner, while sign-off times each level at the spread.
- `make signoff` from a clean checkout of `9dee899` rebuilt both levels,
  ended `SIGNOFF PASS` at both, and failed as it should on the open own
  checks (`runs/make_signoff.rst`, 5,374 s). The target has since been made
  to run each level's correlation and margin check apart, which that run did
  not do for the top.
- `BUTTERFLIES` = 1 synthesises (14,501 cells against 27,867 at 2) but does
  not compute correct results, since the schedule assumes two butterflies.
  The specification already states that only 2 meets it.
- The kit's flops with a reset do not simulate in Verilator, so the
  synchronisers are inferred flops in their wrappers rather than
  instantiated kit cells. Synthesis maps them to `sg13g2_dfrbpq_1`.
- The near-far range holds at 6 dB with eight users (15 dB with two), as the
  model's worst-phase search found. The specification states these figures.
- A table word of -32,768 in a twiddle is outside the specification. The RTL
  wraps it where the model does not.
- The lane's `cfg_threshold` enters a compare with no port register, within
  a 30% port budget.
- The fixes of L1 (lane floorplan) and L2 (the top's spine, 74 rows in
  place of 200 um) change the plan's floorplans and have not been through
  a review round.
- No directed test aims at a register write to the context table in the
  cycle in which a report's update lands; the bench's context race test
  writes around each report and passes.

## Use

The tools are expected on the path: `signoff` (the project's sign-off
command), `yosys` with `read_slang`, `openroad`, `klayout`, `iverilog`,
`verilator`, `python3` with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | Result |
|---|---|
| `make test` | the test command: model tests, function checks with mutants and coverage, the lane through placement with the floorplan check, the top placed on views of the placed lane, early runs of both levels |
| `make signoff` | every level from its sources to GDS, the hand-off views, a whole sign-off run of each level, and the own checks |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF and constraints of each level in `build/handoff/` |
| `make lane-gds`, `make lane-views` | the lane to GDS, and its views from the routed lane |
| `make lane-place`, `make top-place` | one level through placement, each stage in its own database |
| `make check-utilisation`, `check-correlation`, `check-stage-margins`, `check-flat-timing`, `check-scan-shift`, `check-xprop` | the own checks; `check-timing-cases` and `check-sim-bad` run them on their bad inputs |
| `make synth-count` | cell counts at both values of `BUTTERFLIES` |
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
