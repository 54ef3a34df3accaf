Integration notes
=================

The block is one hard macro of the baseband chip. It is delivered as the
top database and GDS with its LEF, Liberty (slow, typical and fast), the
netlist, SPEF and the SDC of each mode. The four lanes inside it are hardened
partitions and are not seen at the chip level.

Clocks
------

``clk`` must be half the digitizer's sample clock, 133.12 MHz, and ``pclk``
the 50 MHz APB clock. The two are asynchronous and no timing between them is
needed at the chip level. In scan shift both run at 25 MHz. ``clk`` enters
on the north edge and is distributed inside the block as an H from the spine
centre, so the chip's tree should treat the block's clock pin as one sink
with the insertion delay that its Liberty gives.

Resets
------

Each reset is active low, may be asserted asynchronously, and must be held
for at least 160 ns with both clocks running. Either reset may be applied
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
