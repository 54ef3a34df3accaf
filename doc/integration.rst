Integration notes
=================

The block is one hard macro of the baseband chip. It is delivered as the
database and GDS of each level with its LEF, Liberty (slow, typical and
fast), the netlist, the SPEF (nominal, and the slow and fast copies at the
RC spread) and the SDC of each mode. ``make handoff`` collects them with a
manifest of the stage, corner and commit of every file. The four lanes
inside the top are hardened partitions and are not seen at the chip level.

The figures below come from the clean ``make signoff`` of commit
``dff9e04`` (``runs/make_signoff.rst``, "Sign-off of dff9e04"), whose
sign-off runs and own checks read the same build as the hand-off that it
wrote.

Pins
----

The block is 3,888.48 um by 2,502.36 um. Its pins lie on three edges, and
the south edge has none:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - West
     - ``s_axis_tdata[47:0]``, ``s_axis_tuser[7:0]``, ``s_axis_tvalid``,
       ``s_axis_tlast``, ``s_axis_tready``
     - Metal3
   * - East
     - ``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tready``
     - Metal3
   * - North
     - APB address, data and handshake, ``scan_in[19:0]``,
       ``scan_out[19:0]``
     - Metal2, except ``apb_pwdata[9:8]`` and ``apb_pwrite`` on Metal4
   * - North
     - ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``scan_en``,
       ``scan_mode``
     - Metal4

APB, clocks, resets and scan controls enter over the channel between lanes
0 and 1. The scan pins sit near the north corners. Each lane's chains enter
and leave at the corner on its own side (lanes 0 and 2 west, lanes 1 and 3
east), and the top's chains enter west and leave east.

Supplies and keep-outs
----------------------

``VDD`` and ``VSS`` are pins on TopMetal2 only. Each is a set of horizontal
stripes, 8 um wide at a 60 um pitch with the two nets 30 um apart, that
cross the whole width, plus one 6 um side of the ring at the north and
south. The chip's grid must join them on TopMetal2 at the west and east
edges. Below TopMetal2 the block has no supply pin, and the lanes' TopMetal1
straps are inside.

The LEF blocks every layer from Metal1 to TopMetal2 over the whole outline
except a strip of 13.24 um along the south edge. The chip should route
nothing over the block, that strip included, and should place no cell
inside its outline.

Static IR drop
--------------

The limit is 3% of 1.2 V per rail, 36 mV. The drops of the levels add, so
the block's own drop is the top's grid to the lane pins plus the lane's
grid, each from the sign-off IR check at the workload's power, in the clean
``make signoff`` of commit ``dff9e04``:

.. list-table::
   :header-rows: 1

   * - Rail
     - Top, worst
     - Lane, worst
     - Block
     - Left for the chip
   * - ``VDD``
     - 0.438 mV
     - 0.345 mV
     - 0.783 mV
     - 35.22 mV (2.93%)
   * - ``VSS``
     - 0.567 mV
     - 0.347 mV
     - 0.914 mV
     - 35.09 mV (2.92%)

Each level is held to 1.5% by its own sign-off limits.

Clocks
------

``clk`` must be half the digitizer's sample clock, 133.12 MHz, and ``pclk``
the 50 MHz APB clock. The two are asynchronous and no timing between them is
needed at the chip level. In scan shift both run at 25 MHz. ``clk`` enters
on the north edge and is distributed inside the block as an H from the spine
centre, so the chip's tree should treat the block's clock pin as one sink
with the insertion delay that its Liberty gives.

Clock insertion at the port registers
-------------------------------------

