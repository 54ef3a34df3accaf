Design review
=============

The plan was reviewed twice before design work by readers who had only the
requirements and the plan. They worked concrete cases through it and
reported the faults that they could show. Findings R1 to R10 come from the
first round, S1 to S4 from the second. L1 and L2 were found later by runs of the
back end. Their fixes change the plan's floorplans. They had one review
round afterwards, by a reader given the requirements, the specification, the
floorplan, grid and clock-tree scripts and the run records, whose findings
are F1 to F5. The fit's two-cycle resolution of the correlation (an RTL
change after freeze, for F1) had one review round against the requirements
and the specification alone. It showed no failing case: the rounding half
taken as the first step's carry gives the specification's result at every
extreme and at 200,000 random cases, and the cycle budget still adds up. The
specification gives no cycle-by-cycle schedule of the fit, so the claim that
the correlation lands in a spare cycle was not checked by that round. The
lane's ``correlation_landed`` assertion and the bit-exact bench cover it.

The butterfly's rounding from registers (``3249cd9``, an RTL change after
freeze for flat timing) had one review round by a reader given the
requirements, the specification and the change. It found no failing case in
the butterfly: the old and new modules side by side in Icarus, with post
codes 0 to 3, addend and product extremes, products within two of every
saturation and rounding boundary, random clears and resets, agreed in every
output over 66,000 cycles, and the new module matched the specification's
rounding in 44,881 checked results. It found two faults in
``make check-butterfly-equiv``, G1 and G2 below.

Release 1.1 gates the lane's clocks (an RTL change after freeze, for the power
that the release 1.0 sign-off reports). The gating plan had one review round
by a reader given the requirements, the specification and the gated RTL, with
no part in the plan and without its own checks. It showed no failing case.
The gated lane and release 1.0's lane ran side by side in Icarus on the same
inputs (tones, noise, full-scale and zero samples, gaps on ``smp_valid``,
stalls on ``rpt_ready``, table strobes while busy, aborts and resets at
random points) for about 258,000 cycles, 60 bursts and 42 reports over seven
seeds, with every output compared twice a cycle and no mismatch. That bench
failed on a copy whose bank write gate missed the subtraction's writes. A
model of the gate saw no glitch and no unknown enable captured after reset,
and every one of the 42 gates passed all 25 clock edges in a window with
``scan_en``, ``scan_mode`` or both high. The round ran no netlist, timing or
formal check, and did not compare outputs in scan test mode, where the
specification leaves them undefined. The round read the RTL of ``cbf6645``.
The later change of its gated arrays to one register a generate block
(``6820809``) came after it and is covered by ``make check-gating-equiv``
alone. A trial build of the reviewed RTL ran beside the round; the release
build started after it. Findings H1 to H5 are the review of release 1.0's
power and flow that release 1.1 answers.

