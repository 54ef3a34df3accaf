Demodulator block specification
===============================

The block demodulates chirp-spread-spectrum uplinks for the regenerative
payload of a low-orbit IoT satellite. Four identical lanes (``demod_lane``)
each take one channel's symbol as a burst of 256 complex samples, dechirp it,
compute the 1,024-point transform of the zero-padded burst (4x interpolation)
and extract eight peaks by scan, least-squares fit and subtraction. The top
(``demod``) holds the sample input, the burst dispatcher, a 32-channel context
table, the report aligner and the registers. The core clock ``clk`` runs at
133.12 MHz (7.51 ns), half the digitizer's sample clock. The ports, the
registers and the behaviour where requests meet are given in
:doc:`interface`. This document is the plan: the algorithm, the number
formats, the cycle budget, the clocks and resets, and the floorplan.

Data flow
---------

A burst enters on ``s_axis`` (24-bit I and Q, channel tag in ``TUSER``). The
dispatcher checks the tag and the length, reads the channel's context
(carrier offset and phase) and sends the burst to the lowest-numbered idle
lane. The lane returns eight peaks and the updated context. The report
aligner sends a nine-beat report on ``m_axis`` exactly ``L`` = 5,000 cycles
after the burst's last sample was accepted, and writes the updated context
back into the table.

Number formats
--------------

Every complex value is a pair of 16-bit two's complement words. In memory
and on internal buses, I is in bits 15:0 and Q in bits 31:16. The helper
functions below define every rounding point. Values are integers and ``>>``
is an arithmetic shift.

.. list-table::
   :header-rows: 1

   * - Name
     - Definition
   * - ``sat16(v)``
     - ``v`` clamped to -32,768 .. 32,767
   * - ``rnd15(v)``
     - ``sat16((v + 2**14) >> 15)``
   * - ``rot(x, c, s)``
     - ``x * (c - js)``: I = ``rnd15(xi*c + xq*s)``, Q = ``rnd15(xq*c - xi*s)``
   * - ``rotc(x, c, s)``
     - ``x * (c + js)``: I = ``rnd15(xi*c - xq*s)``, Q = ``rnd15(xq*c + xi*s)``

Input scaling
~~~~~~~~~~~~~

Each 24-bit component ``v`` becomes ``clamp((v + 256) >> 9, -16384, 16383)``.
The magnitude of a sample is then at most 23,170, so no rotation overflows
the 16-bit word and one guard bit is kept for the butterflies.

Twiddles
~~~~~~~~

``tw(k)`` for a 10-bit index ``k`` gives ``(c, s)`` = (cos, sin) of
``2*pi*k/1024`` scaled by 32,767, and ``W**k`` is ``c - js``. The table holds
the first octant. Word ``j`` (0 to 127) holds ``round(32767*cos(2*pi*j/1024))``
in bits 15:0 and ``round(32767*sin(2*pi*j/1024))`` in bits 31:16. The point at
45 degrees (``j`` = 128) is the constant (23,170, 23,170).

With ``q = k[9:8]`` and ``u = k[7:0]``:

- ``u`` < 128: ``(c0, s0)`` = table word ``u``.
- ``u`` >= 128: ``(c0, s0)`` = ``(s', c')`` where ``(c', s')`` is word
  ``256 - u`` (the constant for ``u`` = 128).

The fold negates in 16 bits. ``neg16(v)`` is ``-v``, except that
``neg16(-32768)`` is -32,768. ``tw(k)`` also gives ``sn``, the value that a
product takes for ``-s``:

.. list-table::
   :header-rows: 1

   * - ``q``
     - ``c``
     - ``s``
     - ``sn``
   * - 0
     - ``c0``
     - ``s0``
     - ``neg16(s0)``
   * - 1
     - ``neg16(s0)``
     - ``c0``
     - ``neg16(c0)``
   * - 2
     - ``neg16(c0)``
     - ``neg16(s0)``
     - ``s0``
   * - 3
     - ``s0``
     - ``neg16(c0)``
     - ``c0``

Wherever ``rot`` or a butterfly takes its twiddle from ``tw``, ``-s`` in
its definition is replaced by ``sn``, so Q = ``rnd15(xq*c + xi*sn)``. With
every half-word within -32,767 .. 32,767, as in the standard table, ``sn``
is ``-s`` and the fold is exact. A half-word of -32,768 is accepted. Its
negation stays -32,768, so that twiddle is not the rotation that the word
suggests, and the result follows the rule above bit for bit. The fit and
the subtraction take their rotations from the constants ``P[i]`` and never
meet this case.

