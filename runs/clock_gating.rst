Clock gating in the lane
========================

Release 1.0 signed the lane off at 72.12 mW at the typical corner (workload
of the top bench, ``dut.u_lane0``). Its 4,059 registers take 24.46 mW of
that, 23.05 mW of it internal, and none of them was gated: every register
with a load condition recirculated through its own multiplexer on the
free-running clock. Release 1.1 puts kit clock gates (``sg13g2_slgcp_1``
behind ``demod_clock_gate``) in front of the register groups that load
rarely, with ``test_enable = scan_mode | scan_en`` so that scan shift and the
scan test mode clock every register. A gated register loads on every edge of
its gated clock and has lost its hold multiplexer, so a fault on an enable
reaches the outputs.

Activity in the workload
------------------------

``make gating-activity`` builds the held top bench with a monitor bound into
``demod_lane`` (``tb/gating/gating_activity.sv``, group list in
``tb/gating/groups.py``) and runs ``+test=workload`` on the release 1.0 RTL.
For each group it counts the clock cycles out of reset in which the load
condition is true and those in which the value changed. Lane 0 saw 68,338
cycles. Groups marked "every cycle" had no hold in release 1.0. For them the
table gives the condition under which the value is read, which is the enable
that gating gives them.

The saving is the registers' clock-pin energy in the idle cycles. The cost is
the gate's own clock pin in every cycle, its output arc in the enabled
cycles, and its enable pin with two ``sg13g2_and4_1`` of enable logic at every
enable transition (taken at the most that the load fraction allows). Both come
from the kit's typical Liberty (``sg13g2_stdcell_typ_1p20V_25C``) at a clock
slew of 0.15 ns and 133.12 MHz, as read by ``tb/gating/activity_table.py``:

.. list-table::
   :header-rows: 1

   * - Cell and pin
     - Energy
   * - ``sg13g2_sdfrbpq_1`` CLK, mission mode, D equal to Q
     - 0.02118 pJ a cycle (2.82 uW)
   * - ``sg13g2_slgcp_1`` CLK
     - 0.01461 pJ a cycle (1.94 uW)
   * - ``sg13g2_slgcp_1`` GATE
     - 0.02305 pJ a transition
   * - ``sg13g2_and4_1`` output
     - 0.00687 pJ a transition

Rows with several gates (one for each entry or each butterfly side) give the
range over the entries and the sum of saving and cost.