The chip sees the block's clock pins as sinks, but the port budgets count
from the registers behind the ports. ``make check-port-clocks`` links the
top's and the lane's netlists flat with each lane copy's SPEF at the corner's
RC spread and measures, in mission mode, the clock arrival at every register
whose ``D`` is fed from an input port or whose output reaches an output
port. Insertion is the arrival at the register less the arrival at the
clock pin, with the 5% derate (late for setup, early for hold), and skew is
the spread of the late insertion over those registers. On the build of
commit ``dff9e04`` (clean ``make signoff``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers (top, lanes)
     - Insertion, late
     - Insertion, early
     - Skew
   * - ``clk``
     - slow
     - 337 (321, 16)
     - 3.925 to 4.724 ns
     - 3.491 to 4.226 ns
     - 0.799 ns
   * - ``clk``
     - fast
     - 337 (321, 16)
     - 1.523 to 1.913 ns
     - 1.343 to 1.701 ns
     - 0.389 ns
   * - ``pclk``
     - slow
     - 79 (79, 0)
     - 1.808 to 1.895 ns
     - 1.621 to 1.701 ns
     - 0.087 ns
   * - ``pclk``
     - fast
     - 79 (79, 0)
     - 0.656 to 0.686 ns
     - 0.584 to 0.612 ns
     - 0.030 ns

The 16 lane registers are the last flops of the lanes' scan chains, which
drive ``scan_out`` directly. The sign-off command's own figures count the
top's registers alone.

Port budgets
------------

Each budget is the external part of the period, with a minimum of zero on
every port. The constraints set it with ``-reference_pin`` on the register
whose clock arrival is nearest the mean (``at_mean_arrival``), so the budget
counts from the clock as the block's registers see it. The delivered SDC
sources that procedure from the sign-off command's ``sdc.tcl``, which a
chip-level tool must also read, or else take each clock's mean arrival as
its latency.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mission mode
     - Scan shift
   * - ``s_axis`` inputs, ``s_axis_tready``
     - ``clk``
     - 3.0 ns of 7.51 ns
     - 3.0 ns of 40 ns
   * - ``m_axis`` outputs, ``m_axis_tready``
     - ``clk``
     - 3.4 ns of 7.51 ns
     - 3.4 ns of 40 ns
   * - APB
     - ``pclk``
     - 10.0 ns of 20 ns
     - 10.0 ns of 40 ns
   * - ``scan_in``, ``scan_out`` of chains on ``clk``, ``scan_en``,
       ``scan_mode``
     - ``clk``
     - 3.0 ns of 7.51 ns
     - 10.0 ns of 40 ns (controls held by case analysis)
   * - ``scan_in[3]``, ``scan_out[3]``
     - ``pclk``
     - 10.0 ns of 20 ns
     - 10.0 ns of 40 ns
   * - ``rst_n``, ``presetn``
     - none
     - route bound of 7.51 ns, no hold check
     - route bound of 40 ns, no hold check

Resets
------

Each reset is active low, may be asserted asynchronously, and must be held
for at least 160 ns with both clocks running (specification, section
"Clocks and resets"). Either reset may be applied
alone. ``rst_n`` cuts off a report in flight, so it should be applied
together with the frame tracker's reset, or after ``STATUS.IDLE`` has risen
with ``CTRL.ENABLE`` cleared. The first report after ``rst_n`` carries
sequence count 0, which a tracker can use to detect a restart.

Set-up sequence
---------------

1. Release both resets. ``ENABLE`` is 0 and the block is idle.
2. Write the 256 table words (twiddles, base chirp, kernel) through
   ``TABLE``. The same words go to all four lanes.
3. Write ``THRESHOLD`` and the 32 ``CONTEXT`` entries.
4. Set ``ENABLE``. Bursts are then taken.

To change the table, clear ``ENABLE``, wait for ``IDLE`` and write it.
Accesses made while the block is busy are refused with ``apb_pslverr`` and
counted in ``REFUSED``.

Streams
-------

The sample stream is on the west edge and the report stream on the east
edge. Both budgets count from the block's clock pin as seen at its registers
(3.0 ns on ``s_axis``, 3.4 ns on ``m_axis``). A report leaves exactly 5,000
cycles after its burst's last sample unless the receiver holds
``m_axis_tready`` low. A receiver that stalls delays later reports too, and
after a long stall the lanes stop taking bursts.

Scan
----

``scan_mode`` high bypasses the reset synchronisers and opens the clock
gates. ``scan_en`` selects shift. The block has 20 chains: ``scan_in[3:0]``
are the top's (three on ``clk`` and one on ``pclk``), and
``scan_in[4*l+7:4*l+4]`` are lane ``l``'s.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Length (flops)
   * - Top 0 to 2
     - ``scan_in[2:0]``, ``scan_out[2:0]``
     - ``clk``
     - 641
   * - Top 3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``pclk``
     - 87
   * - Lane ``l``, 0
     - ``scan_in[4*l+4]``, ``scan_out[4*l+4]``
     - ``clk``
     - 1,014
   * - Lane ``l``, 1 to 3
     - ``scan_in[4*l+7:4*l+5]``, ``scan_out[4*l+7:4*l+5]``
     - ``clk``
     - 1,015

The lengths are those traced by ``make check-scan-shift`` (record "Scan
shift and reset simulation"). Shift runs at 25 MHz on both clocks with
``scan_mode`` and ``scan_en`` high and both resets inactive, and each
clock's chains are shifted with the other clock held low. A load of the
longest chain takes 1,015 cycles, 40.6 us. The lengths are those of the
build of commit ``dff9e04``.

Power
-----

The sign-off power figure is 189.69 mW for the block, of which 179.85 mW is
the four lanes (44.96 mW each; 303.1 mW and 72.12 mW at release 1.0). It is
computed at the typical corner with the typical extraction, and every pin's
activity comes from the testbench's sustained workload run (``+test=workload``, seed 1, ``clk`` at
7.51 ns), simulated by the sign-off command on the design's netlist. No pin
is left at a default activity. The figure is therefore the power of
continuous bursts at the stated throughput, not of an idle block.