Dechirp and pre-twiddle
~~~~~~~~~~~~~~~~~~~~~~~

The channel context holds a 16-bit carrier offset ``f`` and a 16-bit phase
``p``, both in units of 2\ :sup:`-16` turn. The base chirp phase ``chirp[n]``
(8 bits, 2\ :sup:`-8` turn) is byte ``n mod 4`` (bits ``8*(n mod 4)+7`` to
``8*(n mod 4)``) of table word ``128 + n/4``. For sample ``n`` (0 to 255):

- ``acc[n] = (p + n*f) mod 65536``
- ``idx[n] = ((acc[n] + chirp[n]*256) mod 65536) >> 6``
- ``y0 = rot(x[n], tw(idx[n]))`` (dechirp)
- ``y1 = rot(y0, tw(n))``, ``y2 = rot(y1, tw(n))``, ``y3 = rot(y2, tw(n))``

``y_r`` is the input of sub-transform ``r``, so the pre-twiddle
``W**(r*n)`` is applied as ``r`` chained products. This needs four complex
products a sample, which is what the two butterflies give in two cycles. The
twiddles ``W**(2n)`` and ``W**(3n)`` are never formed.

Pruned transform
~~~~~~~~~~~~~~~~

The zero-padded 1,024-point transform is four 256-point transforms: bin
``b = 4m + r`` is output ``m`` of sub-transform ``r``. Each sub-transform is
radix-2, decimation in time, in place, with its input in bit-reversed order
(``y_r[n]`` is written to position ``bitrev8(n)``) and its output in natural
order. Stage ``s`` (0 to 7) has span ``h = 2**s``. For every ``g`` that is a
multiple of ``2h`` and ``j`` = 0 .. ``h-1``, with ``a`` at position ``g+j``,
``b`` at ``g+j+h`` and ``(c, s) = tw(512*j/h)``:

- ``ti = bi*c + bq*s``, ``tq = bq*c + bi*sn`` (full precision)
- position ``g+j`` gets ``sat16((a*2**15 + t + 2**15) >> 16)`` per component
- position ``g+j+h`` gets ``sat16((a*2**15 - t + 2**15) >> 16)`` per component

Each stage halves the values, so a full-scale tone keeps its magnitude.

Memory map of the banks
~~~~~~~~~~~~~~~~~~~~~~~

Sub-transforms 0 and 2 live in banks 0 and 1, sub-transforms 1 and 3 in
banks 2 and 3. The point at position ``m`` of sub-transform ``r`` is in bank
``2*(r mod 2) + parity(m)`` at word ``{r/2, m[7:1]}``, where ``parity`` is
the exclusive OR of the eight address bits. The two operands of a radix-2
butterfly differ in one address bit, so they lie in different banks.

Peak loop
~~~~~~~~~

The loop runs eight times. Each pass scans, fits and subtracts. The
spectrum is ``X[b]``, ``b`` = 0 to 1,023, taken modulo 1,024 wherever an index
leaves that range.

Scan. ``mag[b] = Xi**2 + Xq**2`` (32 bits, unsigned). The peak ``k`` is the
bin with the largest ``mag``, the lowest bin on a tie. The lane compares four
magnitudes a cycle, since each butterfly's four multipliers take
``(Xi, Xi)``, ``(Xq, Xq)`` of two bins.

Fit. The kernel ``Sk[o]`` (``o`` = 0 to 127) is
``round(32767 * S(o/8))`` with ``S(x) = sin(pi*x/4) / (256*sin(pi*x/1024))``
and ``S(0)`` = 1. Word ``192 + o/2`` holds ``Sk[o]`` in bits 15:0 for even
``o`` and bits 31:16 for odd ``o``. A tone between bins has the shape
``X[k+i] = A * S(d - i) * exp(-j*theta(i))`` with
``theta(i) = pi*i*255/1024``. The rotation constants ``P[i]`` =
``(round(32767*cos(theta(i))), round(32767*sin(theta(i))))`` for ``i`` = -15
to 15 are listed below.