.. list-table:: Activity and decision
   :header-rows: 1

   * - Group
     - Gates
     - Registers
     - Load (%)
     - Change (%)
     - Saving (uW)
     - Cost (uW)
     - Decision
   * - ingest ``carrier``
     - 1
     - 16
     - 0.01
     - 0.01
     - 45
     - 1.9
     - kept, enable is ``smp_start``
   * - ingest ``accumulator``
     - 1
     - 16
     - 3.76
     - 3.39
     - 43
     - 2.4
     - kept, enable holds ``smp_start`` and ``smp_valid``
   * - ingest ``chirp_current``
     - 1
     - 32
     - 0.95
     - 0.95
     - 89
     - 2.1
     - kept, enable holds ``smp_valid``
   * - ingest ``chirp_next``
     - 1
     - 32
     - 0.95
     - 0.94
     - 89
     - 2.1
     - gated
   * - ingest ``raw`` with slot and index
     - 1
     - 58
     - 3.75
     - 3.75
     - 157
     - 2.4
     - gated on ``ready``
   * - ingest ``scaled`` with slot and index (every cycle)
     - 1
     - 42
     - 3.75
     - 3.75
     - 114
     - 2.4
     - gated on ``raw_valid``
   * - fit ``gathered``
     - 5
     - 160
     - 0.12
     - 0.12
     - 450
     - 10.0
     - gated
   * - fit kernel
     - 11
     - 336
     - 0.12
     - 0.00
     - 946
     - 22.0
     - gated
   * - fit accumulators
     - 2
     - 286
     - 1.40 to 1.76
     - 1.40 to 1.76
     - 794
     - 4.2
     - gated
   * - fit resolved sums
     - 2
     - 82
     - 0.47 to 0.59
     - 0.47 to 0.59
     - 230
     - 4.0
     - gated
   * - fit ``correlation``
     - 4
     - 128
     - 0.23 to 0.35
     - 0.23 to 0.35
     - 360
     - 8.0
     - gated
   * - fit ``scaled``
     - 2
     - 64
     - 0.47 to 0.59
     - 0.44 to 0.55
     - 180
     - 4.0
     - gated
   * - fit pair (every cycle)
     - 1
     - 71
     - 0.59
     - 76.29
     - 199
     - 2.0
     - gated
   * - fit best
     - 1
     - 71
     - 0.33
     - 0.33
     - 200
     - 2.0
     - gated
   * - scan pairs (every cycle)
     - 1
     - 84
     - 29.97
     - 76.88
     - 166
     - 5.4
     - gated
   * - scan ``winner`` (every cycle)
     - 1
     - 42
     - 29.97
     - 76.77
     - 83
     - 5.5
     - gated
   * - scan ``best``
     - 1
     - 42
     - 1.09
     - 1.09
     - 117
     - 2.1
     - gated
   * - report ``applied_offset``, ``applied_phase``
     - 1
     - 32
     - 0.01
     - 0.01
     - 90
     - 1.9
     - kept, enable is ``smp_start``
   * - report ``next_offset``, ``next_phase``
     - 1
     - 32
     - 0.01
     - 0.01
     - 90
     - 1.9
     - gated
   * - report ``head``
     - 1
     - 45
     - 0.13
     - 0.12
     - 127
     - 2.0
     - kept, enable holds ``rpt_ready``
   * - report ``entry`` list
     - 1
     - 360
     - 0.23
     - 0.22
     - 1,013
     - 2.0
     - gated
   * - report ``threshold_held`` (every cycle)
     - 1
     - 32
     - 100
     - 0.00
     - 0
     - 3.9
     - kept, loaded every cycle by the interface
   * - sequencer ``sub_index``, ``sub_bin``
     - 1
     - 15
     - 3.75
     - 3.75
     - 41
     - 2.4
     - gated
   * - sequencer ``shape_bin``, ``shape_index`` (every cycle)
     - 1
     - 15
     - 3.63
     - 3.75
     - 41
     - 2.4
     - kept, not yet gated
   * - lane ``table_read_data``
     - 1
     - 32
     - 0.01
     - 0.01
     - 90
     - 1.9
     - gated
   * - lane bank write address and data (every cycle)
     - 4
     - 160
     - 34.61 to 34.63
     - 61.80 to 61.83
     - 295
     - 24.0
     - gated
   * - bank read captures (every cycle)
     - 4
     - 128
     - 60.95 to 61.03
     - 60.90 to 61.01
     - 141
     - 28.0
     - kept, read path at the macro pins
   * - butterfly operands, products, final add and rounding (every cycle)
     - 8
     - 920
     - 73.69 to 74.28
     - 76.24 to 77.43
     - 675
     - 47.2
     - kept, see below
   * - operands step twiddle loop (every cycle)
     - 2
     - 192
     - 100
     - 73.95 to 74.42
     - 0
     - 7.6
     - kept, loaded and read every cycle

The gated groups hold 2,097 registers behind 42 gates. Their saving less
their cost is 5.51 mW a lane, estimated from clock-pin energy alone. The clock
net and the buffers below each gate stop as well, which this figure leaves
out, and the data pins of registers that lost their hold multiplexer now
follow their inputs while the clock is stopped, which it also leaves out. The
lane's figure after gating comes only from the next sign-off of a rebuilt
lane.

Every group that stays ungated saves more than it costs, and each is kept for
a reason other than power:

- An enable that holds an input port (``smp_start``, ``smp_valid``,
  ``rpt_ready``) arrives late. Those inputs already spend 60% of the period
  outside the lane, and the gate would take away the clock insertion below
  it as well. Together these groups would save 394 uW.
- ``threshold_held`` loads every cycle, as the interface specifies.
- The bank read captures sit beside the macro pins, on a path that has 5.3 ns
  of clock to ``DOUT`` at the slow corner, and the flow drives their clocks
  against the banks' own. A gate there changes that clock.
- The butterflies run in 74% of the cycles and would save about 0.63 mW a
  lane. Their first stage's enable would be the tag from the operand
  selection, which is not a register. Gating also changes the butterfly's
  outputs in cycles that carry no tag, which ``make check-butterfly-equiv``
  compares with its reference copy, so that check would have to change too.
- The shape registers (15) would need one more gate on ``sub_run`` and were
  left for a later change.

Gates and their enables
-----------------------

