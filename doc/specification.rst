Hyannis-RAE read alignment engine
=================================

Hyannis-RAE takes 32 data readers and two servo readers from four read-channel AFE parts, aligns every reader in time, removes crosstalk from its neighbors, and streams four aligned 8-bit samples per core_clk cycle to the detector. Each reader delivers 8-bit samples over one DDR pin, at 10 MS/s in the 80 MHz grade and at 12.5 MS/s in the 100 MHz grade. The delay of a channel is its head offset, plus the tape skew times its reader position, plus the lane latency, plus its timing-loop phase. The block also carries the buffer manager's 145-bit bus from west to east through two pipeline stages.

The block is implemented flat, as one level named ``rae``, in sky130hd. It contains about 40,000 standard cells and ten SRAM macros. One layout serves two grades, which differ only in their clock periods:

============ ============ ================ ================
Grade        core_clk     rx_clk0..3       samples per reader
============ ============ ================ ================
80 MHz       12.5 ns      25 ns, DDR       10 MS/s
100 MHz      10.0 ns      20 ns, DDR       12.5 MS/s
============ ============ ================ ================

The function in core_clk cycles is the same at both grades. Where this specification gives a time in ns that depends on the grade, it gives both.

Samples, channels and engines
-----------------------------

Samples are 8-bit two's complement values. Reader ``i`` (0 to 31) is data pin ``i mod 8`` of lane ``i div 8`` and is called channel ``i``. Within engine ``k`` the channel is addressed by its local number ``c = i mod 8``.

core_clk runs eight cycles per sample period. The cycles of a period are numbered by the slot counter, which is 0 in the first cycle after the core reset ends and counts modulo 8. A period begins with slot 0. The period counter counts periods from the core reset and is 13 bits wide.

Each engine visits one channel per cycle, so each channel is visited once per period and the four engines together produce four samples per cycle. The visit of group ``s`` (0 to 7) begins in the cycle after slot ``s``, that is, in the cycle whose slot is ``s + 1`` modulo 8. In group ``s`` the engines visit these channels:

======== ========== ================ =============
Engine   Order      Channel          Local number
======== ========== ================ =============
0        descending ``7 - s``        ``7 - s``
1        ascending  ``8 + s``        ``s``
2        descending ``23 - s``       ``7 - s``
3        ascending  ``24 + s``       ``s``
======== ========== ================ =============

With this order the two readers on either side of a lane boundary (7 and 8, 15 and 16, 23 and 24) are visited in the same cycle, and every other neighbor is visited one cycle before or after the channel itself. Reader 0 has no left neighbor and reader 31 no right neighbor.

Lane receiver
-------------

Each lane receiver (``lane_rx``) captures its pins on both edges of rx_clkk. Each data pin carries one reader, bit-serially, most significant bit first, one bit per clock edge. rx_framek is high during the bit time that carries bit 7 of every sample, and the lane's data pins (and rx_servo0 or rx_servo3) all carry their samples aligned to it.

Capture
~~~~~~~

Every pin has a rise capture flop and a fall capture flop. At each rising edge the pair of the bit captured at the falling edge before it and the bit captured at that rising edge is registered. The fall bit is the earlier bit of the pair.

Framing
~~~~~~~

A bit time in which rx_framek is high is a mark. The framer starts unframed. In that state the first mark seen is remembered, and if the next mark follows exactly eight bit times later the lane becomes framed at that second mark. If the next mark follows at any other distance, the search starts again from that mark. A pair that holds two marks counts as one mark on its rise bit, in both states.

While framed, a mark must occur every eight bit times and nowhere else. A missing mark, or a mark at any other bit time, makes the lane unframed. An unexpected mark then counts as the first mark of the new search. A sample whose last bit carries an unexpected mark is dropped. A sample that is complete when its following mark is found missing is kept.

While framed, every eight bit times starting at a mark form one sample on every pin of the lane. The first sample is the one that begins at the mark that completed the framing. The eight data samples and the servo sample form one 72-bit word:

============ =======================================================
Bits         Contents
============ =======================================================
``8j+7:8j``  sample of data pin ``j`` (channel ``8k + j``), j = 0 to 7
``71:64``    servo sample (lanes 0 and 3), zero on lanes 1 and 2
============ =======================================================

Let ``R`` be the first rising edge of rx_clkk at or after the capture of a sample's last bit. The word is written to the lane FIFO at the second rising edge after ``R``, and the Gray write pointer changes at that edge. No word is written while the lane is unframed, while the lane's write side is in reset, or while the write side is flushed (see Resets). A word that arrives while the write side sees the FIFO full is dropped, and the write side toggles its overflow flag.

Lane FIFO
~~~~~~~~~

The FIFO holds four 72-bit words in flops of the rx_clkk domain, addressed by 3-bit Gray pointers. The write pointer reaches core_clk through three flops. The third stage feeds the fill level, which is the binary write pointer less the read position (0 to 4). A word is visible to core_clk in the cycle that starts at the edge at which the third stage takes the new write pointer.

A Gray pointer may cross into another clock only if each of its changes is a single step, so that every value sampled on the other side is one that the pointer held. The write pointer moves one step per word. On the read side a take moves the read position by one word, a start by up to three and a drain by up to four, so the read position is kept in binary, and the Gray read pointer that reaches rx_clkk through three flops follows it one step per core_clk cycle. The first step comes at the edge at which the read position changes, so a take frees its entry at the write side exactly as the read position does, and a start or a drain frees each further entry one cycle after the one before. A word is written at most once every four rx_clkk periods, and each needs only one more free entry than the word before it, so the steps change no timing at the ports. The overflow flag reaches core_clk through two flops and an edge detector, so an overflow event is also seen three edges after the toggle. The read data is taken from the rx_clkk flops. It is the word at the read position while the lane runs and the second newest word while the lane is stopped, and a word that is taken is stable for at least three core_clk cycles before it is read.

Lane aligner
------------

The lane aligner (``lane_align``) takes exactly one word from each running lane in every period, at slot 0, independently of the other lanes. Every lane is in one of two states, stopped or running.

Start
~~~~~

A lane that is stopped, enabled and not flushed starts at a slot 0 in which its FIFO holds at least two words. It takes the second newest word, and the newest stays in the FIFO as a reserve, so the read position becomes the write pointer less one. The word taken at the start is the first word of the lane's new delay-line history.

The lane's latency, in eighths of a sample, is the slot in which the newest word became visible, where a word that became visible in the slot 0 of the start itself counts as 8, and a word that was already visible at the slot 0 before counts as 0. The latency is therefore 1 to 8 in normal operation, and stays fixed until the next start. Words taken by a lane are ``16 - latency`` cycles old, so adding the latency to every channel's delay aligns the lanes to within one core_clk cycle, if every AFE puts bit 7 of its samples on the same kind of rx_clkk edge. A sample whose bit 7 is on a rising edge ends on a falling edge, and by the Framing rule it is written half an rx_clkk period, one core_clk cycle, later than a sample whose bit 7 is on a falling edge. Lanes whose AFEs differ in this are aligned to within two cycles.

A stopped lane whose enable bit is clear never starts, and its FIFO is drained in every cycle. A running lane whose enable bit is clear at a slot 0 stops there, and is drained in that cycle instead of taking a word, so its write side sees the entry freed as early as a take would have freed it. A stopped lane that is enabled starts at the first slot 0 with two words waiting, so its FIFO cannot fill up.

Running
~~~~~~~

A running lane takes its oldest word at every slot 0. If the FIFO is empty at a slot 0, an underrun is counted, the lane takes nothing and becomes stopped. No underrun is counted at a slot 0 where the lane is disabled or flushed.

An overflow event seen while the lane is running and not flushed is counted. An overflow event in a slot 0 stops the lane before it takes a word. The lane then stops in the cycle of the event and its FIFO is drained in that cycle, because the dropped word breaks the sequence of the words that wait. It starts again on two fresh words. A flush stops the lane in the cycle it is seen, and a lane whose enable bit is clear at a slot 0 stops there, so clearing the bit stops the lane at its next slot 0. A write to the LANE register clears the counts even if a count would increment in the same cycle.