The table keeps the failing case, the fix and the test or run that covers it.
A cover marked "planned" is not yet run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Feeding a complex multiplier with I and Q of one bin gives one
       magnitude a cycle. A scan of 1,024 bins then takes 512 cycles and the
       lane 7,532 cycles, over every cycle limit.
     - high
     - In the scan each of the four products takes its own operand pair and
       both sums add, so each butterfly gives two magnitudes a cycle.
     - workload run (``symbol_interval_cycles``, ``report_latency_cycles``)
   * - R2
     - With one butterfly the transform after the last sample takes 4,096
       cycles and the latency is at least 6,944, against 5,700.
     - medium
     - The specification states that only two butterflies meet it. The value
       1 stays buildable.
     - cell counts at both values in ``runs/``
   * - R3
     - With +/-7 bins subtracted, the sidelobes of a 0 dB user win later
       scans and a -20 dB user far away is at best fourth.
     - medium
     - Real kernel of 128 values to 15.875 bins, phase stepped by rotation,
       subtraction over +/-15 bins.
     - ``farnear`` case, bit-exact against the model, and the model's test
   * - R4
     - Full-scale input rotated by 45 degrees wraps, and a butterfly output
       can reach 1.207 of full scale.
     - high
     - Input scaled to 15-bit components, every rounding point saturates.
     - ``fullscale`` case and the model's saturation tests. With the
       standard table only the input clamp can fire, so the internal
       saturation logic of the RTL has no bit-exact case yet (open).
   * - R5
     - With the enable cleared mid-transform, a table write reaches the
       single port that a busy lane reads every cycle.
     - high
     - Table access only while ``IDLE``, otherwise refused with
       ``apb_pslverr`` and counted.
     - ``apb`` and ``disable`` runs
   * - R6
     - A reset of one domain leaves the toggles unequal, so the last write
       replays or a first read returns stale data.
     - high
     - Either reset clears both halves, each in its own domain, and an access
       while either side is in reset completes with ``apb_pslverr``.
     - reset runs at the minimum length across one transfer
   * - R7
     - A report's context update overwrites an APB write to the same entry
       made while the symbol was in flight.
     - medium
     - APB writes to an in-flight entry are refused and counted.
     - ``apb`` run
   * - R8
     - ``rst_n`` during a report leaves the frame tracker with an open packet
       that the next report extends.
     - medium
     - The header carries a start marker and a sequence count that restarts
       at 0. The integration notes ask for ``rst_n`` with the tracker's reset.
     - reset run with ``rst_n`` on each of the nine beats
   * - R9
     - The table macro in a 180 um strip with pins south leaves no room for
       its pins, the port registers and the clock entry.
     - medium
     - 220 um strip, table mirrored (pins north) and low in the strip, over
       the east near bank since the fix of L1.
     - lane global route at the table's pin edge, floorplan check
   * - R10
     - 127 north-edge nets down a 40 um channel with about 114 derated
       tracks.
     - medium
     - Only APB, clocks, resets, ``scan_en`` and ``scan_mode`` (87 nets) use
       the channel; the scan chains enter near the corners.
     - floorplan check (net count against tracks), top global route (planned)
   * - S1
     - ``presetn`` alone clears the request toggle. If the core sees that
       edge a cycle before it sees the reset, it takes a false write. If the
       clear were asynchronous instead, core enables would change near a
       ``clk`` edge. ``rst_n`` alone can likewise complete a lost write.
     - high
     - The far side blocks its half through a two-stage synchroniser and
       clears it synchronously, while the cleared toggle reaches it through
       three stages. Held address and data are not reset. The minimum reset
       length covers the sequence.
     - reset sweep across every phase of one transfer
   * - S2
     - The context update had no rule. With two users the offset follows
       whichever is stronger, and noise peaks move it too. The header did not
       carry the applied offset.
     - medium
     - Update from peak 0 only, fraction only with gain one half, and only
       above ``THRESHOLD``. The header carries the applied offset and phase.
     - model's context test, workload run (context read back)
   * - S3
     - Ingest needs six complex products a sample if the twiddles
       ``W**(2n)`` and ``W**(3n)`` are formed, but two cycles give four.
     - medium
     - The dechirped sample is rotated by ``W**n`` three times in
       succession, each result being the next copy, with the rounding of
       each product defined.
     - every bit-exact case, ingest cycle count in the workload run
   * - S4
     - Tails left by several subtracted peaks add between them and can
       outrank a real user inside the stated near-far range.
     - medium
     - The near-far range is derived from the bit-exact model with the
       worst phases, not from one sidelobe. It is 6 dB with eight users and
       15 dB with two users at least 6 bins apart.
     - model's eight-user and two-user tests
   * - L1
     - The two near banks (703 um each) close Metal2 to Metal4 across 1,405 um
       of the 1,650 um lane, and the table covers the 245 um centre column
       between them. No vertical track joins the control strip to the
       datapath bands, and 412 nets cross. Global route overflowed by 9,272.
     - high
     - Fixed in the floorplan. The lane core is now 1,880 x 1,066 um, sized
       for 52%, which widens the centre column to 474 um. The table sits
       over the east near bank, one halo above it, so its supply pins stay
       clear of the bank's and the column stays open from the strip to the
       bands. Global route then ends with no overflow.
     - lane global route (``runs/lane_backend.rst``)
   * - L2
     - About 800 nets cross the top's spine from west to east, and the
       lanes close Metal1 to Metal5 over their outlines, so only Metal3 and
       Metal5 in the spine carry them. A 200 um spine holds about 640
       derated tracks on those layers, and the top's global route did not
       converge.
     - high
     - Fixed in the floorplan. The spine is 74 rows (279.72 um) tall and
       the top core 3,838.56 x 2,441.88 um. Global route then ends with no
       overflow.
     - top global route (``runs/top_backend.rst``)
   * - F1
     - Flat timing of both netlists misses setup inside every lane by
       0.129 ns at the slow corner with the RC spread and the kit's Liberty,
       on the fit's correlation path, while the lane's own stages close on
       nominal wires.
     - high
     - The lane's stages now work at each corner's spread from placement
       on, the views are written at their corner's spread, and the fit's
       carry-save resolution has a register of its own (RTL change after
       freeze).
     - ``make check-flat-timing``
   * - F2
     - The pre-route wire model was fitted on a routed lane of the first
       1,650 um outline, whose nets detoured (pins 370 um apart carrying
       0.31 pF), and never on the current outlines, where Metal3 is about
       44% used. Global route then reads every one of the lane's 500 worst
       endpoints pessimistic.
     - high
     - The per-layer R and C and the via resistance are fitted again on the
       routed lane and top of the current outlines (``flow/rc_table.tcl``,
       ``runs/rc_fit.rst``).
     - ``make check-correlation``
   * - F3
     - Every stage repairs to +0.05 ns rather than to its written margin, so
       a stage can end below its margin with repair still possible.
     - high
     - ABC's delay target is the period less the synthesis margin, and each
       repair from placement to global route aims at its stage's margin
       (``flow/margins.tcl``).
     - ``make check-stage-margins``
   * - F4
     - The top's outline is 1.554:1 since the spine grew, against about
       1.6:1. At this width 1.6:1 allows a spine of 207.7 um, which cannot
       carry the 805 nets that cross it.
     - medium
     - No change to the outline. The specification's floorplan section
       states the ratio and the reason.
     - top global route (``runs/top_backend.rst``)
   * - F5
     - The last subtraction is issued at sequencer step 340 and the pass
       ends at step 349, and that gap was not traced against the write
       pipeline's depth.
     - note
     - Traced (specification, schedule). A directed case puts a peak whose
       subtracted bins are the first that the next scan reads, besides the
       lane's assertion.
     - directed bench case, lane assertion
   * - G1
     - ``make check-butterfly-equiv`` passes a copy whose output is inverted
       by a register without reset that holds its value, because the
       induction step assumes the matched signals equal for four cycles.
     - high
     - The proof has no induction step. Every matched signal must be proven
       from the matched signals of up to two cycles before, so a register
       that never reaches one stays free.
     - bad copy ``held_flop.patch`` in ``make check-butterfly-equiv``
   * - G2
     - The same check passes a copy that drives an unknown value on an
       output, since the proof models x as 0. The proof also read the RTL
       with Yosys's own parser rather than the one that synthesis uses.
     - high
     - The proof models unknown values (``-undef``) and reads the RTL with
       ``read_slang``, as synthesis does.
     - bad copy ``unknown.patch`` in ``make check-butterfly-equiv``

   * - H1
     - The lane's clock tree is chains of ``buf_16`` at fanout one or two,
       13 levels from the port to a leaf, 25.9 mW a lane at release 1.0.
     - high
     - The tree takes ``buf_2`` to ``buf_16``, gives no dummy loads, and its
       buffers are sized from their loads after it is built.
     - tree record before and after (``runs/clock_tree.rst``), sign-off
       power and ``clocks`` at both levels
   * - H2
     - The lane has no clock gate, so 4,059 registers take 23 mW a lane in
       their clock pins, loaded or not.
     - high
     - 42 clock gates over 2,097 registers, chosen from the workload's load
       fractions against each gate's cost.
     - activity and decision tables (``runs/clock_gating.rst``),
       ``make check-gating-equiv``, sign-off power before and after
   * - H3
     - Four stage margins are below zero (lane placement -0.06 ns, clock
       tree -0.09 ns, global route -0.16 ns, the top's clock tree
       -0.40 ns), so a stage can end below zero on its own estimate and
       lean on a later stage's repair.
     - medium
     - A derived margin is never below zero (``doc/flow.rst``), and the lane's
       global route ends with a sizing round that closes its own estimate.
     - ``make check-stage-margins`` in the clean ``make signoff`` of
       ``73305f3`` (release 1.1): every stage of both levels meets its
       margin, the lane's global route at +0.021 ns against 0.00 ns. The
       top's global route still prints -0.012 ns in its own last report,
       after hold buffers and antenna diodes. In the clean ``make signoff``
       of ``dff9e04``, against the same margins frozen, the top's
       placement misses at +0.608 ns against +0.67 ns (open in the README)
   * - H4
     - The stages time a view that no sign-off mode has: the scan controls
       free at the functional clock. At the top's clock tree it reports
       -2.992 ns over 290 endpoints from ``scan_mode`` and ``scan_en``,
       against -0.239 ns in mission mode.
     - medium
     - Every stage from placement on times and repairs both sign-off modes
       at both corners. Electrical repair still sees the shift enable free.
     - ``runs/stage_modes.rst`` (0 endpoints timed from the scan controls)
   * - H5
     - The top's single-size drivers on long nets of the APB read path have
       a correlation scatter that no step of the flow bounds.
     - note
     - Global route gives every single-size driver with more than 30 fF on
       its net a buffer beside it.
     - ``make check-correlation-demod`` in the clean ``make signoff`` of
       ``73305f3``: mean -0.022 ns, largest difference -0.435 ns at a lane's
       ``scan_in`` pin (-0.439 ns at 1.0), none beyond 0.601 ns
