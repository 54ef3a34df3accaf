Interface
=========

The block takes sample bursts on a 48-bit AXI4-Stream, returns one nine-beat
report per burst on a 64-bit AXI4-Stream, and is set up through APB. All
stream ports are in the ``clk`` domain and APB is in the ``pclk`` domain.
Every stream and APB output comes from a flop.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 133.12 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asserted asynchronously
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, active low, asserted asynchronously
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - sample valid
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - sample accepted when high with ``tvalid``
   * - ``s_axis_tdata``
     - in
     - 48
     - clk
     - I in bits 23:0, Q in bits 47:24, two's complement
   * - ``s_axis_tuser``
     - in
     - 8
     - clk
     - channel tag, read on the first sample of a burst
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - last sample of a burst
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - report beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - report beat taken when high with ``tvalid``
   * - ``m_axis_tdata``
     - out
     - 64
     - clk
     - report beat
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - ninth beat of a report
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - access complete
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - access refused
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - scan shift enable and test mode, 0 in mission mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - clk or pclk
     - scan chains (bits 3:0 the top, ``4*l+7:4*l+4`` lane ``l``)

Sample bursts
-------------

A burst is 256 samples of one channel. The tag in ``s_axis_tuser`` is taken
from the first sample, and ``s_axis_tlast`` must be high with the 256th
sample and with no other. The dispatcher holds ``s_axis_tready`` low on the
first sample of a burst while the block is disabled and, for a good tag,
while no lane is idle or while the channel has a symbol in flight. Once the
block is enabled, a burst with a bad tag is taken and dropped at once, even
while no lane is idle.

A burst is dispatched in the cycle after its first sample is accepted, or
one cycle later if a ``CONTEXT`` access uses the context table in that cycle.
It takes the lowest-numbered idle lane and the channel's context entry as
they are in the cycle of dispatch, and its channel is in flight from then on.
The lane takes at most one sample every other cycle (256 samples in 576
cycles when the source never waits). Without back-pressure a lane takes a
new burst every 5,586 cycles, so four lanes take one burst every 1,396.5
cycles (limit 1,408).

A bad burst is consumed, dropped and counted in ``BAD_BURSTS``. It gives no
report and leaves the context unchanged. It is one of:

.. list-table::
   :header-rows: 1

   * - Case
     - Detected
     - Outcome
   * - tag 32 or more
     - first sample
     - every sample up to and including the next ``tlast`` is dropped
   * - ``tlast`` before the 256th sample
     - the sample with ``tlast``
     - the lane is stopped and freed
   * - no ``tlast`` on the 256th sample
     - the 256th sample
     - the lane is stopped and freed, samples up to and including the next
       ``tlast`` are dropped

A bad tag is detected only once the block is enabled, so a burst with a bad
tag waits like any other while the block is disabled. A bad tag never puts a
channel in flight. A short or long bad burst's channel leaves flight when the
bad length is detected. Dropped samples are taken at one a cycle.

Reports
-------

Each good burst gives one report of nine beats. The first beat leaves
exactly ``L`` = 5,000 cycles after the cycle in which the burst's last
sample was accepted, and the beats follow on consecutive cycles. ``L`` is
set by the lane's fixed schedule and does not depend on the data. The
register that splits the fit's correlation path lands its result in a cycle
the schedule left spare, and changed neither ``L`` nor the burst interval.
Only a low ``m_axis_tready`` delays a report. When two reports are due in
one cycle, or a report falls due while another is still leaving, the one
that fell due first leaves first (the lower lane on an equal due cycle), and
the others follow in that order. Reports that meet leave back to back, each
header in the cycle after the previous ninth beat is taken. A lane whose
report has not left does not take a new burst. A first sample that waits
for a lane is accepted two cycles after the ninth beat of the freed lane's
report is taken.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 63:56
     - start marker, ``0xA5``
   * - 55:48
     - sequence count, one more than the previous report's, 0 after ``rst_n``
   * - 47:45
     - 0
   * - 44:40
     - channel
   * - 39:34
     - 0
   * - 33:32
     - lane
   * - 31:16
     - carrier offset applied to this symbol
   * - 15:0
     - phase applied to this symbol