Each lane keeps a sample index, an 8-bit count of the words it has taken since the core reset. The word taken in a period carries the current index, and the index then increments. It also keeps the number of words taken since its last start, which saturates at 255. In the period of a start this number is 0.

Outputs to the engines
~~~~~~~~~~~~~~~~~~~~~~

For each lane the aligner registers, at the end of each slot 0 cycle, and holds for the following eight cycles:

=============== ========================================================
Signal          Meaning
=============== ========================================================
run             the lane took a word at this slot 0
start           the lane started at this slot 0
word[71:0]      the word taken, valid only while run is set
index[7:0]      the sample index ``n`` of the word taken
filled[7:0]     words taken since the last start, before this one (``W``)
latency[3:0]    the lane's latency, 1 to 8 (0 before the first start)
=============== ========================================================

These values belong to the period whose groups are visited in the eight cycles that follow.

The word register loads at every slot 0, also when the lane takes nothing, so that the fill level stays out of its load enable. A word that was not taken is never used, because an engine writes a sample only while run is set and the servo decoder uses the servo samples only in periods where both servo lanes run. Such a word can come from an entry that is being written and go metastable. It and every register loaded from it are then thrown away, since run is clear for that period.

Interpolator engine
-------------------

Each interpolator engine (``interp_engine``) serves the eight channels of one lane. It writes each new sample into its channel's delay line, reads four consecutive samples around the channel's read position, and interpolates between them with a 4-tap filter at 1/64 sample.

Delay line
~~~~~~~~~~

Each channel has a delay line of 256 samples, held in 64 words of four samples. Even words are held in the engine's even bank and odd words in its odd bank. Sample ``n`` of local channel ``c`` is byte ``n mod 4`` (bits ``8b+7:8b``) of word ``(n div 4) mod 64``, at address ``{c, n[7:3]}`` of the bank of parity ``n[2]``.

In the visit of group ``s`` in period ``P``, the sample taken in period ``P`` is written in visit cycle 4, through port 0 with a one-hot byte mask, if the lane's run bit is set. The read port of each bank reads in every cycle. Because a write in cycle 4 of one group meets the read of a group four slots away, a read and a write of one bank never address the same word in one cycle.

Read position
~~~~~~~~~~~~~

The channel's delay ``Dq`` is in units of 1/64 sample:

``Dq = clamp(base + (P >>> 10), 0, 16000)``

where ``base`` is described under Channel state and ``P`` is the channel's phase. The read position, in units of 1/64 sample and modulo 2^14, is

``r = 64 * ((n - 3) mod 256) - Dq``

where ``n`` is the index of the sample taken in the current period. The tap index is ``m = r[13:6]`` and the fraction is ``mu = r[5:0]``. The filter uses samples ``m - 1``, ``m``, ``m + 1`` and ``m + 2`` (modulo 256), so the newest sample used is at most ``n - 1``, which was written in an earlier period, and the oldest is at least ``n - 254``, which is not yet overwritten. The largest delay is 250 samples.

The four samples lie in the word pair that starts at word ``w = (m - 1)[7:2]``. The odd bank is read at word index ``w`` if ``w`` is odd, else ``w + 1``. The even bank is read at ``w`` if ``w`` is even, else ``w + 1`` (modulo 64). The eight bytes of the pair are ordered with the word ``w`` first, and the four samples start at byte ``(m - 1)[1:0]``.

A channel's interpolated sample is valid when its lane's run bit is set and the delay line holds every sample that the filter uses, that is, when

``W >= 4 + ceil(Dq / 64)``

where ``W`` is the lane's filled count.

Filter
~~~~~~

The coefficients are the cubic Lagrange weights for ``t = mu / 64``, quantized to signed 10-bit values scaled by 256. With ``u = mu``:

============ ======================================
Coefficient  Value before rounding
============ ======================================
h0           ``-u (u - 64) (u - 128) / 6144``
h1           ``(u + 64) (u - 64) (u - 128) / 2048``
h2           ``-(u + 64) u (u - 128) / 2048``
h3           ``(u + 64) u (u - 64) / 6144``
============ ======================================

Each value is rounded to the nearest integer, with halves rounded up (``floor(v + 1/2)``). At ``mu = 0`` the weights are 0, 256, 0, 0. The interpolated sample is

``x = sat8((h0 x[m-1] + h1 x[m] + h2 x[m+1] + h3 x[m+2] + 128) >>> 8)``

where ``sat8`` saturates to -128 and 127 and ``>>>`` is an arithmetic shift.

Visit pipeline
~~~~~~~~~~~~~~

The visit of a channel takes these cycles, counted from visit cycle 0:

===== ============================================================================
Cycle Work
===== ============================================================================
-1    ``Dq`` from base and phase, clamped and registered
0     word addresses driven to the far address pins, fraction and byte offset formed
1     both banks read (data after the falling edge), word pair registered
2     four samples selected, coefficients looked up, products registered; neighbors' previous-period samples selected and recoded
3     sum, rounding and saturation, ``x`` registered; previous-period terms summed
4     ``256 x`` added, earlier neighbor's term registered; sample write
5     later neighbor's term added, aligned sample ``y`` registered
6     slicer, phase detector and loop filter, frequency sum and the three phase sums registered
7     the next visit's cycle -1, saturation and wrap, channel's registers written, wrap count incremented
===== ============================================================================

The word addresses are formed from ``n`` and ``Dq`` without forming ``r`` first, so that the path to the far address pins is short. The difference of ``n[7:3]`` and ``Dq[13:9]`` is formed for a borrow of 0, 1 and 2, and the difference of the low bits (``n[2:0]``, ``Dq[8:6]`` and ``Dq[5:0] != 0``) selects one of them for each bank. The fraction and the byte offset go to flops beside the engine and are taken from the full difference.

The top level registers ``y`` and its flags at the end of visit cycle 6, so the detector outputs show group ``s`` of period ``P`` during the cycle whose slot is ``s`` in period ``P + 1``. The loop step's sums are registered at the end of cycle 6, and the next cycle, which is visit cycle -1 of the channel's next visit, forms the new phase from them and reads it for the delay, so the loop closes in exactly the channel's revisit time of eight cycles. The same cycle writes the phase into the channel's registers. The plan's spare eighth cycle holds the delay register between the phase and the read addresses. An assertion in ``chan_state`` checks that every phase update lands between the read that produced it and the channel's next read.

No adder precedes the shifters of the loop step. The detector output ``e`` is the sum of two values, the sample ``y`` or its complement (by the sign of the last sample) and an offset that the sign of ``y`` selects. Both values of the offset are formed in cycle 5 from the last sample. Each of the two values is shifted by kp and by ki, and each sum of the loop filter is reduced in carry-save form to one adder. Cycle 6 ends with the frequency sum and the phase sum for each outcome of the saturation (unsaturated, high and low) in one staging register. Because the step is within 2^14 either way, bit 23 of ``F + (e << ki)`` modulo 2^24 shows whether the sum leaves 24 bits once ``F`` is known to lie within 2^15 of a limit.

In cycle 7 the saturation selects the frequency and the phase sum, the wrap is taken, and the result is written into the channel's registers at the end of the cycle. Until then every read of the channel's phase, frequency and pending flags takes the result formed from the staging register, including the delay of the next cycle -1 and the register port, so these registers read as if written at the end of cycle 6. A write of the staged result and a repeat's clear of repeat pending that meet in one channel leave the clear, because it belongs to the later visit. The skip and repeat counts are incremented at the end of cycle 7 in the same way, and a read of WRAPS in that cycle returns the incremented count. A WRAPS write to the same channel in cycle 6 drops the increment, and one in cycle 7 clears the count after it.

Crosstalk canceller
-------------------

The canceller (``xtalk_cancel``) subtracts from each channel's interpolated sample the interpolated samples of its left neighbor (``i - 1``) and right neighbor (``i + 1``), both in the current period and in the previous period, weighted by the tap set of the current lateral-position band. The neighbors' samples are taken before cancellation, so no channel depends on another channel's output.

A channel's tap word holds four signed 8-bit taps:

========= ===== ========================================
Bits      Tap   Weight of
========= ===== ========================================
``7:0``   L0    left neighbor, current period
``15:8``  R0    right neighbor, current period
``23:16`` L1    left neighbor, previous period
``31:24`` R1    right neighbor, previous period
========= ===== ========================================

The aligned sample is

``y = sat8(x - ((L0 xL + R0 xR + L1 xL' + R1 xR' + 128) >>> 8))``

where ``xL`` and ``xR`` are the neighbors' interpolated samples of the current period and ``xL'`` and ``xR'`` those of the previous period. A neighbor's sample counts as zero when the neighbor does not exist (left of reader 0, right of reader 31) or when its interpolated sample was not valid in that period. The parameter XTALK_TAPS (2 to 4) sets how many taps are kept in flops, in the order of the table. Taps beyond it count as zero. The tap word used in a visit is the one held in the channel's flops in visit cycle 3.

The canceller forms ``y`` from ``(256 x + 127 - S) >>> 8``, which equals ``x - ((S + 128) >>> 8)`` for the sum ``S`` of the four terms, over visit cycles 2 to 5. Each product is a radix-4 Booth product of a tap and a sample, and the digits of one of the two are registered in the cycle before the product. The digits are those of the negated operand, so every term is added, and the constant part of each previous-period and later-neighbor product is added a cycle early with the other addends. The tap word is registered at the end of visit cycle 2, together with a write to the same channel in that cycle, so it equals the word held in cycle 3, and every term takes its tap from that register or from registers loaded from it.

===== ================================================ ==========================================================
Cycle Work                                             Sample
===== ================================================ ==========================================================
2     previous-period samples selected and recoded     the engine's own history, or on the engine's first and last visits the neighbor engine's ``x_early``
3     127 less both previous-period terms              the recoded samples, with the previous-period taps
4     ``256 x`` added, earlier neighbor's term formed  the engine's own ``x`` of the cycle before, or on its first visit the next engine's ``x``, interpolated in the same cycle
5     later neighbor's term added, ``y`` registered    the engine's own ``x``, or on its last visit the next engine's ``x``, held from cycle 4
===== ================================================ ==========================================================

The previous-period samples of a neighbor engine are taken from its sample history, which it drives as ``x_early``, and registered beside the engine that uses them. An engine's ``x`` is zero in every cycle in which it is not valid, since the core reset clears it with the valid flags and it is loaded with zero whenever the visit's sample is not valid. The next engine's current sample is therefore used as it arrives, and an assertion in ``interp_engine`` holds the rule. The earlier neighbor's term has two sets of registered digits, one for the engine's own sample and one for the next engine's, so that cycle 4 has no multiplexer after the next engine's wire, and its constant part is added in cycle 4 with its rows. A previous-period sample counts only while its valid flag is set. The gate of a stopped lane closes only after its history holds no valid sample. In cycles where ``y`` is not valid it can differ from the value that the formula gives for the registers' contents, and only valid outputs are defined.

Channel state and timing loop
-----------------------------

The channel state (``chan_state``) keeps, for each of its engine's eight channels, the registers below. All are cleared by the core reset.

================ ======== ============================================================
Register         Width    Use
================ ======== ============================================================
head offset H    14       delay in 1/64 sample, written over the register port
reader pos. R    8        position from servo reader 0 toward reader 3, 1/256 of the span
phase P          17       signed, 2^16 per sample, kept within -65536 to 65535
frequency F      24       signed, 2^24 per sample per sample
last sample      8        the channel's last aligned output that updated the loop
primed           1        a last sample is held
skip pending     1        the next valid output follows a skipped sample
repeat pending   1        the next output repeats the last one
skips, repeats   8 + 8    counts of phase wraps, saturating at 255
================ ======== ============================================================

Base delay
~~~~~~~~~~

``base = H + ((trk_skew * R) >>> 5) + 8 * latency``

with trk_skew signed (16 bits, in eighths of a sample) and R unsigned. The base term does not depend on the loop and is computed ahead of the visit from the values that ``H``, ``R``, trk_skew and the lane latency hold in visit cycle -3, that is, three cycles before visit cycle 0.

Slicer, phase detector and loop filter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slicer decides ``d(y) = +1`` for ``y >= 0`` and ``-1`` otherwise. The phase detector is of the Mueller and Müller kind:

``e = y_last * d(y) - y * d(y_last)``

The loop filter has the gains kp and ki (0 to 7) of the LOOP register:

``F' = sat24(F + (e << ki))``