- ``Y[i] = rotc(X[k+i], P[i])`` for ``i`` = -2 .. 2
- For each candidate ``c`` = 0 .. 8 (fraction ``d = (c-4)/8`` bin) and
  ``o(c, i) = |c - 4 - 8*i|``:

  - ``C[c] = sat16((sum over i of Y[i]*Sk[o(c,i)] + 2**16) >> 17)`` per component
  - ``A[c] = sat16((C[c]*G[c] + 2**12) >> 13)`` per component
  - ``M[c] = Ai*Ci + Aq*Cq`` (signed)

- The fit takes the candidate with the largest ``M``, the lowest ``c`` on a
  tie. ``A`` is the complex amplitude and ``d`` the fraction.

``G[c] = round(2**15 / E[c])`` with ``E[c]`` the sum over ``i`` of
``(Sk[o(c,i)]/32767)**2``, so ``A[c]`` is the least-squares amplitude for
that fraction and ``M[c]`` is the energy that it explains. The fit needs
``Sk`` at ``o`` = 0 to 20 (eleven table words).

Subtraction. For ``i`` = -15 .. 15, with ``o = |c - 4 - 8*i|``:

- ``B = rot(A, P[i])``
- ``D = sat16((B*Sk[o] + 2**14) >> 15)`` per component
- ``X[k+i] = sat16(X[k+i] - D)`` per component

The next scan reads only after the last subtraction write has landed.

Report and context update
~~~~~~~~~~~~~~~~~~~~~~~~~

Peak ``p`` (0 to 7, in the order found) reports ``freq = (8*k + c - 4) mod
8192`` in 1/8 bin and the amplitude ``A``. The context is updated from peak
0 alone, the strongest, and only its fraction counts, because the whole bin
carries the symbol's data value:

- ``f' = f + 4*(c0 - 4)`` (mod 65,536) when ``mag[k0]`` of peak 0, read
  before any subtraction, is at least the ``THRESHOLD`` register (unsigned),
  and ``f' = f`` otherwise. The loop gain is one half, and a symbol with no
  user above the threshold keeps its offset.
- ``p' = p + 256*f`` (mod 65,536), the phase reached after the burst, with the
  offset that was applied.

The report header carries the offset and phase that were applied, so the
frame tracker sees each frequency step.

``THRESHOLD`` is static configuration. It is written during set-up, while
``IDLE`` is high, and holds for many bursts. The top's register therefore
drives the four lanes' ``cfg_threshold`` directly, and the lane gives it no
port register at its edge as it does the stream and table inputs. The report
logic takes ``cfg_threshold`` into a plain register every cycle, and the
compare with ``mag[k0]`` reads that copy. The path is still timed in every
cycle. Its budget gives 30% of the period to the route from the register
block to the farthest lane and leaves the rest inside the lane. When the
lane samples the value, and how long it must be held, is given in
:doc:`interface`.

