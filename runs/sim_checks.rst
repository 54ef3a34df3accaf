Scan shift and reset simulation
===============================

Two checks by simulation back the scan and reset sections of the
specification. The scan shift check runs on the gate netlists with scan
stitched, and the four-state reset run on the top's RTL. Both run with
``make check-scan-shift``, ``make check-xprop`` and ``make check-sim-bad``.

Scan shift
----------

``flow/checks/scan_shift.py`` traces every chain from its ``scan_in`` port
through the scan flops' scan input and output, across buffers and
inverters and across the lane boundary at the top. A chain fails the trace
when it forks, stops short of ``scan_out``, ends on another chain's port,
mixes clocks or reaches a flop twice, and the check fails when a scan flop
lies on no chain. The traced length goes to the harness. With
``scan_mode`` and ``scan_en`` high and both resets inactive, each clock's
chains are shifted with the other clock held low, at 40 ns a cycle. Two
pseudo-random patterns of the longest length plus 64 bits go in back to
back, so nothing is captured between them, and a flush brings the second
one out. Each ``scan_out`` must give every bit back exactly one chain length
later, with no X or Z.

The cell models come from the kit's typical Liberty through Yosys
``read_liberty`` at build time, the clock gate from a model of its own in
the harness folder, and the SRAMs from the kit's functional Verilog. Icarus
runs by default because it is four-state, so a bit that comes out unknown
counts as a failure. Verilator (``SCAN_SIMULATOR=verilator``) is faster on
the top but two-state, and it finds a broken chain only by its wrong bits.
The Liberty models update Q by non-blocking assignment, so Icarus needs no
output delay behind the clock tree of the routed lane.

.. list-table:: Chains
   :header-rows: 1

   * - Level
     - Chains
     - Clock
     - Length (flops)
   * - Lane
     - 0, 1, 2
     - ``clk``
     - 976
   * - Lane
     - 3
     - ``clk``
     - 977
   * - Top
     - 0, 1, 2
     - ``clk``
     - 628
   * - Top
     - 3
     - ``pclk``
     - 87
   * - Top, lane ``l``
     - ``4*l+4`` to ``4*l+7``
     - ``clk``
     - 976, 976, 976, 977

The lane has 3,905 scan flops and the top 17,591 with its four lanes, and
every one lies on a chain.

.. list-table:: Runs
   :header-rows: 1

   * - Netlist
     - Simulator
     - Result
     - Compile (s)
     - Simulation (s)
   * - Placed lane, written from the lane's placed database
     - Icarus
     - pass, 4 chains
     - 8
     - 88
   * - Placed lane
     - Verilator
     - pass, 4 chains
     - 105
     - 0
   * - Placed top, flat with the placed lane
     - Icarus
     - pass, 20 chains
     - 245
     - 601
   * - Placed top, flat with the placed lane
     - Verilator
     - pass, 20 chains
     - 208
     - 1
   * - Routed lane of the scratch floorplan, as written
     - Icarus
     - fail, compile error
     - 0
     -
   * - Routed lane of the scratch floorplan, buffers renamed
     - Icarus and Verilator
     - pass, 4 chains
     - 3 and 102
     - 93 and 0
   * - Routed lane of the flow (lane final netlist), as written
     - Icarus
     - fail, compile error
     - 0
     -
   * - Routed lane of the flow, buffers renamed
     - Icarus
     - pass, 4 chains
     - 3
     - 89
   * - Placed top, flat with the routed lane of the flow, buffers renamed
     - Icarus
     - pass, 20 chains
     - 13
     - 601

Both routed lane netlists fail to compile in Icarus and Verilator. The
clock tree stage names each SRAM's clock buffer and its net alike (for
example ``u_bank0_u_ram_clock``), and Verilog keeps instances and nets in
one name space. The runs marked as renamed use a copy in the build folder
where only those five buffers take the suffix ``_buffer``. The top's final
netlist does not exist yet, so the default target fails on the missing file.

Four-state reset run
--------------------

``flow/checks/xprop.py`` compiles the RTL files of the design file with the
kit's standard cell and SRAM Verilog in Icarus and runs
``tb/xprop/xprop_tb.sv``. Both clocks run from the start, ``clk`` at
7.51 ns and ``pclk`` at 20 ns with a phase offset. Both resets go low 1 ns
in and stay low for 165.2 ns, the 22 ``clk`` cycles that the Resets section
of the interface asks for, which is longer than its 160 ns. During reset
``s_axis_tvalid``, ``apb_psel``, ``apb_penable``, ``scan_en`` and
``scan_mode`` are 0. Stream data, ``m_axis_tready``, the APB address, write
data and direction, and ``scan_in`` are X. After release ``m_axis_tready``
is random and the other free inputs stay X.

Each phase idles for 400 ``clk`` cycles and then reads every register that
has a reset value and two unmapped addresses. The phases are both resets,
then ``rst_n`` alone with a read that starts while the core is in reset,
then ``presetn`` alone.