.. list-table:: Peak beat ``p`` (beats 2 to 9, ``p`` = 0 to 7)
   :header-rows: 1

   * - Bits
     - Field
   * - 63:59
     - 0
   * - 58:56
     - ``p``, the order in which the peak was found
   * - 55:53
     - 0
   * - 52:40
     - frequency in 1/8 bin of the 1,024-point spectrum
   * - 39:32
     - 0
   * - 31:16
     - amplitude Q
   * - 15:0
     - amplitude I

The peak beats' top byte is at most 7, so only a header carries ``0xA5``.
``m_axis_tlast`` is high on the ninth beat. The values follow the
specification's algorithm bit for bit.

The context entry of the channel is written with the report's updated offset
and phase in the cycle after the header beat is taken. From dispatch until
that cycle, the channel is in flight.

Registers
---------

Addresses are byte addresses on ``apb_paddr``. Every access goes to the
``clk`` domain and takes a few cycles of both clocks. Unmapped addresses
read 0 and ignore writes, with no error.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``: dispatch bursts
   * - 0x004
     - ``STATUS``
     - RO
     - 1
     - bit 0 ``IDLE``, bits 4:1 lane busy, bit 5 burst in progress, bit 6
       report pending
   * - 0x008
     - ``THRESHOLD``
     - RW
     - 0x01000000
     - context update threshold on the first peak's magnitude
   * - 0x00C
     - ``TABLE_LANE``
     - RW
     - 0
     - bits 1:0, the lane whose table is read
   * - 0x010
     - ``BAD_BURSTS``
     - RW
     - 0
     - bits 15:0, bad bursts dropped, stops at 65,535; a write clears it
   * - 0x014
     - ``REFUSED``
     - RW
     - 0
     - bits 15:0, APB accesses refused with ``apb_pslverr``, stops at 65,535;
       a write clears it
   * - 0x018
     - ``LATENCY``
     - RO
     - 5000
     - ``L``, cycles from last sample to header
   * - 0x01C
     - ``SEQUENCE``
     - RO
     - 0
     - bits 7:0, sequence count of the next header to be taken (a header on
       offer still counts as next)
   * - 0x100 + 4e
     - ``CONTEXT[e]``
     - RW
     - 0
     - ``e`` = 0 to 31: bits 15:0 carrier offset, bits 31:16 phase
   * - 0x800 + 4w
     - ``TABLE[w]``
     - RW
     -
     - ``w`` = 0 to 255: written to all four lanes' tables, read from
       ``TABLE_LANE``

Bits that a register does not name read 0 and ignore writes. A write to
``STATUS``, ``LATENCY`` or ``SEQUENCE`` is ignored, with no error.

Each lane reads ``THRESHOLD`` once a burst. Its copy of the register is
loaded every cycle, and the context update uses the copy in the cycle in
which the first peak is found (the first gather step after the first scan).
That copy holds the value that the ``THRESHOLD`` register had in the cycle
before, which alone decides the update. A write has no other effect on a
burst. Because an APB write lands in the ``clk`` domain a
variable number of cycles after the access, ``THRESHOLD`` must be held
stable from the acceptance of a burst's first sample until its report's
header leaves. Writing it only while ``IDLE`` is high meets this for every
burst.

A ``TABLE`` word is stored as written and reads back unchanged. A twiddle
half-word (words 0 to 127) may hold -32,768 (``0x8000``). Wherever the fold
negates it, the negation is taken in 16 bits and stays -32,768, so the
twiddle is not the rotation that the word suggests. The reports then follow
the specification's ``tw`` with ``neg16`` bit for bit. The standard table
holds no such half-word.