The register block reaches each lane's table through ``tbl_en``, ``tbl_we``,
``tbl_addr`` and ``tbl_wdata``, and only while the lane is idle (the
register block's assertion ``table_only_when_idle``). The lane serves the
port only in its idle phase. A write stores ``tbl_wdata`` at ``tbl_addr``. A
read loads the word into the lane's read-back register, which drives
``tbl_rdata`` and holds the word until the next port read. After a reset it
holds 0. The lane's own table reads in the ingest, transform and kernel
phases never load it. The register block samples ``tbl_rdata`` once, a fixed
wait after its strobe, so a change at any other time would not show at the
block's ports. The lane's extra bench ``demod_lane_port_read_tb`` checks the
rule at the lane's ports: the word within eight cycles of the strobe, then
held.

Constants
~~~~~~~~~

``G[c]`` for ``c`` = 0 to 8: 9780, 9678, 9606, 9563, 9549, 9563, 9606, 9678,
9780.

``P[i]`` (cos, sin) for ``i`` = 0 to 15, with ``P[-i]`` = (cos, -sin):

.. list-table::
   :header-rows: 1

   * - i
     - cos
     - sin
     - i
     - cos
     - sin
   * - 0
     - 32767
     - 0
     - 8
     - 32757
     - -804
   * - 1
     - 23241
     - 23099
     - 9
     - 23801
     - 22521
   * - 2
     - 201
     - 32766
     - 10
     - 1005
     - 32752
   * - 3
     - -22956
     - 23382
     - 11
     - -22375
     - 23938
   * - 4
     - -32765
     - 402
     - 12
     - -32745
     - 1206
   * - 5
     - -23522
     - -22812
     - 13
     - -24075
     - -22227
   * - 6
     - -603
     - -32761
     - 14
     - -1407
     - -32737
   * - 7
     - 22667
     - -23662
     - 15
     - 22079
     - -24211

``model/constants.py`` computes both tables and the kernel, and the model's
tests compare them with the figures above.

Near-far range
~~~~~~~~~~~~~~

A subtracted peak leaves its shape beyond +/-15 bins. The shape there is at
most 0.071 of the peak (-23.0 dB), at 18 bins. Inside +/-15 bins the fit
leaves a residue, because the fraction moves in steps of 1/8 bin, the fit
does not always pick the nearest step, and the subtraction is rounded. For
one noiseless tone, a sweep of the fraction in steps of 1/100 bin, 12 phases
and eight bins, with a random search of fraction, phase and bin, leaves at
most 0.033 of the fitted amplitude (-29.6 dB) for amplitudes from 4,000 to
16,383 after input scaling. Weaker tones leave more, since rounding adds to
the residue, and near a change of the fit's chosen step the residue jumps
with small changes of frequency and phase. Tones have been found that leave
0.048 (-26.4 dB) between 2,000 and 4,000 and 0.064 (-23.9 dB) at 1,000. These are values
found by search, not limits: other tones may leave more.
Between two subtracted peaks 36 bins apart, both tails remain and add
to 0.142 (-17.0 dB) midway. A weaker user between them meets the same tails,
which in the worst phases cancel part of it. It must therefore exceed about
twice the tail level to win the last scan, and a range taken from one tail
level overstates it.

A user counts as reported when one of the eight peaks lies less than 2 bins
from its frequency, each peak serving one user, so that its data value reads
correctly. The table gives the ranges that hold in the bit-exact model with
fractions anywhere in the bin and the worst phases found by sweep or search.

.. list-table::
   :header-rows: 1

   * - Users
     - Place of the weaker user
     - Range
   * - Seven equal users about 36 bins apart and one weaker user
     - at least 6 bins from the others
     - 6 dB
   * - Two
     - at least 6 bins from the stronger
     - 15 dB
   * - Two
     - at least 32 bins from the stronger
     - 20 dB

With eight users, the weaker user is missed in about one search in a
hundred at 7 dB, and in most searches at 10 dB when it sits midway between
two others. With random phases it is still reported in about three cases in
four at 15 dB. Users in adjacent data bins, 4 bins apart, are both reported
when their levels differ by 6 dB or more. At equal levels they merge into one
peak between them for about one relative phase in seven. The model's tests
check each row of the table and the adjacent case.

Lane schedule
-------------

The lane's schedule is fixed, so its latency is a constant. The table has
one port and gives one word a cycle, so every phase counts its table reads.

.. list-table:: Cycle budget, ``BUTTERFLIES`` = 2
   :header-rows: 1

   * - Phase
     - Cycles
   * - Ingest: two table reads a sample (dechirp phasor and ``W**n``) and one
       chirp word every four samples, four samples in nine cycles
     - 576
   * - Transform: 2 sub-transforms a butterfly x 8 stages x 128, plus drain
     - 2,060
   * - Peak loop: 8 x (scan 256, gather 4, fit 32, subtract 32, three drains 30)
     - 2,832
   * - Report
     - 16
   * - Total (limit 5,632)
     - 5,484

Butterfly 0 runs sub-transform 0 then 2 of each stage, and butterfly 1 runs
1 then 3 at the same positions, so both use the same twiddle. A stage's
writes land 128 cycles before the next stage of the same sub-transform reads
them. Each bank has one read (port A) and one write (port B) a cycle.

The latency from the last accepted sample to the lane's report is at most
4,980 cycles. The top adds the header and starts the report at ``L`` = 5,000.
A lane becomes free for its next burst once its report has been taken, so
without back-pressure it takes a new burst every 5,586 cycles. Four lanes
give one symbol every
1,396.5 cycles (limit 1,408), about 95,300 symbols a second.

The lane's parameter ``BUTTERFLIES`` accepts only 2, and elaboration
stops with a message at any other value. The schedule issues work to both
butterflies in every phase, so a lane built without the second one computed
wrong results. One butterfly would also miss the latency: the transform
alone would take 4,096 cycles after the last sample, and with the peak loop
the latency would be at least 6,944 cycles against 5,700, with about 10,000
cycles a symbol in a lane (2,500 a symbol for the block, against 1,920).

Each pipeline stage added inside the peak loop costs 24 cycles (three drains
a peak, eight peaks). The reserve between 4,980 and the lane's schedule
allows for about three.

The fit's correlation ``C[c]`` is resolved in two cycles after the last
accumulation step. The carry-save sum is added in two halves split at bit
17, and the upper half takes the lower half's carry in the cycle that
saturates it. The result lands in the cycle in which the step that scales it
by ``G[c]`` reads it, a cycle that was spare before. The stage therefore
costs no cycle. The fit still takes 32 cycles a peak, and the interval and
``L`` are unchanged. An assertion in
the fit checks that no scaling step reads a correlation still being
resolved.

Top
---

- Sample input: a skid buffer on the west edge. ``s_axis_tready`` comes from
  a flop.
- Dispatcher: checks the tag (0 to 31) and the length (``tlast`` with the
  256th sample), reads the context and starts the lowest-numbered idle lane.
- Context table: 32 entries of 32 bits in flops, each behind its own clock
  gate, written by APB and by each report. A report's update is registered
  when its header leaves and written one cycle later, so that
  ``m_axis_tready`` reaches no clock gate's enable.
- Report aligner: one counter per lane, started by the last sample. The
  header leaves at ``L``, then the lane's eight beats.
- Registers: in the ``clk`` domain, reached from the APB bridge (``pclk``)
  through a toggle handshake with held address and data.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Domain
   * - ``clk``
     - 7.51 ns
     - 40 ns
     - lanes, dispatcher, context, aligner, registers
   * - ``pclk``
     - 20 ns
     - 40 ns
     - APB bridge

The two clocks are asynchronous. The only crossings are the APB request and
acknowledge toggles with their held data, and the two resets. Each reset is
asserted asynchronously and released through a two-stage reset synchroniser
in its own domain. ``scan_mode`` bypasses the reset synchronisers and opens
the clock gates.

Either reset clears both halves of the handshake, each in its own domain.
Every clear on the far side is synchronous. The far side first sees the
reset through a two-stage synchroniser and blocks its half. The toggle
that the reset clears reaches it through three stages, so the block always
comes first and the cleared toggle is never taken as a new request or a
late acknowledge. The held address and data are not reset, so a request in
flight reads stable values. The sequence takes at most three cycles of each
clock after the assertion, so each reset's minimum length is 160 ns (eight
``pclk`` cycles and over 21 ``clk`` cycles), with both clocks running.

