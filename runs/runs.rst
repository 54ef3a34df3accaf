Runs
====

Each row is one run of the flow from a clean build folder. Setup and hold
are at the slow and fast corners with 5% OCV and 225 ps setup uncertainty.
Before the clock tree the clocks are ideal and hold is not repaired, so the
hold figure there only shows how much repair the tree stage faces. Overflow
and DRC count come from global and detailed routing, which these runs did
not reach.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
   * - First synthesis
     - 69365ee
     - both
     - synthesis
     -
     -
     -
     -
     -
     - lane 439,998 um2 cells, top 144,474 um2 (``synth_count.rst``)
   * - Placement
     - 935936b
     - lane
     - placement
     - +0.148
     - 0
     - -0.696
     - not run
     - not run
     - 538,069 um2 cells, 64.4% of 1,509,574 um2 (``placement.rst``)
   * - Placement
     - 935936b
     - top
     - placement
     - +0.102
     - 0
     - -0.383
     - not run
     - not run
     - 7,794 spine cells, lanes as blocks (``placement.rst``)
   * - Placement, channel 39.84 um
     - this record's commit
     - top
     - placement
     - +0.118
     - 0
     - not read
     - not run
     - not run
     - 7,794 spine cells (``placement.rst``)
   * - Placement, outline for 52%, table on the east bank
     - 5ffa8a0
     - lane
     - placement
     - -0.027
     - -0.040
     - not read
     - not run
     - not run
     - 551,966 um2 cells, 49.2% of 2,004,175 um2 with the macros (``placement.rst``)
   * - Placement, outline for 52%
     - 5ffa8a0
     - top
     - placement
     - +0.056
     - 0
     - not read
     - not run
     - not run
     - spine cells, lanes as blocks (``placement.rst``)
   * - Back end, planned floorplan
     - 02ade17
     - lane
     - global route
     - +0.083 after the tree
     - 0
     - +0.073 (fast)
     - 9,272
     - not run
     - 69% of the core (``lane_backend.rst``)
   * - Back end, table on the east bank (scratch floorplan)
     - 02ade17
     - lane
     - GDS, six sign-off groups
     - -3.967 (sign-off, extracted)
     - -582.2 (flow, extracted)
     - -0.126 (fast, sign-off)
     - 0
     - 0 router violations, 1 short
     - 1,041,820 um2, 69% of the core (``lane_backend.rst``)
   * - Placement, fitted wire model
     - a9da84c
     - lane
     - placement
     - -0.408
     - -1.488
     - not read
     - not run
     - not run
     - 66% of the core (``rc_fit.rst``)
   * - Placement, fitted wire model, in-flight flag off the read port
     - the commit after a9da84c
     - top
     - placement
     - +0.060
     - 0
     - not read
     - not run
     - not run
     - 7,794 spine cells before repair (``rc_fit.rst``)
   * - Back end, outline for 52%, first pass
     - f05515c
     - lane
     - GDS, sign-off without the function group
     - +0.050 (extracted)
     - 0
     - +0.035
     - 0
     - DRC 33,706 minimum-area and 10 Metal2 width or space, from patches dropped before the database was written
     - 52.9% of the core (``lane_backend.rst``)
   * - Back end, outline for 52%
     - 4c04801
     - lane
     - GDS, whole sign-off run, SIGNOFF PASS
     - +0.080 (sign-off)
     - 0
     - +0.041 (sign-off)
     - 0
     - 0
     - 625,609 um2 cells, 52.9% of the core with the macros (``lane_backend.rst``)
   * - Placement on the routed lane's views
     - 4c04801
     - top
     - placement
     - +0.086
     - 0
     - not read
     - not run
     - not run
     - spine cells, lanes as blocks
   * - Back end, spine of 74 rows, four threads
     - ad3e85a
     - top
     - GDS
     - -0.792 (mission, extracted)
     - -9.15
     - +0.023 (fast)
     - 0
     - 0 router violations, 0 antennas
     - 12,206 spine cells, 61,539 fillers (``top_backend.rst``)
   * - Back end, spine of 74 rows, on the lane of 4c04801
     - e275013
     - top
     - GDS
     - -2.637 (mission, extracted)
     - -99.49
     - +0.022 (fast)
     - 0
     - 0 router violations
     - from global route on, a 1.1 pF wire on ``scan_in[8]`` to lane 1 and a 1 pF wire in the context table's write path; the same at four threads
   * - Global-route repair variants, on the clock tree of e275013
     - 319615e
     - top
     - global route, four variants side by side at three threads
     - -2.331 / -0.843 / none / -0.839 (mission)
     - -91.09 / -5.24 / none / -5.17
     - not read
     - 0 / 0 / GRT-0229 / 0
     - not run
     - with 600 um buffering / without / without, incremental / without, 10% critical nets (``top_backend.rst``)
   * - Back end, registered context write, no 600 um buffering at global route
     - de8e208
     - top
     - GDS, whole sign-off run
     - +0.012 (mission, flow, nominal wires); -0.286 (sign-off)
     - 0; -1.331 (sign-off, 7 endpoints)
     - +0.024 (fast); +0.005 (sign-off)
     - 0
     - 0 router violations; DRC and LVS clean
     - sign-off 25 passed, slack open, levels failed (lane report older than the top's RTL)
   * - Back end with the RC spread and weak-driver buffers
     - 63db381
     - top
     - GDS, whole sign-off run with --record
     - +0.156 (mission, flow); +0.348 (sign-off)
     - 0
     - +0.061 (fast, flow); +0.084 (sign-off)
     - 0
     - 0 router violations; DRC and LVS clean
     - 290,250 um2 cells, 12,273 spine cells; sign-off 29 passed (``top_backend.rst``)
   * - Lane with the RC spread in its stages (trial, not kept)
     - 63db381 (worktree)
     - lane
     - repair stage, stopped
     - -0.198 (slow, spread)
     - -3.05
     - +0.066 (fast, spread)
     - 0
     - 0 router violations
     - fit path of about 30 cells misses; flow left unchanged (``lane_backend.rst``)
   * - make signoff from a clean checkout
     - 9dee899
     - both
     - GDS, whole sign-off runs, own checks
     - lane +0.080, top +0.348 (sign-off)
     - 0
     - lane +0.041, top +0.084 (sign-off)
     - 0
     - DRC and LVS clean at both levels
     - SIGNOFF PASS at both levels, 5,374 s; flat timing, correlation and stage margins fail (``make_signoff.rst``)
   * - Lane on the fitted RC table at the spread, fit in two cycles
     - e4b0b73 (repair stage of 96f0cf7)
     - lane
     - GDS
     - -0.224 (slow, spread, kit Liberty); -0.053 with the platform's
     - -1.175
     - +0.024 (fast)
     - 0
     - 0 router violations
     - butterfly 1's final add limits; the repair stage's own figure overstated its gain (``lane_backend.rst``)
   * - Top on the fitted RC table
     - 96f0cf7 (flow before its margins)
     - top
     - GDS
     - +0.145 (mission, flow)
     - 0
     - +0.059 (fast)
     - 0
     - 0 router violations
     - correlation passes at both levels; margins derived from this run and the lane's (``top_backend.rst``, ``timing_checks.rst``)
   * - make signoff from a clean checkout (build B)
     - 96f0cf7
     - both
     - GDS, whole sign-off runs
     - lane -0.016 (sign-off), -0.193 (flow); top see ``make_signoff.rst``
     - lane -0.016 (sign-off)
     - lane +0.039 (fast, flow)
     - 0
     - lane DRC and LVS clean
     - lane 28 passed, slack and record fail (``make_signoff.rst``)
   * - Lane with rounding from registers and ABC mapped for delay
     - 3249cd9 (repair stage of 02aff90)
     - lane
     - GDS, whole sign-off run
     - +0.033 (slow, spread, kit Liberty); +0.173 (sign-off)
     - 0
     - +0.031 (fast, flow); +0.055 (sign-off)
     - 0
     - 0 router violations, DRC clean
     - 28 passed, slack and record fail only on their pending rows, which are removed (``lane_backend.rst``)
   * - Top on that lane, six threads
     - 02aff90 (repair stage of c629567 run after it on a copy)
     - top
     - GDS, sign-off run
     - +0.052 (mission, flow); +0.037 with the inputs' hold held early
     - 0
     - +0.053 (fast, flow)
     - 0
     - 0 router violations
     - flat timing passes in both modes and corners; correlation fails on one endpoint (``timing_checks.rst``)
   * - make signoff from a clean checkout
     - 8878f9f (built at 11b8183, same stage inputs)
     - both
     - GDS, whole sign-off runs, own checks
     - lane +0.173, top +0.141 (sign-off)
     - 0
     - lane +0.055, top +0.075 (sign-off)
     - 0
     - lane DRC and LVS clean; top DRC and LVS unfinished at landing
     - lane SIGNOFF PASS (30 passed, and under the release bars); every own check passes but the correlation (``make_signoff.rst``)
   * - Slews held at global route, lane 1.0 ns and top 1.5 ns
     - 27a6a28
     - both
     - GDS; lane sign-off stopped in DRC
     - lane +0.076 (slow, flow); top mission +0.128 (flow)
     - 0
     - lane +0.043, top +0.045 (fast, flow)
     - 0
     - 0 router violations
     - lane correlation passes, top fails on one endpoint; lane sign-off fails one capacitance item (``timing_checks.rst``)
   * - Top slews held to 1.0 ns (trial from that run's clock tree)
     - 27a6a28 with the top's limit at 1.0 ns
     - top
     - detailed route
     - mission +0.293 at global route, +0.238 extracted
     -
     - +0.061 (fast, global route)
     - 0
     - 0 router violations
     - correlation passes, 0 beyond 0.601 ns (``timing_checks.rst``)
   * - make handoff from a clean checkout, then repairs (``make_signoff.rst``)
     - 4c89d0a, then eddf670, 1b48e8b, 1356ce3
     - both
     - GDS, views, hand-off
     - lane +0.076 (slow, flow), top mission +0.246 (flow)
     - 0
     - lane +0.037, top +0.058 (fast, flow)
     - 0
     - 0 router violations, no antenna break left
     - correlation passes at the lane; at the top it passed on 4c89d0a and misses by one endpoint on 1b48e8b (``timing_checks.rst``)
   * - Sign-off, steps of make signoff
     - 11c83db
     - both
     - whole sign-off runs, release bars, own checks
     - lane +0.276, top +0.406 (sign-off)
     - 0
     - lane +0.061, top +0.079 (sign-off)
     - 0
     - DRC and LVS clean at both levels
     - SIGNOFF PASS at both levels, also under the release bars; every own check passes but the top's correlation (``make_signoff.rst``)
   * - Top on its own layer values (trial from the floorplan of 11c83db's build)
     - a36abb6 before commit
     - top
     - detailed route and extraction
     - mission +0.282 at global route (check), +0.191 extracted
     - 0
     - not read
     - 0
     - 0 router violations
     - correlation passes (mean -0.012 ns, 0 beyond); every stage meets its margin (``rc_fit.rst``)
   * - make signoff from a clean checkout
     - a36abb6
     - both
     - GDS, hand-off, whole sign-off runs, own checks
     - lane +0.276, top +0.340 (sign-off)
     - 0
     - lane +0.061, top +0.085 (sign-off)
     - 0
     - DRC and LVS clean at both levels
     - lane SIGNOFF PASS; top failed only its record check (figures of the earlier top); every own check passes (``make_signoff.rst``)
   * - make signoff from a clean checkout
     - 513a607
     - both
     - GDS, hand-off, whole sign-off runs, release bars, own checks
     - lane +0.276, top +0.340 (sign-off); top mission +0.190 (flow)
     - 0
     - lane +0.061, top +0.085 (sign-off)
     - 0
     - DRC and LVS clean at both levels
     - SIGNOFF PASS at both levels (``make_signoff.rst``)
   * - make signoff from a clean checkout
     - 73305f3
     - both
     - GDS, hand-off, whole sign-off runs, release bars, own checks
     - lane +0.260, top +0.158 (sign-off)
     - 0
     - lane +0.063, top +0.088 (sign-off)
     - 0
     - DRC and LVS clean at both levels
     - SIGNOFF PASS at both levels, release 1.1 (``make_signoff.rst``)
   * - make signoff from a clean checkout
     - bf4e40b
     - both
     - GDS, hand-off, whole sign-off runs, own checks
     - lane +0.260, top +0.465 (sign-off)
     - 0
     - lane +0.063, top +0.084 (sign-off)
     - 0
     - DRC and LVS clean at both levels
     - lane SIGNOFF PASS; top failed only its record check (figures moved by the RTL mend); the top's placement misses its frozen stage margin (``make_signoff.rst``)
   * - make signoff from a clean checkout
     - dff9e04
     - both
     - GDS, hand-off, whole sign-off runs, own checks
     - lane +0.260, top +0.465 (sign-off)
     - 0
     - lane +0.063, top +0.084 (sign-off)
     - 0
     - DRC and LVS clean at both levels
     - SIGNOFF PASS at both levels; the top's placement misses its frozen stage margin (``make_signoff.rst``)
   * - make signoff from a clean checkout
     - 27cbe11
     - both
     - GDS, hand-off, whole sign-off runs, own checks, layout checks
     - lane +0.092, top +0.123 (sign-off); flat mission -0.039
     - 0
     - lane +0.046, top +0.069 (sign-off)
     - 0
     - DRC and LVS clean at both levels; strict antenna and TopMetal2 checks clean
     - SIGNOFF PASS at both levels with ``--record`` on the build; flat timing and the top's placement miss their own checks (``make_signoff.rst``, ``layout_checks.rst``)
   * - make signoff from a fresh clone
     - 8621703
     - both
     - GDS, hand-off, whole sign-off runs, own checks, layout checks
     - lane +0.218, top +0.285 (sign-off); flat mission +0.069
     - 0
     - lane +0.046, top +0.058 (sign-off)
     - 0
     - DRC and LVS clean at both levels; strict antenna and TopMetal2 checks clean
     - lane SIGNOFF PASS; top failed only its record (figures moved); every own check passes; SIGNOFF PASS at both levels with ``--record`` on the build (``make_signoff.rst``)