Every enable is decoded from registers of the lane, so no enable path starts
at an input port. Gates in generate loops carry the loop's block name in
their path (``u_fit.g_kernel[3].u_kernel_clock_gate``).

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable and its source
   * - ``u_ingest.u_chirp_next_clock_gate``
     - ``chirp_next``
     - ``table_kind`` of the next chirp word, a decode of the sequencer's
       ``access_token[3]``
   * - ``u_ingest.u_raw_clock_gate``
     - ``raw``, ``raw_slot``, ``raw_index``
     - ``ready``, a register. The raw sample now also loads when ``ready`` is
       offered without ``smp_valid``. ``raw_valid`` stays low and nothing
       reads the value.
   * - ``u_ingest.u_scaled_clock_gate``
     - ``scaled``, ``scaled_slot``, ``scaled_index``
     - ``raw_valid``, a register
   * - ``u_fit.g_gathered[i].u_gathered_clock_gate`` (5)
     - ``gathered[i]``
     - a gather tag for entry ``i`` in ``r3_tag`` of either butterfly
   * - ``u_fit.g_kernel[w].u_kernel_clock_gate`` (11)
     - ``kernel_even[w]``, ``kernel_odd[w]``
     - ``kernel_load`` (decode of ``access_token[3]``) and ``kernel_word``
       (``access_extra[3]``)
   * - ``u_fit.g_side[s].u_sum_clock_gate`` (2)
     - accumulator pair and ``sum_group``
     - a fit sum tag in ``r2_tag`` of butterfly ``s``
   * - ``u_fit.g_side[s].u_resolved_clock_gate`` (2)
     - resolved sum, carries and group
     - ``sum_final``, a register
   * - ``u_fit.g_side[s].g_correlation[p].u_correlation_clock_gate`` (4)
     - ``correlation[2s+p]``
     - ``resolved_final`` and bit 0 of ``resolved_group``, registers
   * - ``u_fit.g_side[s].u_scaled_clock_gate`` (2)
     - ``scaled[s]``
     - a fit gain tag in ``r3_tag`` of butterfly ``s``
   * - ``u_fit.u_pair_clock_gate``
     - ``pair_match``, ``pair_candidate``, ``pair_amplitude``
     - a match tag in ``r2_tag`` of butterfly 0
   * - ``u_fit.u_best_clock_gate``
     - ``best_match``, ``best_candidate``, ``best_amplitude``
     - ``pair_valid``, ``pair_first`` and the 35-bit compare of two
       registers, ``pair_match`` and ``best_match``
   * - ``u_scan.u_pairs_clock_gate``
     - ``low_pair``, ``high_pair``
     - a scan tag in ``r2_tag`` of butterfly 0
   * - ``u_scan.u_winner_clock_gate``
     - ``winner``
     - ``valid1``, a register
   * - ``u_scan.u_best_clock_gate``
     - ``best``
     - ``valid2``, ``first2`` and the 42-bit compare of ``winner`` with
       ``best``, all registers
   * - ``u_report.u_next_clock_gate``
     - ``next_offset``, ``next_phase``
     - ``fit_done`` of pass 0, a decode of the sequencer's ``phase``,
       ``step`` and ``pass_count``
   * - ``u_report.u_entry_clock_gate``
     - the eight ``entry`` words
     - ``fit_done`` (as above) or ``advance``, a register
   * - ``u_sequencer.u_subtraction_clock_gate``
     - ``sub_index``, ``sub_bin``
     - ``sub_run`` or the first subtraction step, decodes of ``phase`` and
       ``step``
   * - ``u_table_read_clock_gate``
     - ``table_read_data``
     - ``port_read[3]`` of the sequencer, a register
   * - ``g_write[w].u_bank_write_clock_gate`` (4)
     - ``write_address[w]``, ``write_data[w]``
     - transform, ingest or subtraction tags in ``r3_tag`` of the
       butterflies, with the parity of the tag's address. The write strobe
       follows a cycle later, and the macro ignores address and data
       without it.

The two compares are the longest enables. They already decided the hold
multiplexer's select in release 1.0, and they now have to arrive a clock
insertion below the gate earlier. The 0.80 ns that the top's context gates
lost in the same way is the figure to expect. The other enables are
decodes of at most a few gates behind registers (tag kinds, the step
compare, an eight-bit parity for the bank writes). None was moved a cycle
ahead into a register of its own, which would add a register for each gate,
and the timing of every enable stays unchecked until the lane is rebuilt.

Synthesis
---------

The first ``make lane-synth`` of the gated RTL stopped in the final check
with 17 problems, one for each register array whose elements load on
different gated clocks::

    Warning: Cell demod_lane.u_fit.gathered is an unmapped internal cell of type $mem_v2.
    ERROR: Found 17 problems in 'check -assert'.