.. _sizing:

Sizing
------

The first synthesis of the full RTL (commit ``935936b``, counted without
ABC buffers and tie cells) gives the counts below. The row at
``BUTTERFLIES`` = 1 comes from that commit's RTL, which still elaborated at
that value. The present RTL stops there, so it can no longer be counted.

.. list-table::
   :header-rows: 1

   * - Design
     - Cells
     - Flops
   * - Lane, ``BUTTERFLIES`` = 2
     - 27,867
     - 3,905
   * - Lane, ``BUTTERFLIES`` = 1 (commit ``935936b`` only)
     - 14,501
     - 2,583
   * - Top without lanes
     - 5,834
     - 1,971

The value 1 came nearer the planned 16,500 cells a lane, but it cannot meet
the latency of 5,700 cycles (at least 6,944) nor the interval of 1,408
cycles, and the schedule computes correct results only with two butterflies.
The lane is therefore built with ``BUTTERFLIES`` = 2 alone. Its size comes
mostly from the registers around the eight multipliers, which need an enable
multiplexer each because the kit has no enable flop.

The plan estimated about 16,500 cells a lane and 12,500 at the top, 78,500
placed in all. That estimate holds for one butterfly, not for the two that
the schedule needs. With two, a lane synthesises to about twice its estimate,
and placement, scan, the clock tree, hold repair and antenna diodes add about
30% more. The block was therefore planned at about 36,000 placed cells a
lane and 12,300 at the top, some 156,000 in all. Since the lane is mapped for
delay (commit ``3249cd9``) it synthesises to 33,659 cells (4,059 flops) where
it gave 27,867, for 5.8% more cell area, because ABC now keeps the prefix
adders as many small gates. The plan is therefore about 42,000 placed cells
a lane and 12,400 at the top, some 180,000 in all. The measured counts of
each level are in the README's table of targets. The sign-off limits expect 33,000
synthesised cells a lane and 25,000 at the top, and their size check allows
1.5 times that.