``IDLE`` is high when ``ENABLE`` is low, no burst is in progress, no lane is
busy and no report is pending. A lane is busy from the dispatch of its burst
until its report's ninth beat is taken. Report pending is set from a burst's
last sample until its report's ninth beat is taken. Burst in progress is set
while a burst streams to its lane and while a bad burst is being dropped.
Clearing ``ENABLE`` stops dispatch at the next burst boundary. A burst that
has started finishes, its lane runs and its report leaves, and ``IDLE`` then
rises.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``TABLE`` read or write while ``IDLE`` is low
     - refused with ``apb_pslverr``, no effect, read data 0, ``REFUSED`` +1
   * - ``CONTEXT[e]`` write while channel ``e`` is in flight
     - refused with ``apb_pslverr``, no effect, ``REFUSED`` +1
   * - ``CONTEXT[e]`` write in the cycle in which the report of channel ``e``
       updates the entry
     - the channel is still in flight in that cycle, so the write is refused
   * - ``CONTEXT[e]`` write while a header is on offer, or in the cycle after
       a header is taken, for another channel
     - waits while that lasts, then completes. The wait has no bound while
       the receiver holds a header on offer, and the APB access waits with
       it. Bursts are
       dispatched while it waits, and if one of channel ``e`` is dispatched,
       the write is refused as above.
   * - ``CONTEXT[e]`` read at any time
     - the entry's present value
   * - burst for a channel in flight
     - waits with ``s_axis_tready`` low; later bursts wait behind it
   * - two reports due together
     - the earlier due first, the lower lane on a tie; see Reports
   * - write to ``BAD_BURSTS`` or ``REFUSED`` in the cycle in which it counts
     - the write wins and the count is lost

Resets
------

Each reset is asserted asynchronously and must be held at least 160 ns
(eight ``pclk`` cycles and over 21 ``clk`` cycles) with both clocks running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``rst_n`` alone
     - lanes, dispatcher, context table, aligner and registers return to
       their reset values. A report in flight is cut off. ``s_axis_tready``
       and ``m_axis_tvalid`` are low during the reset. An APB access that is
       waiting, or that starts while the core side is in reset, completes
       with ``apb_pslverr``. The reset undoes its effect, except that a
       ``TABLE`` write that the core had already made stays stored. An access
       starts in reset when ``rst_n`` is low at the ``pclk`` edge that samples
       its setup phase, and one whose setup phase is sampled after ``rst_n``
       has risen is served. ``TABLE`` has no reset value, and ``rst_n`` leaves
       it as it was written. If the source goes on sending a burst that the
       reset cut, its remaining samples are read as a new burst, which waits
       while ``ENABLE`` is low and is then dropped and counted as a bad
       burst. The next report's header carries sequence count 0, which tells
       the frame tracker that the stream restarted.
   * - ``presetn`` alone
     - the APB bridge returns to idle, with ``apb_pready`` and
       ``apb_pslverr`` low while the reset is asserted. The core side clears
       its half of the handshake. A register access that the core had
       already taken completes in the core before any later access is taken;
       none is repeated or invented. A refusal that the core made is counted
       in ``REFUSED`` even when ``presetn`` cut off its answer.
       Traffic on the streams continues.
   * - both
     - as both of the above
   * - first access after either reset ends
     - served normally: the far side's block is lifted two cycles before
       the first request can reach it

The integration notes ask that ``rst_n`` be applied together with the frame
tracker's reset, or after ``IDLE``, so that no report is cut.

With ``scan_mode`` high and ``scan_en`` low, ``rst_n`` and ``presetn`` act on
their domains directly, without the synchronisers' two-cycle release, and the
registers other than ``CONTEXT`` are served as in mission mode. The clock gates
of the top and of the lanes are open in this mode, so the ``CONTEXT`` entries
and the lanes' gated registers lose their values. A lane's results are not
defined in this mode, and the block is reset in mission mode after a test.