``S = P + (e << kp) + (F' >>> 8)``

The loop step uses kp and ki as the LOOP register holds them in visit cycle 6.

The sign is such that a sampling point late on the signal gives a positive ``e`` on average, which increases ``P`` and so the delay, and moves the read position earlier.

Phase wrap
~~~~~~~~~~

The frequency term carries any residual difference between the tape's bit rate and the sample rate, so the phase can drift without bound. It is therefore wrapped by one whole sample:

- If ``S >= 65536``, the new phase is ``S - 65536``, the delay falls by one sample, one input sample is skipped, skip pending is set and the skip count increments.
- If ``S < -65536``, the new phase is ``S + 65536``, the delay rises by one sample, the next output repeats the current one, repeat pending is set and the repeat count increments.
- Otherwise the new phase is ``S``.

The result is then saturated to -65536 and 65535.

The drive must keep the tape's bit rate at or below the sample rate (10 MS/s or 12.5 MS/s) over its whole speed tolerance. The loop then drifts toward smaller delays, and only repeats occur, which are marked invalid. A skip loses one recorded bit, which the detector is told through det_lost with the next valid sample.

Loop step
~~~~~~~~~

Each visit makes exactly one of these steps at the end of visit cycle 6:

1. In the period of a lane start, every register of the channel but H, R and the counts is cleared.
2. If the lane's run bit is clear, nothing changes.
3. If repeat pending is set, it is cleared. The output is invalid and the loop does not change.
4. If the interpolated sample is not valid, nothing changes.
5. If primed is clear, the last sample becomes ``y`` and primed is set.
6. Otherwise ``F``, ``P`` and the last sample are updated as above, skip pending takes the value of this update's skip, and repeat pending is set on a repeat.

A visit's output is valid when the run bit is set, the interpolated sample is valid and repeat pending is clear. det_lost is set on a valid output whose skip pending was set.

Reset of loop state
~~~~~~~~~~~~~~~~~~~

A lane start clears the loop of its channels, so each channel acquires its phase afresh from valid samples. Until a channel's delay line holds every sample that its filter uses, its output is invalid, its neighbor terms are zero and its loop is frozen.

Tap store
---------

The tap store (``tap_store``) holds the tap sets of 16 bands for all 32 channels in two banks, A and B, each a 512x32 SRAM with one word per channel at address ``band * 32 + channel``. One bank is live and the other is the shadow. After reset bank A is live, band 0 is selected and the cancellers' taps are zero, and they stay zero until the first swap or band change.

Register writes and reads of the tap range use port 0 of the shadow bank. A swap command exchanges the two banks. A swap, and a change of band, start a copy of the current band's 32 words from the live bank into the cancellers' flops.

Copy
~~~~

The first read of a copy is issued in the cycle after the one at whose end the live bank or the band changed. Channel ``j`` (0 to 31) is read through port 1 of the live bank in copy cycle ``j``, the word is registered at the end of the next cycle, and it is written into channel ``j``'s tap flops at the end of the cycle after that. A channel therefore changes its whole tap set at once, between two of its samples. The copy is busy from its first read cycle to its last write cycle.

If a swap or a band change occurs during a copy, the copy starts again from channel 0 in the next cycle, with the band and live bank as they then are, and words already read but not yet written are dropped. The word written at the end of that cycle is kept. Register writes to the shadow bank never meet a copy, which reads only the live bank.

Servo decoder
-------------

The servo decoder (``servo_dec``) uses the servo samples of lanes 0 and 3. It works in periods in which both lanes took a word. In other periods it holds its state, and a start of either lane clears the whole pulse history of both readers.

The servo pattern has forward and backward stripes. A forward stripe gives a positive pulse and a backward stripe a negative pulse. Pulses are found in the period's first cycle (slot 1), with the threshold held then. A positive pulse is a sample ``v >= threshold`` whose previous sample on the same reader was below the threshold. A negative pulse is a sample ``v <= -threshold`` whose previous sample was above ``-threshold``. The previous sample after a start is taken as zero.

A pulse's time, in eighths of a sample and modulo 2^16, is ``8 * period + latency`` of its lane, which removes the lanes' different latencies. Intervals are therefore taken modulo 8192 periods.

Position
~~~~~~~~

On reader 0, a positive pulse that follows a positive pulse and a negative pulse gives the intervals ``A`` (from the earlier positive to the negative pulse) and ``B`` (between the two positive pulses). The lateral position is

``position = min(65535, floor(A * 65536 / B))``

computed by a sequential divider in 16 cycles. A negative pulse before any positive pulse is ignored, and a later negative pulse replaces an earlier one. The negative pulse must come after the earlier positive pulse, because each positive pulse clears it.

Skew
~~~~

When the position is measured, the skew is ``D = t0 - t3``, taken as a signed 16-bit value, where ``t0`` is the time of this positive pulse on reader 0 and ``t3`` that of the latest positive pulse on reader 3 (a pulse of reader 3 in the same period counts as earlier, so ``D`` can be slightly negative). If ``2D > B``, ``B`` is subtracted. No measurement is made until reader 3 has given a positive pulse since the last start. A positive skew means that reader 0 sees the pattern later than reader 3. The divider is busy in the 16 cycles after the first cycle of the period in which it started. A positive pulse that arrives while it is busy updates the pulse history but makes no measurement. A ratio with ``A >= B``, which includes ``B = 0``, gives 65535.

Outputs and band
~~~~~~~~~~~~~~~~

trk_valid is high for one cycle, and trk_position and trk_skew take the new values, in the cycle 17 cycles after the first cycle of the period in which the pulse was taken (the cycle with slot 1). The band is updated at the end of that cycle, with the hysteresis held in that cycle. With ``b`` the current band and ``c = position >> 12``, the band becomes ``c`` if ``c > b`` and ``position >= 4096 (b + 1) + hysteresis``, or if ``c < b`` and ``position < 4096 b - hysteresis``. A band change starts a tap copy. The band is 0 after reset.

Register port
-------------

The register port (``reg_port``) takes requests on buf_clk with a four-phase handshake and makes each access in core_clk. Its interface and register map are given in the interface specification.

Handshake
~~~~~~~~~

On the buf_clk side the port is idle until reg_req is high, reg_ack is low, the core_clk side is out of reset (seen through two flops), and the acknowledge from core_clk is seen low (through two flops). It then holds address, data and direction and raises its request to core_clk. When the acknowledge from core_clk is seen high, reg_rdata takes the read data and reg_ack rises. When reg_req is seen low, reg_ack falls and the request to core_clk is dropped. The request is also dropped when the core reset is seen while reg_ack is high, so that core_clk does not make an acknowledged access again after its reset. A new request is accepted only after the acknowledge from core_clk has been seen low.

buf_rst_n clears both synchronizers of the buf_clk side. The core reset is then taken as ended and the acknowledge as low, so a request is accepted at the third buf_clk edge after buf_rst_n is released. The address, data and direction registers have no reset. They load whenever the port is idle and reg_req is high, which includes the cycles of buf_rst_n, so the requester must keep reg_req low then.

On the core_clk side, let ``c0`` be the first cycle in which the request, through two flops, is seen high while the side is idle. Address, data and direction are registered at the end of ``c0``. The access cycle is ``a = c0 + 2``. A write takes effect at the end of cycle ``a``. A read returns the value that the register holds during cycle ``a``. The acknowledge rises at the end of cycle ``a + 2`` if the request is still seen high in that cycle, and falls at the end of the first cycle in which the request is seen low. An access whose request buf_rst_n has dropped is therefore completed without an acknowledge, and its read data register keeps the value until the next access, since it has no reset.

Internal register bus
~~~~~~~~~~~~~~~~~~~~~

In core_clk, ``reg_port`` drives a bus to every unit. reg_busy is high in cycles ``a - 1`` to ``a + 2``, reg_access is high in cycle ``a`` only, and reg_write, reg_addr and reg_wdata are stable in cycles ``a - 1`` to ``a + 2``. Each unit decodes its own addresses. A unit drives its read data during cycle ``a + 2`` and zero for every address that is not its own, and reg_port takes the OR of all units at the end of cycle ``a + 2``. reg_port itself holds the ID, CONTROL, LOOP and SERVO registers. It holds kp and ki of LOOP once for each engine, so that each copy can be placed beside its engine's loop step. Every copy has the same reset and takes the same writes, and a read returns the copy of engine 0.

Pass-through
------------

The pass-through (``bm_pass``) carries bm_in_data, bm_in_be and bm_in_valid to bm_out_data, bm_out_be and bm_out_valid through two buf_clk register stages, so an input appears at the outputs two cycles later. Stage 1 is placed in the west half and stage 2 in the east half, nearer the outputs, because the output leg has the smaller budget. Only the valid bit of each stage is reset.

Clocks, modes and resets
------------------------

============ ================== ==================== ============================================
Clock        Period             Source               Contents
============ ================== ==================== ============================================
core_clk     10 ns or 12.5 ns   SoC clock generator  every unit but the lane front ends and buf_clk logic
rx_clk0..3   20 ns or 25 ns,    AFE k                capture, framing, FIFO write side of lane k
             DDR
buf_clk      10 ns              buffer manager       pass-through stages, register port handshake
============ ================== ==================== ============================================

The six clocks are asynchronous to each other. The AFE sample clocks and core_clk are derived from one board reference, so each lane delivers exactly one word per period on average. A lane whose clock leaves that relation overflows or underruns its FIFO, which is counted and followed by a realignment of that lane alone.

In mode ``func`` every clock runs at its rate, and scan_en and test_mode are 0. In mode ``shift`` every clock runs at 25 MHz (40 ns), and scan_en and test_mode are set before the shift starts and held for all of it. Both are timed in that mode as asynchronous inputs, bounded at 10 ns like the resets.

Resets
~~~~~~

Each clock has its own active-low reset, core_rst_n, buf_rst_n and rx_rst_n0 to rx_rst_n3, asserted asynchronously and released through a two-flop reset synchronizer of its own domain. The domain's logic leaves reset at the second edge of its clock after the release. In test_mode the synchronizers are bypassed. Every reset must be held for at least four cycles of every clock it reaches, that is, 100 ns for core_rst_n and rx_rst_nk and 40 ns for buf_rst_n in the 80 MHz grade, and 80 ns and 40 ns in the 100 MHz grade.

No reset clears a flop of another domain. Instead each domain sees the other domain's reset through a two-flop synchronizer of its own, and uses it to stop its transfers and clear its side synchronously. The pointers and the overflow flag cross through three stages, so the stop always arrives no later than a pointer that the other side's reset has moved.

====================== ============================================================================================
Reset alone            Effect
====================== ============================================================================================
core_rst_n             every core_clk unit is cleared, and the registers take their reset values. Each lane FIFO's
                       write side is flushed while the reset is seen, and framing is kept. Every lane is stopped
                       and starts again as words arrive. A register request waits (see the interface specification)
buf_rst_n              the pass-through's valid bits and the register port's buf_clk side are cleared. reg_ack is
                       low. An access already passed to core_clk is completed there, and nothing else changes
                       (see the interface specification)
rx_rst_nk              lane k's capture, framing and FIFO write side are cleared, and its FIFO's read side is
                       flushed while the reset is seen. Lane k stops, its engine's outputs are invalid and its
                       boundary neighbor terms are zero. The other lanes and the servo decoder (if k is 1 or 2)
                       carry on without a gap. Lane k starts again once it is framed and two words are in its FIFO
====================== ============================================================================================

If rx_clkk is stopped, its write side cannot be flushed. After a core reset the read side may then see words written before it, which it takes and then underruns. Its outputs stay invalid because the lane's filled count does not reach the channels' delay.

Engine clock gates
~~~~~~~~~~~~~~~~~~

Each engine's logic and both its banks run on a clock gate (sky130_fd_sc_hd__sdlclkp with its test enable on scan_en). The gate is open while the lane's enable bit is set, for 32 cycles after it is cleared (so that the pipeline and its valid flags empty), while a tap copy is busy, and while reg_busy is high for an address of that engine's channels. Tap copies and register writes therefore reach a stopped engine.

Memories
--------

========================================= ===================================== ==================================================
Instance                                  Macro                                 Use
========================================= ===================================== ==================================================
g_engine[k].u_engine.u_bank_even, _odd    sky130_sram_1kbyte_1rw1r_32x256_8     delay line of engine k, even and odd words
u_tap_store.u_bank_a, u_bank_b            sky130_sram_2kbyte_1rw1r_32x512_8     tap sets, live and shadow
========================================= ===================================== ==================================================

The macros register their inputs at the rising edge and give read data after the falling edge, and their models have only a typical view. Port 1's data pins and addr1[0] lie on the macro's top edge, addr1[7:4] on its bottom edge, and addr1[3:1] and csb1 on its east edge, so the read address of every delay bank travels down the gap east of the bank, about 0.5 mm, and that wire is budgeted in visit cycle 0. The channel number, known a cycle ahead, drives addr1[7:5]. In test_mode the chip selects are held inactive.

Floorplan
---------

The macros fill most of the area, so the floorplan follows them. Each engine forms a column, with its even bank below its logic and its odd bank above it, so both banks' read data faces the engine. From south to north the core holds these bands:

================== ============ ===================================================================
Band               Height (um)  Contents
================== ============ ===================================================================
south band         about 120    lane receivers under their pins, FIFOs, delay-line write data
south macro row    416.5        even banks of engines 0 to 3 (R0), tap bank A (R0) at the east end
middle band        about 775    engines, channel state, cancellers, servo decoder, lane aligner,
                                tap copy, register port, pass-through
north macro row    416.5        odd banks of engines 0 to 3 (MX), tap bank B (MX) at the east end
north band         about 120    register port handshake, output registers
================== ============ ===================================================================

The end macros sit 20 um in from the west and east core edges, because their west and east edges carry pins, and that strip is a placement blockage. The macros block met1 to met4, so every signal goes around them, and the pass-through crosses the middle band in its middle third, stage 1 in the west half and stage 2 in the east half.

Each lane's capture flops sit at its pins. The placer keeps them in a region of their own, six rows high and 30 um wider on each side than the lane's pin group, just above the four free rows along the south edge, and the lane's other logic takes the region around it. In release 1.3 the lane's region alone held them, and the placer drew lane 3's frame flops 130 um and 270 um west of their pin, towards the lane's reset mux and the scan input of chain 3, which the falling-edge frame flop heads. The frame input then ran 240 um to its capture flop, and the lane's capture skew rose from 0.066 ns to 0.402 ns.

Spare cells
~~~~~~~~~~~

Spare cells are part of the floorplan, so that a fix found after the base layers are made can be made in metal alone. They are placed and fixed before the first placement, in 96 clusters of 13 cells (11 in a cluster that gives up its flops), and the placer, repair, resizing and fill work around them. The mix follows what the units are built of. Of the 40,763 cells of release 1.2's synthesized netlist the most used gates are and-or and and-or-invert gates (a22o, a22oi, a21oi: 21%), nand2 (11%), or-and-invert gates (o21ai: 8%), xor2 and xnor2 (5%) and nor2 (3%), and a cluster has one of each of these kinds and a 2:1 mux, for which the and-or gates stand in at synthesis. Inverters and buffers come in two strengths, because repair adds most of them (17% of the routed cells) and a fix most often needs one. The 9,846 flops are scan flops without reset (sdfxtp, 55%) and with reset (sdfrtp, 44%), and a cluster has one of each unless it gives up its flops, as described below. The 80 set flops (sdfstp) and the four falling-edge capture flops are not matched, because a reset flop with inverters on its data input and output, or on its clock, does the same.

========================= ===================================================================
Cluster cell              Kind
========================= ===================================================================
inv_2, inv_4              inverters of two strengths
buf_2, buf_4              buffers of two strengths
nand2_2, nor2_2           two-input gates
a21oi_2, o21ai_2          and-or-invert and or-and-invert
mux2_1, xor2_1            2:1 mux and exclusive or
sdfxtp_1, sdfrtp_1        scan flops without and with reset
conb_1                    tie cell of the cluster
========================= ===================================================================

A cluster takes two adjacent rows about 26 um long. Its centres follow the bands. The middle band has four rows of 14 clusters, 204.2 um apart in y and 211.7 um in x, so two rows fall in each engine's loop half and two in the rest of the engine, and the spine lies between them. The south and north bands have one row of 12 clusters each, 247.0 um apart, and each of the eight channels between macros has two, at a quarter and three quarters of its height. A point of the middle band then lies at most 147 um from a cluster centre, and a point of the outer bands at most 137 um. Cells that repair puts beside a channel or a macro corner can lie a little farther, so the layout check allows 160 um. With one cluster at a channel's mid height, a repair buffer at its end lay 165 um from the nearest.

=================================== =================================
Figure                              Value
=================================== =================================
clusters                            96, 59 of them with flops
spare cells                         1,174 (1,078 logic, 96 ties), 118 of them flops
area                                10,723 um2
=================================== =================================

Every input of a spare cell is tied to its cluster's tie cell, low, except the flops' resets, which are tied high, and the flops' clocks. A spare flop's data input, scan input and scan enable are therefore held low, so it is on no scan chain and starts and ends no timed path. Outputs are left open. Cell names start with ``spare_`` and the cluster number, then the cell type (``spare_17_nand2_2``), so that a metal-only change can name them. The gates and tie cells are dont_touch, which keeps repair and buffer removal off them. The flops cannot be, because a dont_touch flop stops the tree builder, but with their inputs tied no repair reaches them. The layout check compares every spare's master, place, orientation and ties in the final layout with the plan, and traces each spare flop's clock back through the tree to its clock gate or clock port.

Each spare flop's clock pin is joined, when the floorplan creates it, to the clock of the registers that the plan puts around its cluster. The tree builder then builds and balances its leaf with theirs, and a later change that uses the flop only takes its data input off the tie net. The rule follows the cluster's band and column. Columns 0 to 3 hold the engines and their lanes and column 4 the tap banks, and each column reaches halfway across the gaps beside its banks.

=========================================== ====================== ===============================================
Clusters                                    Clock of their flops   Registers around them
=========================================== ====================== ===============================================
middle band, columns 0 to 3                 engine k's gated clock engine k, its loop step and canceller
south band, columns 0 to 3                  rx_clkk                lane k's receiver
north band, within 150 um of reg_ack        buf_clk                register port handshake
north band elsewhere, column 4, channels    core_clk               servo decoder, tap copy, output registers,
between macros                                                     bank write staging
=========================================== ====================== ===============================================

A lane's receiver holds 400 to 444 registers. 376 to 420 of them are on rx_clkk: the capture flops, the framing, the word assembly and the FIFO's storage and write pointer. The other 24, on core_clk, are the FIFO's read position, its read pointer and the synchronizers. A fix to a lane is most likely in its framing or its write side, where its control lies, and needs an rx_clk flop, so the south band's clusters are on the lane's rx_clk.

A spare flop far from every register of its clock would need a long new wire for its data and output and would add a lone leaf to the tree. After the first global placement, a cluster whose flops' clock reaches no other register within 160 um of the cluster's centre, the reach that the layout check allows, therefore gives up its flops and keeps its gates. The placement decides it, and the plan is written again. In release 1.4's layout 37 of the 96 clusters give up their flops, most of them in the north half of the middle band, in column 4 and at the ends of the outer bands, and 118 flops remain, each on a clock tree (run release-1.4).

In release 1.3's first run the floorplan script connected only the inputs that the library marks as signal pins. A flop's clock pin is marked as a clock pin, so the 192 spare flops' clock pins were left open, not tied low as this section then said, and the sign-off's structure check counted them as undriven.

Clock structure
---------------

core_clk enters at the middle of the north edge. A root buffer below the pin drives a wire down the channel between engine columns 1 and 2 to 22 branch buffers in the middle band, and each branch buffer drives its own wire on met3 and met4 to one tap. The taps are the four engine clock gates (sky130_fd_sc_hd__sdlclkp_4, with a clock buffer beside each that takes its load) at their columns' branches, where the middle band's center line crosses the column, the four clock gates of the tap banks' ports, and one buffer for each group of ungated registers, a group in each band of each column where there are such registers. A spare flop on core_clk joins the group of its nearest register, so that no group holds spare flops alone, and in release 1.4 there are 11 groups. The tree builder makes only the leaf trees below the taps. Their leaf clusters hold at most 16 sinks and their wires may run up to 500 um between two cells of a tree. Left to its own choice, the tree builder gave an engine's leaves up to 32 registers and put an inverter pair on the way from the gate's buffer to the middle of the engine's registers in some placements and not in others, and the slowest engine set the whole trunk up to 0.33 ns later (run clock-3). The taps are then balanced three times, after the tree on placement estimates, on the first global routes, and on the routed layout extracted with the kit's slow-corner rules: a tap that ends early gets clock delay cells ahead of its branch buffer, and the sizes of the branch buffer and of the buffer that drives the leaf tree trim the rest. An engine's tap is judged on its registers alone, since its banks' branches are balanced to follow them. Run clock-tree-1 records the attempts that led to this trunk, and run clock-2 those that led to the bank branches.

Each engine's clock gate also clocks that engine's two banks, and their clock pins are part of the engine's register tree, not of a separate macro tree, so that the banks and the engine registers that talk to them see the same insertion delay. Every bank clock pin is taken off before the tree is built. A pin with a leaf of the engine's tree whose driver lies within 100 um, which is the read port's pin of the even bank (clk1, on its north edge), is hung on that leaf once the tree is built. The other three pins of each engine lie 0.6 to 1.1 mm of wire from the engine's clock gate: the even bank's write port (clk0, on its south edge in the south band), and the odd bank's read port (clk1, on its south edge at the north end of the middle band) and write port (clk0, on its north edge in the north band). Each of these twelve pins gets a branch of its own from the engine's gated clock. A source buffer beside the gate drives a wire on met3 and met4 to a pin buffer 10 um off the macro edge, which drives the pin alone. The branch is balanced after the trunk, each time the trunk is balanced, against the mean insertion delay of the engine's registers at the slow corner: a delay cell ahead of the source buffer takes the bulk, and the sizes of the two buffers trim the rest to within 30 ps.

The branch is sized from the engine's leaf tree. In release 1.2.1's layout the registers lay four to five buffer levels below the gate, 1.16 to 1.34 ns after its output at the slow corner, while a source buffer, up to 1.2 mm of wire and a pin buffer take 0.54 to 1.10 ns. One delay cell of 0.2 to 0.9 ns ahead of the source buffer makes up the difference (clkbuf_1 in six branches, clkdlybuf4s25_1 in five and clkdlybuf4s50_1 in one). The wire between the buffers adds 9 to 63 ps, and the rest of the branch is cells, so the branch scales with the corner nearly as the leaf tree does. The planned figures and those of release 1.2.1's layout on the sign-off's extraction:

=========================================== ================== ================== ====================
Figure                                      ss_100C_1v60       ff_n40C_1v95       Plan
=========================================== ================== ================== ====================
engine clock gate output                    1.667 to 1.892 ns  0.596 to 0.666 ns
engine registers, earliest to latest        2.959 to 3.075 ns  1.057 to 1.124 ns  within 0.2 ns
engine registers, mean                      3.024 ns           1.093 ns
far bank clock pins                         2.905 to 3.101 ns  1.012 to 1.141 ns  register mean, 30 ps
wire from source buffer to pin buffer       9 to 63 ps         5 to 41 ps         600 to 1,215 um
skew over every register and SRAM clock pin 0.222 ns           0.181 ns           about 0.3 ns
latest sink                                 3.127 ns           1.193 ns           at most 3.5 ns
=========================================== ================== ================== ====================

Every buffer that drives clock pins itself keeps its output edge within 0.22 ns at the slow corner while the balance sizes it, which holds the pins within the sign-off's 150 ps at the typical corner. On the routed layout the branches are only resized, because the extraction of a net no longer holds once a cell is inserted into it.

At the slow corner core_clk's insertion delay must be at most 3.5 ns and its skew at most 0.7 ns over every register and SRAM clock pin. Each rx_clkk drives a tree local to its lane, with an insertion delay of at most 3.0 ns, and the spread over a lane's pins of pin-to-D delay less clock-pin-to-CK delay must be at most 0.6 ns. Every lane input enters through the same delay cell (sky130_fd_sc_hd__dlygate4sd3_1), which stands beside the lower of its pin's two capture flops, so that scan shift, which times the lane inputs from 0 ns after the lane clock's mean arrival, has hold margin without padding some pins of a lane and not others. buf_clk drives the register port and the two pass-through stages.

Power grid
----------

The grid uses met1 rails, met4 vertical straps between the macros, and met5 horizontal straps over everything. Each macro's met4 supply pins (vccd1 and vssd1) join the met5 straps. The block is fed only at the west and east ends of its met5 straps, where the chip's straps meet it, and the static drop must stay within 3% on each rail. Each delay bank is taken at 6 mW and each tap bank at 2 mW in the 80 MHz grade, and at 7.5 mW and 2.5 mW in the 100 MHz grade.

Sizes and margins
-----------------

============================== =====================================================================================
Quantity                       Derivation
============================== =====================================================================================
throughput                     32 readers at 10 MS/s give 320 MS/s, which is 4 samples per 80 MHz cycle, and
                               at 12.5 MS/s 400 MS/s, 4 samples per 100 MHz cycle
lane word                      eight data samples and one servo sample of 8 bits give 72 bits per sample period
                               (100 ns or 80 ns)
lane input window              a bit lasts half an rx_clk period (12.5 ns or 10 ns) and is valid 3.0 ns either
                               side of its edge, so it changes between 3.0 ns and 9.5 ns or 7.0 ns after the
                               previous edge
FIFO depth                     one word in reserve, one arriving per period, and up to seven cycles of arrival
                               jitter need three words; the fourth absorbs a lane running slightly fast before
                               the overflow is counted
delay line                     256 samples a channel, eight channels in 64 words of 32 bits, split by parity
                               into two 256x32 banks
delay range                    the filter spans four samples ending at least one sample before the newest, so
                               the largest delay is 256 - 6 = 250 samples (Dq at most 16000)
head offset                    14 bits of 1/64 sample cover the whole delay range
tap banks                      16 bands times 32 channels give 512 words of four 8-bit taps
timing loop                    the phase is read in visit cycle -1, and its next value is formed from the sums
                               registered at the end of cycle 6 and read in the next visit's cycle -1, so the
                               loop closes in 8 cycles, the channel's revisit
phase                          17 bits hold one sample either side of zero at 2^16 per sample, which leaves
                               2^10 steps per 1/64 sample for the loop's proportional and integral terms
core outline                   the macros take 2.095 mm2, and with the cells of the 10 ns netlist they fill 46.3% of
                               a core of 680 rows that is 1.6 times as wide as it is tall (die 2,992.96 x 1,870.6 um,
                               within 1% of the die area fixed at RTL freeze)
macro gaps                     four 479.78 um delay banks and one 683.1 um tap bank in a row, 20 um in from each
                               core edge, leave gaps of about 80 um, above the 60 um seen to route on this kit
============================== =====================================================================================

Test
----

Every flop is a mux-D scan flop. There are 16 chains, which leave out only the spare flops of the floorplan, whose scan inputs are tied off in their clusters, and no chain crosses a clock domain, so no lockup latch is needed. Chains 0 to 3 hold lane k's rx_clkk flops, headed by its falling-edge capture flops. Chain 4 holds the buf_clk flops, and chains 5 to 15 the core_clk flops, each under about 1,000 flops. No chain ends on the first stage of a synchronizer.

Verification
------------

The top-level testbench is self-checking. A cycle-accurate reference model of this specification generates the stimulus and the expected outputs of each of its twelve runs. The testbench compares the detector and track outputs in every core_clk cycle, the acknowledge edge and read data of every register transfer, and the pass-through outputs in every buf_clk cycle. The sign-off command measures line and branch coverage over all runs and counts the mutants of the RTL that some run catches.

The model writes the twelve runs at each grade, into tests/cases at 80 MHz and into tests/cases_100 at 100 MHz, which the testbench reads with +cases=tests/cases_100. The 100 MHz runs are the 80 MHz runs with the times of the tape, the lanes, core_clk and the run's events scaled by 0.8, so every run makes the same core_clk cycles and the same tape samples at both grades. buf_clk keeps its 10 ns period, so a register transfer takes fewer core_clk cycles at 100 MHz. The two slow lanes of the run slot_arrival keep their period 4 ps long, which is 160 ppm at 80 MHz and 200 ppm at 100 MHz. Where a time in this section is not given for each grade, it is that of the 80 MHz grade.

The runs buf_reset and core_reset end with a sweep of their reset across register transfers. In each trial a read or a write of SERVO is made, and the reset is asserted at a time after reg_req rises that grows by a fixed step from trial to trial, from before the request is sampled to after the acknowledge falls. There are 105 reads and 105 writes for each reset, and every phase of the interface specification's section Transfers under reset is met by at least eight of each. After each release a write of HEAD_OFFSET comes in the first buf_clk cycle, and reads of that HEAD_OFFSET and of SERVO follow, so that the acknowledge and read data of every transfer and the value of both registers are checked. In these runs buf_clk runs 0.1% fast, so that the edges of buf_clk and core_clk take every offset to each other over the sweep, and the lanes are held in reset. The trials are spaced in buf_clk cycles, so the sweep lasts as long at both grades. The requester drops a transfer that buf_rst_n cuts off. The core_reset sweep adds 80 trials with a requester that keeps reg_req high for 30 buf_clk cycles after reg_ack, with core_rst_n asserted from shortly before the core_clk acknowledge to well inside that hold. For each trial the model's outcome is also checked against the tables of the interface specification when the runs are generated.

==================================== ====================== ======================
Reset sweep                          80 MHz                 100 MHz
==================================== ====================== ======================
transfer span                        175.0 to 187.4 ns      155.0 to 164.8 ns
offset step, last offset             1.9 ns, 197.6 ns       1.52 ns, 158.1 ns
reset width, core_rst_n              100.1 to 111.7 ns      80.1 to 89.4 ns
reset width, buf_rst_n               40.1 to 51.7 ns        40.1 to 49.4 ns
slow requester, core_rst_n asserted  20 ns before to 148 ns 16 ns before to 118 ns
                                     after the acknowledge  after the acknowledge
==================================== ====================== ======================

Each reset is applied alone in mid-traffic, and a register access or lane word follows in the first cycle after it ends:

============ =============================================== ===============================================
Reset        Asserted in mid-traffic                         Access in the first cycle after it ends
============ =============================================== ===============================================
core_rst_n   core_reset (lanes running, and the port sweep)  core_reset (a write in the first buf_clk cycle)
buf_rst_n    buf_reset (lanes running, and the port sweep)   buf_reset (a write in the first buf_clk cycle)
rx_rst_nk    rx_reset (each lane once, the others running)   rx_reset (the AFE sends a bit at every edge)
============ =============================================== ===============================================

The servo run ends in a gap in the servo pattern that is longer than the 8192 periods over which pulse intervals are taken. No forward stripe follows the one at 179.5 us for 130 frames, and no backward stripe follows the 65th of them. The position is then measured over ``A = 65 * 64 + 6 = 4166`` and ``B = 130 * 64 - 8192 = 128`` periods, so it must saturate to 65535 and select band 15, although ``2A`` exceeds the divider's 13-bit remainder. Bands 1 and 15 are written into bank A, which goes live during the gap.

The run clock_offset ends with four stops of lane 1, whose rx_clk1 runs 4000 ppm fast. Three come in the last stretch before an overflow, where the write side counts four words until each take reaches it. The lane is disabled by a write whose access cycle is a slot 0 at which it takes a word, enabled again 7, 8 and 9 cycles after its stop (8, 8 and 9 at 100 MHz), and must start 24 cycles after the stop with latency 2, which a read of LANE 1 in the next cycle checks. Gaps of 5 and 6 cycles can't be made, because the access of a transfer comes at least 15 cycles (16 at 100 MHz) after one in a slot 0. After the fourth stop the lane is enabled 20 cycles before a slot 0 at which three words wait, and starts there. The assertion read_pointer_steps holds the Gray read pointer to one step per cycle through these starts and drains. ``make lane-fifo-fails`` (in CI) runs clock_offset on a copy of lane_align.sv that drains a disabled lane only from the cycle after its stop, which fails the three reads of LANE 1, and on a copy of lane_rx.sv whose Gray read pointer jumps to the read position, which fails the assertion.

On the RTL of release 1.2, the runs caught 26 of 30 mutants drawn over all modules and 17 of 20 drawn in control logic in the release's sign-off (run release-1.2), and 27 of 30 and 17 of 20 in run grade-2, on the RTL before the change of the lane words. They covered 98.8% of the lines and 97.1% of the branches. Seven mutants survived in one run or the other, for the reasons in the table below. Two of them change an output only for inputs that no top-level run applies, a nonzero R1 tap of channel 31 and test_mode high, and a unit bench catches each. One changes only power, and a unit bench catches it too. The other four change no output for any input that the interface specification allows, so no test can catch them. The sign-off's figures still count all seven, because the unit benches are not part of the sign-off.

The loop frequency F reaches its limits only when the tape runs about 50% off the sample rate. The reference model, with the loop made unstable by kp 0 and ki 7, took F no further than 2.7 million of its 8.4 million in 400 us (``python3 tests/units/loop_reach.py``). The unit bench of the channel state (``make loop-saturation``, in CI) therefore drives two channel-state units alone, engines 0 and 3, and chooses each aligned sample so that the phase detector keeps its sign. It takes F of six channels per unit into both limits and back at every kp and ki, with the phase wrapping both ways, and compares the phase, the frequency, y_valid, y_lost, the delay and every register read in every cycle against the reference model's loop step. Its run fails when a channel misses a limit. ``make loop-saturation-fails`` runs it on three mutants of a copy of chan_state.sv, each of which fails. The clamp of the phase after a wrap is the only part of the loop step that it cannot reach, because one wrap always brings the sum back into range.

The current loop step holds its result and the wrap counts a cycle longer than the loop step of release 1.1, so its registers differ from those of release 1.1. ``make loop-step-side-by-side`` runs release 1.1's channel state beside the current one, as engines 0 and 3, on the same inputs for 200,000 cycles. It steers F of each channel into both limits as the unit bench does, changes kp and ki at random, closes the clock of both units in idle stretches, and makes register accesses in every visit cycle. The delay, y_valid, y_lost and the read data are compared in every cycle, and so are the phase, frequency, last sample, flags and counts of every channel. The run fails when either unit has fewer than 2,000 wraps or 200 saturating updates of either sign, or when fewer than 20 WRAPS clears meet a wrap of their channel or 20 WRAPS reads fall in the cycle after one. ``make loop-step-side-by-side-fails`` runs it on four faults in a copy of chan_state.sv, each of which fails.

No top-level run gives channel 31 a nonzero R1 tap, nor channel 0 a nonzero L1 tap. The reference model writes zero into the taps of a missing neighbor in every tap word, and each grade's twelve runs write channel 31's word 18 times and channel 0's word 18 times, always with those taps at zero (``python3 tests/units/edge_taps.py``). The canceller formula bench (``make canceller-formula``, in CI) therefore drives the four cancellers alone with random tap words, and compares every valid ``y`` with the formula of the section Crosstalk canceller, computed in the bench. It fails when channel 0 or channel 31 has fewer than 500 valid outputs with that tap nonzero. ``make canceller-formula-fails`` runs it on engine 3's last visit without the port, the sign-off's survivor, and on the same change in engine 0, and each fails.

No top-level run sets test_mode. The reset bypass bench (``make reset-bypass``, in CI) runs the whole RTL and resets each of the six clock domains alone, in mode ``func`` and in scan test. The reset that the domain's logic sees must be asserted with the pin, and must end at the second rising edge of the domain's clock after the release in mode ``func`` and at once in test_mode. ``make reset-bypass-fails`` runs it on lane 1's synchronizer without the bypass, the sign-off's survivor, and on a synchronizer of one stage, and each fails.

========================= ================================ ==================================================================
RTL line                  Mutant                           Why no top-level run shows it
========================= ================================ ==================================================================
chan_state.sv:201         bit 19 of F held at 1 in the     With the mutant the detect is also true for F from 0x778000 to
                          top-limit detect of engine 1     0x77FFFF. There F plus a step within 2^14 either way lies between
                                                           0x774000 and 0x783FFF, so bit 23 of the frequency sum is 0, and
                                                           the saturation, which needs both, does not act. The mutant changes
                                                           no value of the loop step for any input, so no bench can catch it.
xtalk_cancel.sv:103       bit 2 of the group held at 1 in  Engine 3's last visit is channel 31, whose right neighbor does not
                          engine 3's decode of its last    exist, so the port gives zero. The mutant weighs a sample of the
                          visit                            engine's own history by channel 31's R1 tap instead. No top-level
                                                           run gives channel 31 a nonzero R1 tap. The canceller formula bench
                                                           (``make canceller-formula-fails``, in CI) and the canceller's
                                                           side-by-side run (``make canceller-side-by-side-fails``, in CI)
                                                           fail on it.
clock_gate.sv:8           the clock gate of tap bank A's   The port is only ever selected in cycles that open its gate, so
                          port 1 is always open            the extra clock edges read nothing and change no output. They
                                                           change only power. The unit bench of the tap store (``make
                                                           tap-gates``, in CI) counts the edges at every tap-bank clock pin
                                                           in every cycle and fails on it.
sync_2ff.sv:13            the second flop of the register  The first flop is still cleared, so the second one can hold the
                          port's request synchronizer is   request only until the first core_clk edge of the reset, where it
                          not reset                        clears. At that edge only reg_write, reg_addr and reg_wdata of the
                                                           internal bus can load the held request. Every unit acts on them
                                                           only while reg_busy or reg_access is set, which the reset clears,
                                                           and every access loads them again in its cycle ``c0``, before
                                                           reg_busy rises. Meanwhile only the deselected port 0 of the tap
                                                           banks sees them. No test can catch the mutant.
sync_2ff.sv:13            the last stage of lane 3's       The synchronizer is reset by the core reset, so a reset of
                          write-pointer synchronizer is    rx_rst_n3 alone never reaches the mutant. The first two stages are
                          not reset                        still cleared, so the last one clears at the first core_clk edge
                                                           of a core reset, and only lane 3's word and arrival slot in the
                                                           aligner can load other values at that edge. The word loads again
                                                           at the next edge, which is still in reset, and neither engine 3
                                                           nor the servo decoder takes a sample from it while their run flags
                                                           are clear. The arrival slot is loaded again by the first word that
                                                           arrives after the reset, and a lane start needs two such words.
                                                           The reset always spans two core_clk edges in mode ``func``, and in
                                                           test_mode the minimum width gives more, so no output can differ
                                                           and no test can catch the mutant.
reset_sync.sv:19          the reset synchronizer of lane 1 The mutant differs only when rx_rst_n1 is released while test_mode
                          is never bypassed                is high, and lane 1 then leaves reset two rx_clk1 edges later.
                                                           test_mode is static and high only in scan test, and no top-level
                                                           run sets it. The reset bypass bench (``make reset-bypass-fails``,
                                                           in CI) fails on it.
reg_port.sv:133           reg_wdata of the internal bus    The mutant inverts the load of reg_wdata alone. reg_wdata is acted
                          loads in every cycle but ``c0``  on only in cycle ``a`` of a write, where it then holds the held
                                                           data of cycle ``a - 1``, which equals that of cycle ``c0`` unless
                                                           a request is accepted between the two. A request is accepted while
                                                           the core_clk side is idle, or after buf_rst_n has cut off an
                                                           access. In the second case it is accepted no earlier than 60 ns
                                                           after buf_rst_n was asserted. The request of the cut-off access is
                                                           seen low from the second core_clk edge after the assertion, so its
                                                           cycle ``a - 1`` ends within three core_clk cycles of the assertion
                                                           (37.5 ns and 30 ns). The held data would also load during
                                                           buf_rst_n with reg_req high, which the interface specification
                                                           forbids. No test can catch the mutant.
========================= ================================ ==================================================================

The lines and branches that the top-level runs leave uncovered are the saturation of F (chan_state.sv:345 and 348) and the saturation of the wrap counts at 255 (chan_state.sv:424 and 425), which the unit bench and the side-by-side run reach, the 8-bit saturations of the interpolator and the canceller (interp_engine.sv:238 and 239, xtalk_cancel.sv:273), which the workload's levels never reach, and the bypass of the reset synchronizers in scan test (reset_sync.sv:19), which the reset bypass bench reaches.

The lane words load at every slot 0, whether or not the lane takes a word, so that their registers differ from those of release 1.1 in periods whose run bit is clear. ``make lane-align-side-by-side`` runs release 1.1's lane receivers and aligner beside the current ones on the same lane pins and core inputs for 400,000 core_clk cycles. Each lane sends samples back to back with random gaps and stray frame marks, at a rate that changes at random between 6% slow and 6% fast, so that its FIFO runs dry and overflows. The lane resets, the core reset, the lane enables and the register accesses change at random. Release 1.1's aligner drained a disabled lane only from the cycle after its stop, so its copy is drained in the slot 0 of the stop as well. Every output of the aligner and the receivers is compared in every cycle, and each lane word while its run bit is set. The run fails when it sees fewer than 20,000 words taken, or fewer than 20 starts, underruns, overflows, flushed or disabled slots. ``make lane-align-side-by-side-fails`` runs it on two faults in copies of lane_rx.sv and lane_align.sv, a word loaded at slot 1 and a start that takes the newest word, each of which fails.

RTL status
----------

The RTL was frozen at commit 0be05dd, after the placed timing of the first layouts had called for its last changes. A later change of the RTL needs a reason from a report, a review or a failing test, given in its commit.

Release 1.0 (commit 07dac22) kept that RTL. Its register port made an acknowledged access a second time when the requester kept reg_req high until core_clk had left a core reset, and the next transfer could then complete on that second access without being made. ECO 1 withdrew the acknowledged request, as the section Handshake states, as a patch on a copy of the RTL and two gates on release 1.0's routed database (run eco-1), and release 1.0.1 (commit 853a8dc) is release 1.0 with ECO 1.

Release 1.1 carries ECO 1 in the RTL, with the slow requester's trials in the core_reset run. Its other RTL changes have these reasons: the canceller's visit cycles 3 to 5 and the loop step were restructured because the placed design missed core_clk by 2.69 ns before timing repair (run place-3, reviewed as design review C1 to C5), and each port of each tap bank has a clock gate because the SRAM model draws its clock energy on every edge while the tap banks are idle nearly always (run area-1). The function, the throughput and the bench runs are those of release 1.0.1.

Release 1.2 changes the RTL for the 100 MHz grade, because the placed design of release 1.1's RTL missed a core_clk period of 10 ns by 0.933 ns before timing repair (run grade-1). The read address, the canceller, the loop step with the copies of kp and ki, and the loading of the lane words were restructured after a review of each change (design review G1 to G17, run grade-2), and the interpolated sample is reset with its valid flags. Every output is that of release 1.1 in every cycle, and the bench runs of the 80 MHz grade are those of release 1.1.

Releases 1.2.1 to 1.3.1 keep release 1.2's RTL. Release 1.4 changes the read side of the lane FIFO for two faults that the bench run clock_offset and the assertion read_pointer_steps now show on that RTL (run lane-fifo-1). A lane whose enable bit is clear at a slot 0 is drained in that slot 0, and the Gray read pointer that crosses into rx_clk follows the read position one step per cycle. The other bench runs and every other output are those of release 1.3.1.