Floorplan
---------

The lane core is 1,880.16 x 1,065.96 um, drawn R0 with its port edge north.
Its area is sized so that cells and macros fill 52% of it once the clock
tree is built:

- A 220 um control strip along the port edge holds the sequencer, ingest,
  report buffer and port registers. The table macro sits low in the strip
  over the east near bank, mirrored (MX, pins north), 20 um in from the
  bank's west edge and one halo (three rows) above it, so that its supply
  pins stay clear of the bank's.
- Below the strip, the west half holds banks 0 and 1 with butterfly 0 in a
  band between them, and the east half banks 2 and 3 with butterfly 1. The
  near banks are R0 (pins south) and the far banks MX (pins north), so both
  face the band.
- A centre column of 474 um between the halves holds the scan compare and
  the fit. The near banks close Metal2 to Metal4 over their width, so every
  net between the strip and the bands runs down this column, and nothing
  covers it.
- Signals route on Metal1 to Metal5. The grid is Metal1 rails, Metal5 straps
  across the macros' Metal4 supply pins, and TopMetal1 straps that carry the
  supply pins.

The top core is 3,838.56 x 2,441.88 um, and its die 3,888.48 x 2,502.36 um
(1.554:1, against the plan's 1.6:1). At this width, 1.6:1 would leave a spine
of 207.7 um, which cannot carry the 805 nets that cross it (see below), so
the outline keeps the taller spine and its ratio. A spine of 74 rows (279.72 um) runs west to east through the
middle and holds the top logic. About 800 nets cross it from west to east
on Metal3 and Metal5 alone, which a 200 um spine could not carry. Lanes 0 and 1 sit north of it,
mirrored (MX) so that their port edge faces the spine, and lanes 2 and 3 sit
south of it in R0. The channels between lanes 0 and 1 and between lanes 2
and 3 are 40 um and plain. APB, clocks, resets, ``scan_en`` and ``scan_mode``
enter on the north edge above the channel between lanes 0 and 1. ``scan_in``
and ``scan_out`` enter near the north corners and run down the west and east
margins. ``clk`` runs from the spine centre as an H to the four lane clock
pins. The grid is TopMetal2 across the die, joined to each lane's TopMetal1
supply pins.

Timing
------

- Bank read: clock to ``DOUT`` is 5.3 ns at the slow corner, so the capture
  flop sits beside the pin edge with no logic before it. The banks' clock
  pins are driven about 0.5 ns ahead of the register leaves.
- Multiplier: a 16x16 product nearly fills the period, so each butterfly
  takes partial products, a final add and the add/subtract in three stages.

Clock gating
------------

The lane gates the clock of 2,097 of its registers through 42 kit clock gates
(``sg13g2_slgcp_1`` behind ``demod_clock_gate``), one for each group of
registers that loads on a condition. A gated register loads on every edge of
its gated clock and has no hold multiplexer. Each enable is decoded from the
lane's own registers and never from an input port, because a gate sees the
clock ahead of the registers below it and its enable loses that insertion.
For that reason the groups whose load condition holds ``smp_start``,
``smp_valid`` or ``rpt_ready`` keep their multiplexers. The butterflies'
pipeline registers, the bank read captures and the ``THRESHOLD`` copy, which
loads every cycle, are not gated either. ``scan_mode`` or ``scan_en`` opens
every gate, so scan shift and the scan test mode clock every register.
With the gates, the lane synthesises to 29,907 cells (4,059 flops and 42
clock gates, 437,470 um2), against 33,659 cells and 467,439 um2 before,
because the gated registers lost their multiplexers.

Gating changes no output of the lane in any cycle. The lane of release 1.0 is
run beside the gated lane on the same inputs, every output bit is compared in
every cycle, and the run record on clock gating gives the result with the
activity and the power estimate behind each group's decision.

Scan
----

Scan flops are swapped in and stitched by location after synthesis. Each
lane has four chains on ``scan_in[3:0]``/``scan_out[3:0]``. The top has three
``clk`` chains on ``scan_in[2:0]``, one ``pclk`` chain on ``scan_in[3]``, and
passes ``scan_in[4*l+7:4*l+4]`` to lane ``l``. No chain mixes clocks or ends
on a synchroniser's first stage.
