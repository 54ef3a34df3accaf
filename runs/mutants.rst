Mutant survivors of the lane
============================

The lane's sign-off draws 30 mutants over all modules and 20 more in the
control logic, and runs every bench run against each of them. Two benches
take part. The design's own bench (``tb/demod_tb.sv``) drives the top, with
the mutant in lane 0, and only this bench counts under the release bars.
The lane's bench (``tb/demod_lane_tb.sv``, listed under ``[[extra_bench]]``)
drives the lane's ports directly and counts in a normal run only.

Under the release bars the run of ``8878f9f`` left three survivors, within
the limits. One directed run was added to the design's bench, which catches
the first. The other two cannot be caught through the top.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Release run of ``8878f9f``
     - This branch
     - Covered by
   * - 1
     - ``demod_report.v:51``, ``above_threshold`` loaded in every cycle
     - survived
     - caught by the design's bench
     - ``+test=threshold``
   * - 107 (control)
     - ``demod_sequencer.v:267``, the flush no longer clears stages 2 and 3
       of ``token0``
     - survived
     - survives, equivalent at the lane's ports
     - none, equivalent
   * - 108 (control)
     - ``demod_sequencer.v:419``, ``port_read`` set in every cycle without
       an ingest request
     - survived (caught by ``busy_port`` in a normal run)
     - unchanged, out of reach from the top
     - ``+test=busy_port`` of the lane bench

Survivor 1
----------

The lane copies ``cfg_threshold`` into a register every cycle, and the
decision register takes the compare with the first peak's magnitude at the
first gather step of pass 0. The update reads the decision at the first
fit's result, 47 cycles later. The mutant loads the decision in every
cycle, so the update sees the compare of the cycle before the fit's result.
The scan's best magnitude moves only in scan cycles, and the first fit ends
before the second scan starts, so in both designs the update can only see
the first peak's magnitude. Peaks of later passes never reach it. The two
designs differ only when ``THRESHOLD`` changes between the first gather step
and the first fit's result.

The interface (Registers) states that the copy taken in the cycle in which
the first peak is found alone decides the update, and that a write has no
other effect on a burst. The new run ``+test=threshold`` checks exactly
that. Its case ``threshold`` comes from ``model/gen_cases.py``. It holds four
single users a quarter to two fifths of a bin off their context offset, so
every update moves the offset, and ``THRESHOLD`` is set to the first-peak
magnitude of burst 2. Burst 2 is therefore updated at exactly the threshold,
burst 1 stays below it, and bursts 0 and 3 are above. The bursts run one at
a time, so all run on lane 0. Each gets a ``THRESHOLD`` write that reverses
its decision (all ones for an updated burst, zero for a withheld one):

- Bursts 0 to 2: the write's APB access starts 2,337 cycles after the last
  sample and ends by 2,364, inside the first gather and fit (2,335 to 2,382).
  The context must come out as the case expects.
- Burst 3: the access ends 69 cycles after the last sample, before the first
  scan. The write then decides, and the burst must keep its offset.

A trial whose access falls outside its window fails as proving nothing, and
``THRESHOLD`` is read back after every trial. The writes break the
interface's rule that ``THRESHOLD`` is held through a burst, on purpose. The
two schedule figures (2,335 and 47 cycles) were read from a run of the RTL
with a probe in a scratch copy of the bench. The specification's cycle
budget gives them only to within a few cycles. The model's tests check the
case: the threshold is burst 2's first-peak magnitude, one burst lies below
and one above, no first peak has candidate 4, and the reversed threshold
changes every burst's update.

For the proof the condition at ``demod_report.v:51`` was replaced by ``1'b1``
in a scratch copy of the RTL, and the new run ran on both copies (seed 1).
The mutated copy fails on bursts 0 to 2, at their own check and again in the
final read of every context (6 errors), and the RTL passes::

    mutated: BENCH FAIL test=threshold time=115913.398 ns cycle=15435: CONTEXT[7] read ed220045, expected ed220051
    mutated: BENCH FAIL test=threshold time=158433.398 ns cycle=21096: CONTEXT[13] read 59c3ffea, expected 59c3fff6
    mutated: BENCH FAIL test=threshold time=200973.398 ns cycle=26761: CONTEXT[19] read 0388004a, expected 0388003e
    real:    NOTE test=threshold time=95853.398 ns cycle=12763: burst 0: THRESHOLD ffffffff written 2337 to 2361 cycles after its last sample, expected update kept
    real:    BENCH PASS

Seeds 1 to 8 move the APB clock's phase. They give the same verdicts, with
every access inside its window. The sign-off's own run of mutant 1 prints
the same lines and records ``1,all,caught,test=threshold``.

Survivor 107
------------

