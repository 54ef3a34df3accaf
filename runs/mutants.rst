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

Survivor 10 of release 1.1
--------------------------

The gated lane's draw left mutant 10, the test pin (``SCE``) of the clock
gate ``u_fit.g_kernel[1].u_kernel_clock_gate`` stuck at 0. The
specification (Clock gating) requires that ``scan_en`` or ``scan_mode``
opens every gate. The interface (Resets) leaves the lane's results undefined
in the scan test mode, so no bench can expect a value at the ports, and both
benches hold the scan inputs low.

The new bench ``tb/gating/test_mode_tb.sv`` (top
``demod_lane_test_mode_tb``, run ``+test=test_mode``, listed under
``[[extra_bench]]``) checks the gates themselves. It binds a probe into the
kit cell ``sg13g2_slgcp_1``, which counts the rising edges of ``GCLK`` and
the cycles in which ``GATE`` is high. A reference through ``dut`` cannot be
used, because the mutant runs simulate a flattened copy of the lane in which
only the cell instances keep their names. Each probe reports its own path,
and the bench matches the paths to its list of the 42 gates and fails on a
gate that is missing, found twice or not in the list. After a reset in
mission mode, windows of 100 clocks follow:

.. list-table::
   :header-rows: 1

   * - Window
     - ``scan_en``
     - ``scan_mode``
     - Required of every gate
   * - Mission mode, lane idle after reset
     - 0
     - 0
     - no edge where the enable stays low
   * - Scan shift
     - 1
     - 0
     - 100 of 100 edges
   * - Scan test mode
     - 0
     - 1
     - 100 of 100 edges
   * - Both
     - 1
     - 1
     - 100 of 100 edges
   * - Mission mode, after a further reset
     - 0
     - 0
     - no edge where the enable stays low

All 42 enables are low in both idle windows, so all 42 gates are judged
there. The run takes about 550 cycles.

The bench was built with Verilator against the RTL and against two scratch
copies of it. With the test pin of ``u_report.u_entry_clock_gate`` tied to
0 it fails in the three scan windows::

    BENCH FAIL test=test_mode time=1664.465 ns cycle=222: scan_en=1 scan_mode=0: gate u_report.u_entry_clock_gate passed 0 of 100 clock edges
    BENCH FAIL test=test_mode time=2475.545 ns cycle=330: scan_en=0 scan_mode=1: gate u_report.u_entry_clock_gate passed 0 of 100 clock edges
    BENCH FAIL test=test_mode time=3286.625 ns cycle=438: scan_en=1 scan_mode=1: gate u_report.u_entry_clock_gate passed 0 of 100 clock edges

With the test pin of ``u_sequencer.u_subtraction_clock_gate`` tied to 1 it
fails in both mission windows (``passed 100 clock edges with its enable
low``). The RTL passes. In the sign-off's mutant runs the bench fails on
mutant 10 in the same way::

    BENCH FAIL test=test_mode time=1664.465 ns cycle=222: scan_en=1 scan_mode=0: gate u_fit.g_kernel[1].u_kernel_clock_gate passed 0 of 100 clock edges

``signoff run signoff/demod_lane.toml --only lock,design,bench,coverage,mutants -j 4``
before and after the new bench gives:

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Mutant 10
     - ``10,all,survived``
     - ``10,all,caught,demod_lane_test_mode_tb.test=test_mode``
   * - All modules
     - 29 of 30 (96.7%)
     - 30 of 30 (100%)
   * - Control
     - 19 of 20, survivor 105
     - 19 of 20, survivor 105
   * - Coverage, lines and branches
     - 683 of 684, 329 of 330
     - 683 of 684, 329 of 330

Limits of the check:

- The sign-off's ``bench`` check runs only the design's own bench, so the
  new run is built and run only by the coverage and mutant checks. Under the
  release bars extra benches do not count, and mutant 10 stays a survivor
  there (96.7% by the design's own bench alone).
- The probe sees the kit cell's pins in RTL simulation. The scan shift
  simulation on the stitched netlist (``make check-scan-shift``) was not run
  here.
- Survivor 105 was not given a new test.

Survivor 106 of release 1.1
---------------------------

The release run left control mutant 106, the condition at
``demod_sequencer.v:430`` stuck at 1 in the logic of ``port_read`` alone. It
is the same change as survivor 108 above, under a new number. ``port_read``
then follows ``~tbl_we`` in every cycle without an ingest request, so the
read-back register loads the table macro's captured word three cycles later
in nearly every cycle. At the lane's ports ``tbl_rdata`` follows every table
word that the lane reads in a burst (1,869 changes in burst 0 of the case
``short``), keeps the last of them once the lane is idle, and a few cycles
after a reset ends it takes the macro's stale word where the lane must hold
0. A port read still lands its own word in the same cycle, and a write
leaves the macro's output alone, so between resets an idle lane shows
nothing.

The new bench ``tb/port_read_tb.sv`` (top ``demod_lane_port_read_tb``, run
``+test=port_read``, listed under ``[[extra_bench]]``) leaves the table port
quiet while the lane is busy and checks ``tbl_rdata`` on every falling edge.
It must hold the word of the last port read, or 0 from reset until the first
read, and may change only once during a read's eight-cycle wait. The run
loads the table, reads and writes at idle, runs burst 0 with its report
checked, resets burst 1 in the transform (22 cycles, 160 ns), reads in the
first cycle after a reset at idle, and runs burst 1 in full. A scratch copy
of ``demod_sequencer.v`` with the mutation fails, and the RTL passes with
zero and random start values (seeds 1 to 8)::

    BENCH FAIL test=port_read time=2328.100 ns cycle=310: tbl_rdata changed to 18120c08 with no read, last read-back 03ed7ff0 (smp_idle 0)
    BENCH FAIL test=port_read time=43502.675 ns cycle=5793: burst 0 and the idle cycles after it: tbl_rdata wrong in 5483 cycles, with 1868 further changes
    BENCH FAIL test=port_read time=56377.570 ns cycle=7507: tbl_rdata changed to 30fb7641 with no read, last read-back 00000000 (smp_idle 1)

``signoff run signoff/demod_lane.toml --only lock,design,bench,coverage,mutants -j 2``
passes. Mutant 106 is recorded as ``caught,demod_lane_tb.test=busy_port``,
because the lane bench runs first, and the new bench run by hand on the
sign-off's own mutant build with ``+signoff_mutant=106`` fails as above.
The control draw is 19 of 20 with survivor 105, the all-modules draw 30 of
30. Limits of the check:

- An extra bench does not count under the release bars, so 106 stays a
  survivor of the release run. Through the top it cannot show (see survivor
  108), and the design's bench is locked.
- The sign-off's ``bench`` check runs only the design's bench, so the new
  run is built and run only by the coverage and mutant checks.
- The hold rule for ``tbl_rdata`` and its reset value of 0 are those of the
  lane bench and the RTL. The interface (Registers) covers the table only
  through ``TABLE`` at the top.
- The gate-level runs of the new bench were not run.