.. list-table:: Outputs checked at each rising edge of their clock after the first release
   :header-rows: 1

   * - Port
     - Checked
   * - ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``
     - every ``clk`` cycle
   * - ``m_axis_tdata``
     - while ``m_axis_tvalid`` is high
   * - ``scan_out``
     - every ``clk`` cycle
   * - ``apb_pready``, ``apb_pslverr``
     - every ``pclk`` cycle
   * - ``apb_prdata``
     - while ``apb_pready`` is high

The run passes with 3,105 samples and no X or Z. All 37 reads complete,
the one during ``rst_n`` with ``apb_pslverr`` and the others with their
reset values, and no RTL assertion fires. Compilation and simulation take
about 1 s each. Seeds 1 to 4 give the same result.

Fail runs
---------

``make check-sim-bad SCAN_BAD_NETLIST=build/simchecks/lane_place.v`` ran
all three bad inputs in 153 s and passed, since each check failed where it
should.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Check
     - Result
   * - Lane chain 1, flop 489 of 976 with its scan enable tied low
     - scan shift, Icarus
     - fail on chain 1 alone, 764 of 2,084 bits wrong and 467 unknown, from
       the first bit out. Chains 0, 2 and 3 pass
   * - The same netlist
     - scan shift, Verilator
     - fail on chain 1 alone, 1,003 bits wrong, none unknown
   * - Lane chain 1, flop 489 with its scan input tied low
     - scan shift, Icarus
     - fail in the trace, chain 1 stops after 488 flops and 488 scan flops
       lie on no chain. Chains 0, 2 and 3 pass
   * - Sample buffer without the reset of its burst boundary
     - four-state reset run
     - fail, ``s_axis_tready`` unknown at 2,229 samples from 191.5 ns on,
       in every phase but the ``rst_n`` pulse itself

The generators are ``tests/cases/scan_bad/break_chain.py``, which picks a
flop near the middle of a chain whose data input differs from its scan
input, and ``tests/cases/xprop_bad/remove_reset.py``. Their outputs go to
the build folder.

On the signed-off lane
----------------------

``make check-scan-shift NETLIST=build/demod_lane/final.v`` on the routed
lane of commit ``4c04801``, whose clock buffers are now named apart from
their nets, compiled as written and passed::

    scan shift: icarus compile 4 s, simulation 105 s
    0      scan_in[0]>scan_out[0]    -         clk        976  1041 bits 0 bad 0 X       1043 bits 0 bad 0 X       PASS
    1      scan_in[1]>scan_out[1]    -         clk        976  1041 bits 0 bad 0 X       1043 bits 0 bad 0 X       PASS
    2      scan_in[2]>scan_out[2]    -         clk        976  1041 bits 0 bad 0 X       1043 bits 0 bad 0 X       PASS
    3      scan_in[3]>scan_out[3]    -         clk        977  1041 bits 0 bad 0 X       1042 bits 0 bad 0 X       PASS
    SCAN SHIFT PASS

On the routed top
-----------------

``make check-scan-shift NETLIST="build/demod/final.v build/demod_lane/final.v"``
on the top of commit ``e275013``, flat with the signed-off lane under its
four instances, passed on all 20 chains::

    scan shift: 17591 scan flops, 20 chains, 20 traced to their scan_out in 3.2 s
    scan shift: icarus compile 13 s, simulation 654 s
    0      scan_in[0]>scan_out[0]    -         clk        628  1041 bits 0 bad 0 X       1391 bits 0 bad 0 X       PASS
    3      scan_in[3]>scan_out[3]    -         pclk        87  151 bits 0 bad 0 X        152 bits 0 bad 0 X        PASS
    19     scan_in[19]>scan_out[19]  u_lane3   clk        977  1041 bits 0 bad 0 X       1042 bits 0 bad 0 X       PASS
    SCAN SHIFT PASS

On the closed top
-----------------

The same check on the top of commit ``63db381`` (38 more top flops with the
registered context write, scan ports at each lane's corner) passed on all 20
chains::

    scan shift: 17629 scan flops, 20 chains, 20 traced to their scan_out in 3.8 s
    scan shift: icarus compile 12 s, simulation 571 s
    0      scan_in[0]>scan_out[0]    -         clk        640  1041 bits 0 bad 0 X       1379 bits 0 bad 0 X       PASS
    3      scan_in[3]>scan_out[3]    -         pclk        87  151 bits 0 bad 0 X        152 bits 0 bad 0 X        PASS
    19     scan_in[19]>scan_out[19]  u_lane3   clk        977  1041 bits 0 bad 0 X       1042 bits 0 bad 0 X       PASS
    SCAN SHIFT PASS

``make check-xprop`` on the RTL of ``319615e`` passed: 3,105 samples, no
unknown control output, 37 reads.