An abort stops the phases at once, and the flush a cycle later clears the
three token stages. Under the mutant, stages 2 and 3 of ``token0`` are not
cleared, so up to two tokens still reach butterfly 0. Only a transform token writes
the banks. The lane bench's abort run was probed on a scratch copy with the
mutation. That run starts the next burst in the flush cycle itself, the
earliest cycle in which the lane takes a start. The stray writes land 6 and
7 cycles into the flush, and the new burst's first write at 12 (abort 1,100
cycles after the last sample, in the transform)::

    PROBE cycle=6622 flush in this cycle
    PROBE cycle=6622 start in this cycle (+0 from flush)
    PROBE cycle=6628 +6 bank write enable 0011 r3 tag0 051c1c (kind 2)
    PROBE cycle=6629 +7 bank write enable 0011 r3 tag0 000000 (kind 0)
    PROBE cycle=6634 +12 bank write enable 0001 r3 tag0 000000 (kind 0)

It is therefore taken as an equivalent mutant, for these reasons:

- The intake of every burst writes every word of the four banks, and
  nothing reads a bank before the transform, which starts after the intake.
  Every stray write is overwritten before it can be read.
- A stray scan token only moves the scan's running best, which the first
  word of the next scan replaces.
- A stray gather token writes one of the five gathered bins, and every
  gather writes all five before its fit reads them.
- An ingest issue takes the butterfly ahead of a sequencer token in the
  same cycle.

No port output changes, so no test of the port behaviour can catch it. The
top adds a second reason, since its dispatcher aborts a lane only during
the intake, when the token stages hold nothing. The sign-off's proof cannot
settle it, because the banks are cut out and their write pins do change. It
stays listed as a survivor. All 12 runs of the design's bench and both runs
of the lane bench pass on the mutated copy.

Survivor 108
------------

Under the mutant, ``port_read`` follows ``~tbl_we`` in every cycle without an
ingest request, so ``tbl_rdata`` takes every table word that the lane reads
during a burst. The lane bench's ``busy_port`` run strobes the table port
while the lane is busy and checks that ``tbl_rdata`` holds its last
read-back. On a scratch copy with the mutation it fails at the first
changed word, and the RTL passes::

    mutated: BENCH FAIL test=busy_port time=2485.810 ns cycle=331: tbl_rdata changed to 18120c08 while the lane was busy, last read-back 03ed7ff0
    real:    BENCH PASS

Through the top the mutant cannot show. The register block reaches the
tables only while ``IDLE`` is high, so no lane is busy, and it samples
``tbl_rdata`` four cycles after its read strobe, when the word read has
landed in both designs. All 12 runs of the design's bench pass on the
mutated copy. Under the release bars it stays a survivor of the control
draw.

Sign-off run
------------

``signoff run signoff/demod_lane.toml --only bench,mutants -j 3`` on this
branch::

    PASS  bench        15 of 15 items passed, 115 s
    PASS  mutants      2 of 2 items passed, 261 s
            note: all: set aside by rule, without proof, and redrawn: 12. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: all: 100.0% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 107 (control): rtl/lane/demod_sequencer.v:267: flush stuck at 0 as the condition of 'end else if (flush) begin', in the logic of u_sequencer.token0

.. list-table::
   :header-rows: 1

   * - Draw
     - Normal run, ``8878f9f``
     - Normal run, this branch
     - Design's bench alone (release)
   * - All modules
     - 29 of 30
     - 30 of 30
     - 30 of 30 (100%, bar 85%)
   * - Control
     - 19 of 20
     - 19 of 20
     - 18 of 20 (90%, bar 70%)

The 12 runs of the design's bench take 10.2 s of simulation together,
within the bench's 40 s.

Test command
------------

The bench parts of ``make test`` were run by hand with 3 jobs and separate
output folders. ``python3 tests/test_model.py`` gives 37 passed, 0 failed,
and both configurations validate. The top's function checks
(``--only lock,design,bench,coverage,mutants``) and the lane's
(``--only lock,design,bench``) give::

    demod:      PASS  bench        16 of 16 items passed, 179 s
    demod:      PASS  coverage     3 of 3 items passed, 183 s
    demod:      PASS  mutants      2 of 2 items passed, 456 s
    demod_lane: PASS  bench        15 of 15 items passed, 58 s

The top's coverage is 1,005 of 1,006 lines (99.901%) and 543 of 544
branches (99.816%), and its mutants 30 of 30 and 20 of 20. The two parts
took 8 min 36 s together.

Not run
-------

- The release run (``--release``), since it is a whole sign-off. The release
  figures above are the notes of the normal run.
- The gate-level runs of the new run, since the netlists were not built
  for this branch.
- The placement, four-state, butterfly equivalence and early constraint
  runs of ``make test``, which the change does not touch.