Yosys reads such an array as a memory with one write port a clock, and its
memory mapping takes no memory with several write clocks. Every such array
(the fit's bins, kernel, accumulators, resolved sums, correlations and
scaled amplitudes, and the lane's bank write address and data) became a net
array over one register in each generate block, with no change of function.
The lane then synthesises as below (``flow/scripts/cell_count.py``):

.. list-table::
   :header-rows: 1

   * - Lane
     - Cells
     - Flops
     - Clock gates
     - Buffers
     - Cell area (um2)
   * - Release 1.0 (synthesis count record)
     - 33,659
     - 4,059
     - 0
     - 1,659
     - 467,439
   * - Gated
     - 29,907
     - 4,059
     - 42
     - 1,314
     - 437,470

Outputs unchanged
-----------------

``make check-gating-equiv`` runs ``tb/gating/lockstep.py``. It writes release
1.0's lane files (``git show 513a607:rtl/lane/...``) into the build folder
with every module renamed, and binds that lane into each instance of the
gated ``demod_lane`` on the same input nets. Every output bit of both lanes
is compared on every falling clock edge. Scan mode opens the gates and
parts the two lanes by design, so comparison stops from the first cycle with
``scan_mode`` or ``scan_en`` high until the next reset ends. Verilator runs
the held benches unchanged, with the kit's SRAM models and the models of
the two kit cells in ``tb/gating/kit_cells.sv``:

- all 12 runs of the top bench, each lane of the four compared,
- both runs of the lane bench (``busy_port`` and ``abort``),
- two random runs of 3,000,000 cycles (``tb/gating/gating_random_tb.sv``):
  bursts of random samples, tones, silence and full scale with gaps in
  ``smp_valid``, back-pressure on ``rpt_ready``, table reads and writes while
  idle and while busy, ``cfg_threshold`` changes, aborts and resets in
  mid-burst.

.. list-table:: Lock-step runs
   :header-rows: 1

   * - Run
     - Cycles compared (each lane)
     - Mismatching cycles
   * - top ``workload``
     - 68,361
     - 0
   * - top, the 10 runs other than ``workload`` and ``reset_core``
     - 27,514 to 102,731
     - 0
   * - top ``reset_core`` (467 cycles in scan mode excused)
     - 76,932
     - 0
   * - lane ``busy_port``, ``abort``
     - 11,923 and 56,043
     - 0
   * - random, seeds 1 and 2
     - 2,999,999 each
     - 0

The check is seen to fail on a bad copy (``tests/cases/gating_bad``) whose
gathered bins miss the loads from butterfly 1 in their enable. The lane bench
and the random run both part from release 1.0 (first lines of
``lockstep_bad.log``)::

    lane +test=busy_port: FAIL
      demod_lane_tb.dut: 5775 cycles compared, 0 excused (scan mode until reset), 2493 mismatching
      LOCKSTEP MISMATCH demod_lane_tb.dut.u_gating_lockstep.unnamedblk1 cycle 3283 rpt_offset[4] gated 0 release 1.0 1
      the bench did not finish ('^BENCH PASS$' missing)
    random seed 1: FAIL
      gating_random_tb.dut: 199999 cycles compared, 0 excused (scan mode until reset), 194267 mismatching

Sign-off and other checks
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run signoff/demod_lane.toml --only lock,design,bench,coverage,mutants``
     - PASS. Mutants 29 of 30 caught (one more proved equivalent, one set aside by rule) and 19 of 20 in control logic, coverage 99.9% of lines and 99.7% of branches, 15 bench runs
   * - ``signoff run signoff/demod.toml --only lock,design,bench,coverage,mutants``
     - PASS. Mutants 30 of 30 and 20 of 20, coverage 99.9% of lines and 99.8% of branches, 16 bench runs
   * - ``make check-butterfly-equiv``
     - PASS, 3,972 signals proven, every bad copy fails
   * - ``make check-xprop``
     - PASS, 3,105 samples, no X or Z
   * - ``python3 tests/test_model.py``
     - PASS, 37 tests

Both levels report a symbol interval of 1,397 cycles and a report latency of
5,000 cycles, as in release 1.0. The lane's draw left two survivors, within
the bars, and neither was given a new test here. The sign-off proved a third
(``demod_sequencer.v:201``, a tag bit stuck at 0 that only a kind no
operation has would see) equivalent, and set aside a fourth (bit 2 of the
table address inverted at the macro on every access).

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Cause
   * - 10
     - ``demod_clock_gate.v:9``, test pin of the gate of ``kernel[1]`` stuck
       at 0
     - Shows only with ``scan_mode`` or ``scan_en`` high, which the lane's
       scan ports hold low in function. In the scan test mode the lane's
       results are not defined, so no RTL bench can expect a value. The scan
       shift check on the stitched netlist opens every gate and would find
       it. That check was not run here.
   * - 105 (control)
     - ``demod_sequencer.v:268``, the flush no longer clears ``token0``
     - Survivor 107 of the release run, equivalent at the lane's ports (see
       the record of mutant survivors).

Not run here: the lane's back end from the floorplan on, so the lane's
power, the timing of the gate enables, the placement of the gates and the
scan shift through the gated registers (``make check-scan-shift`` on a
stitched netlist) are still open. The
activity and the estimate come from lane 0 in the RTL workload, with the
energies at one clock slew.
