=====================
crx specification
=====================

The block ``crx`` is the LE Coded PHY receiver of a Bluetooth Low Energy capture ASIC. It
takes 8-bit phase samples of up to ``CHANNELS`` BLE channels from the channelizer on its west
edge, finds packets on the live stream, stores each packet's samples, decodes every packet a
second time from the store with coherent demapping and a Viterbi decoder, and sends one
packet record per packet to the capture DMA on its east edge. A packet whose CRC fails is
followed on the same stream by its stored samples, so that the host can decode it again
offline. The host configures the block and reads its counters over an AHB-Lite port on the
north edge.

The block is one flat level in sky130hd, timed at the slow corner (ss, 1.60 V, 100 C) with
clk_core at 80 MHz for the speed grade ``crx`` and at 100 MHz for ``crx_fast`` (see Speed
grades). It holds nine 512x32 sample banks and one 256x32 context memory, all of them the
kit's ``sky130_sram_*_1rw1r`` macros. The derivative ``crx_deep`` builds each bank from two
512x32 SRAMs, for a store twice as deep, on an outline of its own (see crx_deep).

The ports, the register map and the record formats are defined in the interface document
(crx interface, all sections). This document defines the behaviour behind them.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Module
     - Clock
     - Function
   * - ``crx_clocking``
     - clk_core
     - Divider counter, three matched clock gates (clk_core, clk_acq, clk_bit), reset
       synchronizers, the ``acq_phase`` and ``bit_phase`` flags
   * - ``crx_ingress``
     - clk_acq
     - Registers the west port, cuts the phase to 4 bits and routes each sample to its
       channel's unit
   * - ``crx_first_pass`` (one per channel)
     - clk_acq
     - Phase discriminator, preamble and coded access-address correlation, coarse
       frequency, phase and timing, the hit, packing of eight samples per word
   * - ``crx_write_path``
     - clk_core
     - Takes words and hits from the first pass and record words from the packet decoder,
       allocates contexts and pages, and writes through the banks' port 0
   * - ``crx_context_manager``
     - clk_core
     - Context memory, the 32 contexts, link table, free list, reservations and record
       pages, and the schedule of header runs, full runs and page releases
   * - ``crx_bank_arbiter``
     - clk_core
     - Port 1 of every bank: second pass first, output second, the read capture registers
       and the word multiplexers
   * - ``crx_second_pass``
     - clk_core
     - Run control, coding-indicator decision, the 4:1 soft-bit register
   * - ``crx_demapper``
     - clk_core
     - Coherent demapping at S=8 and S=2 with early, on-time and late windows, the
       carrier loop and the timing tracker (inside ``crx_second_pass``)
   * - ``crx_viterbi``
     - clk_bit
     - Radix-4, 8-state Viterbi decoder for the K=4 code, two trellis stages per cycle
   * - ``crx_packet_decoder``
     - clk_bit
     - Dewhitening, CRC-24, header result and record words
   * - ``crx_output``
     - clk_core
     - Sends records and exports on the east stream and requests page releases
   * - ``crx_ahb_slave``, ``crx_async_fifo``, ``crx_registers``
     - hclk, clk_core
     - AHB-Lite slave, a Gray-pointer FIFO each way, and the register file

The wrappers ``crx_clock_gate`` (sdlclkp), ``crx_sync`` (two flops), ``crx_reset_sync``,
``crx_sram_512x32`` and ``crx_sram_256x32`` are the only modules that instantiate kit cells.
Grouping modules (``crx_store``, ``crx_bit_decoder``, ``crx_host``) only connect their units.

Size
====

``CHANNELS`` is set in the package ``crx_pkg``. The plan allows 3 to 6 channels and sized
the block at about 38,000 cells. The first full synthesis counted the cells, and
``CHANNELS`` was then set to the value that comes nearest that size.

.. list-table::
   :header-rows: 1

   * - Run
     - CHANNELS
     - Cells
     - Registers
   * - 03
     - 4
     - 27,746
     - 8,613
   * - 04
     - 6
     - 33,652
     - 10,987

Each first-pass unit takes about 1,930 cells, so even six channels leave the block about
4,300 cells under the planned figure. The planned size of the block is therefore 33,700
cells with six channels. Cell counts include the ten macros and exclude taps, fill and the
buffers that placement adds.

RTL freeze
----------

The RTL is frozen as of run 05. The die is 3432.06 x 2146.08 um, an area of 7,365,480 um2
(die_area_um2 in the sign-off of run 05). Every later change to the RTL cites the report,
review finding or failing test that calls for it. Two have followed, a third was a
functional ECO on the routed layout of release 1.1, and release 2.0 took that ECO into the
RTL with a power change:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - The first-pass clock gates are open while reset is asserted.
     - Bench runs from a random start state failed at seeds 1 and 4, since a reset held
       from power-up left the gated registers at their start values (run 06).
   * - The first pass's ``phase_history``, ``center_phase`` and ``peak_phase`` are declared
       [6:0] instead of [7:1], with no change of function.
     - The sign-off's register comparison paired their bits off by one (review finding
       RV-2); the equivalence check proves the netlist equal to the RTL.
   * - ECO 1 (release 1.2, a patch on the frozen RTL): one commit flop takes each FIFO
       push, the slave's address and direction lose their reset, and the register file and
       the FIFOs' clk_core sides take the core reset through a synchronizer.
     - A reset that asserted inside the setup window of a push could leave a FIFO entry
       partly written (review finding SR-2, widened in ECO-1).
   * - Release 2.0: ECO 1 is part of the RTL, and each SRAM port's clock is gated by its
       select.
     - Power: the SRAMs took 43 of the block's 72 mW on the workload, almost all of it on
       edges of unselected ports (see Power).

Data flow
=========

Rates
-----

Every channel delivers 2 Msps, two samples per 1 Msym/s symbol. At S=8 one coded bit is
four symbols, so eight 4-bit samples, packed into one 32-bit word, hold exactly one S=8
coded bit. At S=2 one coded bit is one symbol, so one word holds four S=2 coded bits. One
channel fills 250,000 words/s, and the store's 4,608 words hold 18.43 ms of one channel.

clk_core runs at 80 MHz in crx and at 100 MHz in crx_fast, which is 40 or 50 clk_core
cycles per sample period of a channel. clk_acq, at half that rate (40 or 50 MHz), is the
channelizer's rate. The west port can deliver one sample of any channel in every clk_acq
cycle, and at the air rate each channel delivers one sample every 20 clk_acq cycles in crx
and every 25 in crx_fast.

Records depend on the order of each channel's samples and on ``sample_timebase`` only, not
on the spacing of valid cycles, so a packet can be delivered faster than the air rate.
Whether a packet is refused or truncated when the store is short does depend on the
spacing, because pages are freed in clk_core time.

Packet layout
-------------

An LE Coded packet consists of an 80 us preamble, the access address (AA), the coding
indicator (CI) and TERM1, all at S=8, then the PDU, CRC and TERM2 at the scheme the CI
names. The receiver stores a packet from the first coded bit of the CI on.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Coded bits
     - Stored words at S=8
     - Stored words at S=2
   * - CI
     - 2
     - 4
     - 4 (words 0 to 3)
     - 4
   * - TERM1
     - 3
     - 6
     - 6 (words 4 to 9)
     - 6
   * - PDU (header and L payload octets), CRC, TERM2
     - 16 + 8L + 24 + 3
     - 2 (43 + 8L)
     - 2 (43 + 8L)
     - ceil(2 (43 + 8L) / 4)

A packet therefore takes 10 + 2 (43 + 8L) words at S=8 (96 to 4,176) and
10 + ceil((43 + 8L) / 2) words at S=2 (32 to 1,052). The longest S=8 packet (L = 255,
17,040 us on air) takes 4,176 words. At S=2, coded bit 4j + k of FEC block 2 lies in
samples 2k and 2k + 1 of word 10 + j.

The code is the Bluetooth LE convolutional code with K = 4. For input bit b[n],
c0[n] = b[n] ^ b[n-1] ^ b[n-2] ^ b[n-3] and c1[n] = b[n] ^ b[n-2] ^ b[n-3], and c0 is sent
first. The encoder starts at zero with the first AA bit, so its state after the AA is
(AA[31], AA[30], AA[29]). TERM1 returns it to state 0, and FEC block 2 starts there. At S=8
the pattern mapper sends coded bit 0 as the symbols 0011 and coded bit 1 as 1100, where
symbol 1 is the positive frequency deviation. Whitening (x^7 + x^4 + 1, seeded with 1 and
the 6-bit channel index) covers PDU and CRC. The CRC-24 (polynomial 0x00065B) is computed
over the PDU from the channel's CRC_INIT register.

The header of FEC block 2 is decided from its first 40 trellis stages, 80 coded bits. These
lie in words 10 to 89 at S=8 and in words 10 to 29 at S=2, so a header run needs 90 or 30
stored words.

First pass
----------

Every channel has its own first-pass unit. Its clock gate passes one clk_acq edge per
accepted sample of the channel, so its results depend on the order of the samples and on
their timebase values, never on their spacing. When the channel is disabled while the unit
is busy, the unit gets one more edge without a sample of its own. That edge shifts the
sample held in the west port's input register, which is the phase and timebase presented at
the clk_acq edge before it, of whatever channel and valid or not, into every history: the
discriminator, unwrapped phase, decisions, correlation, alternation runs, frequency, phase
and timebase. It clears the tracker, the word stream and the preamble timer, and the word in
progress is lost. The alternation runs keep their contents, so a new hit needs its access
address after the channel is enabled again, but its preamble may have begun before the
disable. The gate is also open while the clk_acq reset is asserted, so that the unit's
registers are cleared on a clock edge even where the reset was already low at power-up.

In the table, x[n] is the 4-bit phase of the channel's n-th sample and tb[n] its timebase.
The unit takes sample n at its edge n. All histories are zero after reset.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Quantity
     - Definition
     - Format
   * - Discriminator
     - d[n] = (x[n] - x[n-1]) mod 16
     - signed 4 bits, 1/16 turn
   * - Unwrapped phase
     - P[n] = (P[n-1] + d[n]) mod 128
     - 7 bits
   * - Coded-bit metric
     - m[n] = (2 P[n-4] - P[n-8] - P[n]) mod 128
     - signed 7 bits
   * - Hard decision
     - h[n] = 1 when 1 <= m[n] <= 63, else 0
     - 503-bit history
   * - Expected pattern
     - p[2i] = c0[i], p[2i+1] = c1[i] of the AA (LSB first) encoded from state 0
     - 64 bits, from ACCESS_ADDRESS
   * - Correlation
     - C[n] = number of j in 0..63 with h[n-8j] = p[63-j]
     - 0 to 64
   * - Alternation run
     - R[n] = min(R[n-8] + 1, 15) when h[n] differs from h[n-8], else 0
     - 4 bits per sample phase
   * - Preamble timer
     - loaded with 576 when R[n] >= 14, else decremented when not 0
     - 10 bits
   * - Frequency
     - F[n] = F[n-1] + 128 d[n] - floor(F[n-1] / 128)
     - signed 18 bits

The metric m compares the phase rise over the first half of a coded bit with the rise over
its second half, so the carrier offset cancels and a coded 1 (symbols 1100) gives a positive
value. The preamble is the coded sequence 0, 1, 0, 1 and so on, so h alternates at a spacing
of eight samples. Fourteen alternations in a row at one sample phase load the preamble timer
with 576 samples, the 512 samples of the access address and a margin of 64. F is an
exponential mean of d over 128 samples, scaled by 16,384. The preamble and every coded bit
of the access address hold as many positive as negative symbols, so this mean is the carrier
offset.

A change of ACCESS_ADDRESS takes effect one sample later for the newest pattern bit, which
is registered.

Peak rule
~~~~~~~~~

A hit window opens at C[n] when the channel is enabled, the preamble timer is running and
C[n] reaches HIT_THRESHOLD. The window covers the five correlations C[start] to C[start+4].
It keeps the highest value, the first and the last sample at which that value occurs, and
the frequency F one sample after its first occurrence. When the window closes, the centre
c = start + floor((first + last) / 2) is taken as the last sample of the access address,
because hard decisions give a plateau of one to three equal maxima around it. The preamble
timer is then cleared, so one preamble gives one hit.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Estimate
     - Definition
     - Unit
   * - ``hit_timestamp``
     - tb[c+1]
     - timebase of the first sample of word 0
   * - ``hit_frequency``
     - f = floor((F + 512) / 1024), with F taken as above
     - signed, 2 pi / 256 per sample (7.8125 kHz at 2 Msps), -128 to 112
   * - ``hit_phase``
     - (16 x[c] + 2 S[c] - 64 (2 p[63] - 1) + 3 f + floor((f + 1) / 2)) mod 256, where
       S[c] = sum over k = 0..7 of ((P[c-k] - P[c]) mod 128)
     - 2 pi / 256, carrier phase at sample c
   * - ``hit_quality``
     - the highest C in the window
     - 0 to 64

The carrier phase is the received phase minus the modulation phase, with the modulation
phase taken as zero at every coded-bit boundary. ``hit_phase`` is the mean phase of the last
coded bit of the access address, less that bit's mean modulation (a quarter turn for a coded
1 and minus a quarter turn for a coded 0, rectangular model), moved forward by 3.5 samples at
frequency f. The second pass can therefore expect sample i of coded bit 0 at
``hit_phase`` + f (i + 1) plus the pattern's own phase.

Word alignment
~~~~~~~~~~~~~~

Word k of a packet holds the samples x[c+1+8k] to x[c+8+8k], sample i (i = 0 first in time)
in bits [4i+3:4i]. A word is emitted at the edge of its own eighth sample, so the stream adds
no delay. Words continue until 4,176 words or a new hit on the channel. At a new hit the old
packet's word in progress is dropped, also one whose eighth sample comes on the decision's
own edge, and the new packet's word 0 follows.
``hit_timestamp`` and ``hit_quality`` change at the decision, and ``hit_frequency`` and
``hit_phase`` at the next sample, two to six samples before word 0. No word is emitted in
between, so a reader that takes the estimates with word 0 sees the new packet's values.

.. list-table::
   :header-rows: 1

   * - Result
     - Unit edge (samples of the channel)
   * - P[n]
     - n
   * - h[n], C[n]
     - n + 1
   * - R[n], and the preamble timer's load when R[n] >= 14
     - n + 2, where a hit decision on that edge clears the timer instead
   * - peak rule step for C[n]
     - n + 2
   * - hit decision
     - start + 6, which is c + 2 to c + 6
   * - word k
     - c + 8 + 8k

Measured accuracy
~~~~~~~~~~~~~~~~~

The figures below were measured on the unit in simulation against a bit-exact model, on 600
packets (GFSK, BT 0.5, h 0.5, two samples per symbol, offset uniform within +-30 kHz, random
timing and carrier phase, white phase noise of 0.05 rad, four access addresses, 273 packets
at S=2). Every packet gave exactly one hit with quality 64.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - First sample of word 0 against the first sample of the CI
     - the same sample in 79.5% of packets, one sample late in 20.5%, never other
   * - Start of word 0 against the start of the CI (continuous)
     - 0.12 to 1.22 samples late, mean 0.68
   * - Frequency error before rounding
     - mean -0.04, standard deviation 0.14, at most 0.40 (2 pi / 256 per sample)
   * - ``hit_frequency`` error
     - standard deviation 0.33, at most 0.78
   * - ``hit_phase`` error
     - mean 0.9, standard deviation 7.5, at most 15.1 (2 pi / 256), about 11 degrees rms
   * - False hits at threshold 56
     - none in 26 million samples of phase noise, GFSK, S=8 coded data and preambles
       followed by coded data, where the highest correlation was 51 to 52

At thresholds below 48 a partial correlation in the preamble can open a window early, and
the rest of the preamble starts the timer again, so a packet gives several hits of which the
last is the true one. Whether an earlier hit of such a group delivers its word 0, and so
opens a packet that is then closed, is not specified. The rule that a new hit ends the
channel's previous packet discards the others. Thresholds of 48 and more are recommended.

Second pass
-----------

The second pass makes two kinds of run over a packet, one run at a time, and never stops
within a run. It reads one word pair per clk_core cycle through the bank arbiter, demaps one
coded bit per cycle, and hands four soft bits (two trellis stages) to the Viterbi decoder
per clk_bit cycle.

The header run starts when 30 words of the packet are stored, or when its storing ends with
at least 30. It decides the coding indicator from words 0 to 9, then demaps the first 40
trellis stages of FEC block 2 at that scheme for the header. At S=8 those stages need 90
stored words. If the CI says S=8 and fewer than 90 words were stored when the run started,
the run reports the CI and ends at once without soft bits. The context manager then asks for
a second header run when 90 words are stored, or closes the packet if its storing has
already ended. An S=8 packet therefore takes two header runs, the first of about 30 cycles,
unless 90 words are already stored when its first one starts. An S=2 packet takes one.

The full run starts when the packet is stored whole and a record page is free. It reads the
ten CI and TERM1 words again with their coded bits known, so that the carrier loop is trained
on known data, and sends no soft bits for them. It then demaps every coded bit of FEC block
2, one per cycle, and ends with one known zero stage after TERM2. Because 43 + 8L is odd,
every full run has this pad stage and feeds 44 + 8L stages.

Run control
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - State
     - Work
   * - IDLE
     - ``run_idle`` is high. Every idle cycle loads the run constants and starts the loop at
       frequency f0 = 256 ``run_frequency`` and phase 256 ``run_phase`` + f0, since
       ``run_phase`` is the phase one sample before word 0. Nothing is lost in the
       ``run_start`` cycle.
   * - ALIGN
     - Waits until the first soft-bit group will line up with clk_bit.
   * - HEADER
     - Ten tokens, words 0 to 9, one per cycle. Decision-directed in a header run,
       data-aided in a full run.
   * - DECIDE
     - Header run only. Pulses ``ci_valid`` with the decided CI. A reserved CI, or S=8 with
       fewer than 90 stored words, ends the run here with ``run_done`` in the same cycle.
   * - BLOCK
     - 2 ``run_stages`` tokens, one per cycle. The first N are demapped and the rest are
       pad tokens (soft value -7, no read).
   * - DRAIN
     - Waits until the last soft bit is in the soft-bit register, then pulses ``run_done``.

N is min(2 ``run_stages``, V - 10) at S=8. At S=2 it is min(2 ``run_stages``, 4 (V - 10))
in a header run and min(2 ``run_stages``, 4 (V - 10) - 2) in a full run, because the last
S=2 word holds two coded bits only. V is ``run_stored_words``, and the S=2 limit saturates
above 2,057 words so that a late header run cannot wrap it. The word pointer holds the
(bank, row) pairs of words w and w + 1 and follows the page chain through the link table. It
advances every token at S=8 and every fourth token at S=2. Stream 0 reads word w and stream 1
word w + 1, which always lie in different banks. Stream 1 is not requested for a word at or
beyond V, and stream 0 only for demapped tokens, so no word beyond the stored ones is read.

Coding indicator
~~~~~~~~~~~~~~~~

The four candidate codewords follow from the encoder state (AA[31], AA[30], AA[29]) with the
inputs CI[0], CI[1], 0, 0, 0, as ten coded bits c0, c1 per stage in words 0 to 9. For every
candidate the ten soft values are summed with the sign of the codeword bit (8 bits, signed).
The highest sum gives the CI, ties going to the lower value. A full run does not report the
CI.

Window and hypotheses
~~~~~~~~~~~~~~~~~~~~~

The previous, current and next words give samples -8 to 15 around the current word. The
window W[0..9] starts at sample o - 1 at S=8 and at 2k + o - 1 at S=2, where k is the coded
bit within the word and o the tracked timing offset (-2 to +2). W[1..8] is the on-time
window at S=8 and W[1..3] at S=2, and the early and late windows lie one sample before and
after it. Word 0 has no previous word, so its missing samples repeat sample 0 of word 0, and
the samples of a word that is not stored repeat sample 7 of the last stored word. Such first
and last bits are decided on the on-time window and are not used for timing.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Format
   * - Carrier phase theta
     - 16 bits, 2^-16 turn, phase at the start of the coded bit
   * - Frequency
     - signed 14 bits, 2^-16 turn per sample, limited to +-8,191 (+-250 kHz), starts at
       256 ``run_frequency`` with ``run_frequency`` limited to +-31
   * - Ramp
     - ramp[j] = round((j - 1) f / 1024) mod 64, 1/64 turn, j = 0 to 9
   * - Rotated sample
     - d[j] = 4 W[j] - ramp[j] - theta[15:10], 6 bits, 1/64 turn
   * - Sine and cosine
     - round(7 sin(2 pi (d - 0.5) / 64)), cosine as the sine of d + 16, signed 4 bits
   * - Metrics and phase errors
     - signed 10 bits
   * - Soft value
     - signed 4 bits, +-1 to +-7, never 0

The templates are the mean GFSK trajectories of a coded 1 (BT 0.5, h 0.5), taken half a
sample after the start of the bit. The weights are w = round(3 sin t) and c = round(3 cos t)
of the template phase t: w = 1, 3, 3, 2, 2, 3, 2, 0 and c = 3, 2, -1, -2, -2, 0, 2, 3 at S=8,
and w = 1, 2, 3 and c = 3, 2, 1 at S=2. The metric of hypothesis h (0 early, 1 on time,
2 late) is M_h = sum of w_i sin(d[i+h]), the coherent correlation with the template of a 1
less that of a 0. The phase errors for a decided 1 and a decided 0 are
E1 = sum of (c_i sin(d[i+1]) - w_i cos(d[i+1])) and
E0 = sum of (c_i sin(d[i+1]) + w_i cos(d[i+1])).

Carrier loop
~~~~~~~~~~~~

A token passes through six registered stages. The loop closes over three of them.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Cycle
     - Stage
     - Work
   * - t
     - request
     - read of words w and w + 1
   * - t + 3
     - window
     - ten samples picked, the frequency ramp subtracted
   * - t + 4
     - rotate
     - theta subtracted, sine and cosine tables
   * - t + 5
     - correlate
     - M for the three windows, E1 and E0
   * - t + 6
     - update
     - decision, phase error, theta and frequency updated
   * - t + 7
     - soft
     - soft value, timing tracker
   * - t + 8
     -
     - soft value in its register, grouped for the soft-bit bus

In the update stage the decision is c[n] = (M_1 >= 0) xor s, or the known bit in a
data-aided stretch, and the phase error is e = (-1)^s E1 for a decided 1 and (-1)^s E0 for
a decided 0. Theta then takes the advance of the bit now in the rotate stage plus the
correction e times 32 on the ten header words, 16 on S=8 block 2 and 8 at S=2. The advance
is 8f for an S=8 bit and 2f less a quarter turn for an S=2 bit. The frequency takes e/4 at
S=8 and e/16 at S=2, limited as above.

The rotate stage of bit n runs in the same cycle as the update of bit n - 2 and the correlate
stage of bit n - 1. Theta as bit n reads it was last written by the update of bit n - 3, so
the estimate for coded bit n includes every bit up to n - 3 and none after. The advance term
extrapolates it across the two bits still in flight. Each stage ends in a register, so each
path of the loop meets one clk_core cycle alone (12.5 ns in crx, 10 ns in crx_fast), and
bubbles only skip terms without stalling the pipeline.

At S=2 the phase moves by plus or minus a quarter turn per coded bit. Written as minus a
quarter turn plus half a turn for a coded 1, the fixed part goes into the advance and the
data part is added in the update stage (theta[15] inverted when c[n] = 1). For bit n the half
turns of bits n - 1 and n - 2 are not yet in theta. A half turn only inverts the sign of the
metric and of the phase error, so s = c[n-1] xor c[n-2] (0 for S=8 bits and bubbles) applied
in the update stage gives exactly the result of a reference with every decision in place. A
wrong decision gives a pair of errors, as in coherent MSK, which the Viterbi decoder
corrects.

The gains take about 0.26 of the phase error per S=8 bit (0.52 on the ten header words, to
pull in the first pass's frequency error before block 2) and about 0.1 at S=2. The S=8
gains were chosen by sweep over initial frequency errors up to 1.2 units of 2 pi / 256 per
sample and initial phase errors of 30 to 45 degrees.

Per coded bit the frequency term moves the phase by 1/8 of the phase correction at S=8,
1/16 on the header words and 1/64 at S=2. At S=2 a timing error of the window shows as a
steady phase error on a run of equal coded bits, which the frequency term integrates, so
such runs pull the frequency off in proportion to the S=2 gain. The frequency error that
the header words leave decays over about 64 coded bits at this gain, and over twice as many
at half of it, so e/16 keeps both parts small.

Timing tracking
~~~~~~~~~~~~~~~

Only S=8 bits that are not a packet's first or last bit move the timing. The tracker keeps
acc (signed 8 bits), acc = acc - acc/4 + x with x = abs(M_2) - abs(M_0). Above the late
limit the offset o grows by one (at most +2), below the early limit it falls by one (at
least -2), and either step clears acc. A bit windowed before the last step is still in the
pipeline and is not counted, so one drift cannot give two steps.

.. list-table::
   :header-rows: 1

   * - Bits
     - Late limit
     - Early limit
   * - Header words 1 to 8
     - +127
     - -90
   * - Header word 9
     - +127
     - -40
   * - S=8 block 2
     - +90
     - -90

With exact estimates and no noise, the mean x on S=8 block bits falls by about 30 per sample
of word start and crosses zero about 0.7 sample after the start of a bit, not at the
templates' half sample. For a steady x acc settles
at 4x, so the block limits of +-90 are met where the mean x is +-22.5, about 0 and 1.4
samples after the start of a bit. This dead band of about 1.4 samples is wider than one
step, so the offset does not toggle on a long S=8 packet.

S=2 bits keep the offset that the ten S=8 header words leave, because the early and late
energies are biased at S=2 (the phase does not return). The nine header words that count
take acc to about 3.7 times their mean x, which depends on the header codeword. On an S=2
packet it is about +25 at starts of 0.1 to 0.2 and grows to about +55 at -0.9. The first
pass starts word 0 0.12 to 1.22 samples after the CI and never before it (Measured
accuracy), so the header
words step late only above 127, the full scale of acc. At starts of 0.1 to 0.2 the highest
header value of an S=2 packet was 107 with exact estimates and 108 with estimate errors as
large as the first pass's, while starts before about 0 reach 128 and more. A late S=2 window
suffers from the next symbol more than an early one from the previous symbol, so word 9
steps early below -40, which acc reaches at starts of about 0.9 and more. On an S=8 packet
the header x stays below about +25 at every start with exact estimates, so its late steps
come in block 2.

The sample rate and symbol rate share their clock, so no drift needs tracking (+-50 ppm
would move 0.1 sample over 2,000 symbols). The figures of this section come from
``make -C tests/demapper_quality tracker`` on the RTL, with 40 packets of each scheme per
tenth of a sample of word start and exact estimates, and 200 S=2 packets per tenth of a
sample with frequency errors up to 0.4, phase errors up to 21 degrees and the noise of
Measured quality.

Soft values
~~~~~~~~~~~

The soft value is raw / 16 at S=8 and raw / 8 at S=2, rounded down, plus 1 when raw is not
negative, and limited to +-7. raw is the on-time metric with the sign s applied. The
quantizer is symmetric about zero and never gives 0, so every soft bit has a sign. Pad
tokens give -7.

A two-bit counter follows ``bit_phase``. The first block-2 token is issued in the first
cycle after a clk_bit edge, and the full run's first header token ten cycles earlier, so
soft bit 4m + 3 is in the soft register in a ``bit_phase`` cycle. The four soft
bits are loaded into ``sb_soft`` together with ``sb_valid``, ``sb_first``, ``sb_last`` and
``sb_full`` only on edges that end a ``bit_phase`` cycle, so they hold for four clk_core
cycles, and ``sb_valid`` is 0 after such an edge without a group. ``run_stages`` is always
even, so every group is whole.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - clk_core cycles
   * - ``run_start`` in cycle s
     - first read, header run
     - s + 1
   * - ``run_start`` in cycle s
     - first read, full run
     - s + 2 to s + 5
   * - read in cycle t
     - read data
     - t + 3
   * - read in cycle t
     - soft value in the soft register
     - t + 8
   * - header run start s
     - ``ci_valid`` (and ``run_done`` when the run ends there)
     - s + 20
   * - last read t, header run
     - ``run_done``
     - t + 9
   * - last read t, full run
     - ``sb_last`` group loaded
     - end of t + 10
   * - last read t, full run
     - ``run_done``
     - t + 11
   * - last read t, full run
     - Viterbi decoder samples the last group
     - end of t + 14
   * - ``run_start``, longest S=8 packet (4,176 words) and S=2 with 255 octets
     - ``run_done``
     - 4,188

Measured quality
~~~~~~~~~~~~~~~~

The statistics below come from simulation of the RTL's second pass and bit decoder, driven
from a model of the store (``make -C tests/demapper_quality table``). Every packet had a
header run and a full run. The signal was GFSK (BT 0.5, h 0.5) at two samples a symbol with
offsets uniform within +-30 kHz, payloads of 0 to 255 octets, 3.5 degrees of white phase
noise and a random phase walk of 0.2 units of 2 pi / 256 per sample, followed by random
samples. The estimates were the true frequency and phase with errors uniform within +-ferr
units of frequency (before rounding) and +-perr degrees of phase, and word 0 started 0.12 to
1.22 samples after the CI ("first pass"), within half a sample of it ("nearest") or a
further sample either way, -0.88 to 2.22 ("stress").

.. list-table::
   :header-rows: 1

   * - Scheme
     - Word start
     - ferr, perr
     - Packets
     - Sign errors, full runs
     - Packets decoded wrong
   * - S=2
     - first pass
     - 0.7, 30
     - 400
     - 113 of 826,736
     - 0
   * - S=2
     - first pass
     - 0.3, 20
     - 400
     - 104 of 853,632
     - 0
   * - S=2
     - nearest
     - 0.7, 30
     - 400
     - 86 of 847,008
     - 0
   * - S=2
     - stress
     - 1.0, 45
     - 300
     - 3,592 of 600,024
     - 7
   * - S=8
     - first pass
     - 0.7, 30
     - 300
     - 0 of 648,632
     - 0
   * - S=8
     - nearest
     - 0.7, 30
     - 300
     - 0 of 616,888
     - 0
   * - S=8
     - stress
     - 1.0, 45
     - 240
     - 0 of 493,712
     - 2

No CI decision was wrong. A packet counts as decoded wrong when its header run gives a wrong
CI or header, or its full run a wrong record. All but two of the sign errors in the first
pass and nearest rows fall on the last coded bit, whose on-time window takes a sample after
the packet. In the S=2 stress row all seven packets decoded wrong started 0.52 to 0.87
sample before the CI, where the header words did not step the offset late (Timing
tracking), and five of them had a wrong header. The two in the S=8 stress row had a wrong
header with a right full run, at starts of 0.43 and 0.61 and frequency errors of 1.1 and
1.4 units.

Without noise, with the sample stream and estimates of the first-pass model or with word 0
placed as given, ``make -C tests/demapper_quality decoding`` gives the following (offsets
uniform within +-30 kHz, random payloads).

.. list-table::
   :header-rows: 1

   * - Scheme, octets
     - Word start and estimates
     - Packets
     - Sign errors, full runs
     - Packets decoded wrong
   * - S=2, 200 to 255
     - first-pass model, sample phase 0.18 to 0.26
     - 640
     - 190 of 2,384,224
     - 0
   * - S=2, 200 to 255
     - first-pass model, sample phase uniform
     - 640
     - 153 of 2,391,120
     - 0
   * - S=2, 200 to 255
     - 0.12 to 1.22, exact estimates
     - 640
     - 162 of 2,374,752
     - 0
   * - S=2, 200 to 255
     - 0.12 to 0.32, exact estimates
     - 640
     - 187 of 2,379,632
     - 0
   * - S=2, 200 to 255
     - 1.02 to 1.22, exact estimates
     - 640
     - 208 of 2,381,600
     - 0
   * - S=8, 255
     - first-pass model, sample phase uniform
     - 96
     - 0 of 399,936
     - 0

Every sign error of these runs is on the last coded bit.

Viterbi decoder
---------------

The Viterbi decoder starts every run in state 0 after TERM1. It takes one group of four soft
bits, two trellis stages, per clk_bit cycle, which matches the second pass's one coded bit
per clk_core cycle. Groups may also come with gaps, and the trellis steps on valid groups
only.

The state is (b[n-1], b[n-2], b[n-3]). One radix-4 step with the inputs u0 and u1 leads from
(x1, x2, x3) to (u1, u0, x1), so each state has four predecessors and keeps a 2-bit decision.
The expected coded bits of a branch are c0 = u0 ^ x1 ^ x2 ^ x3, c1 = u0 ^ x2 ^ x3,
c0' = u1 ^ u0 ^ x1 ^ x2 and c1' = u1 ^ x1 ^ x2, matched to ``sb_soft`` bits [3:0], [7:4],
[11:8] and [15:12].

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Part
     - Design
   * - Input
     - ``sb_*`` registered at every clk_bit edge with no logic in front
   * - Branch metric
     - a cost per soft bit s, which is -s for hypothesis 1 when s < 0, s for hypothesis 0
       when s > 0, and else 0 (-8 counts as -7, 0 is an erasure), 16 branch costs of 0 to 28
   * - Add, compare, select
     - 8 states times 4 candidates in one clk_bit cycle, compare tree with ties to the lower
       predecessor
   * - Path metrics
     - 8 bits modulo 256, no normalisation, compared by the sign of the difference
   * - Start
     - state 0 at 0 and every other state at 64
   * - Survivors
     - register exchange, 31 bits per state beside the state index (248 flops)
   * - Readout
     - from state 0, one bit pair per step from step 18 on, decision depth 33 and 34 stages
   * - Header run end
     - the state with the lowest metric gives bits 6 to 15, bit 15 with 24 stages of
       decision depth
   * - Full run end
     - state 0 (TERM2 and pad), its survivor is final, four tail octets one per cycle

The spread of the path metrics is at most 42 (three stages of cost 14), because every state
is reachable from the best one in three stages, so two candidates differ by at most
42 + 28 = 70, below the 128 that the modulo compare allows. The start value of 64 is above 56,
the highest cost of reaching any state from state 0 in four stages, so from stage 4 on every
survivor starts in state 0, and the spread in the first steps stays under
64 + 28 + 28 = 120. The tail copy is taken in the cycle after the last step, so the next run
can start with the very next group. A run must be at least 17 groups long, and both kinds of
run are at least 20.

The decoder sends the packet decoder exactly the octets it needs, octets 0 and 1 in a header
run and the PDU and CRC octets 0 to P + 2 in a full run, where P is the number of PDU octets.
Each octet has its first decided bit in bit 0.

Packet decoder
--------------

At the start of a run the packet decoder loads the whitening register from
``run_channel_index`` (position 0 with 1, positions 1 to 6 with index bits 5 to 0), the CRC
register from ``run_crc_init``, an octet count from ``run_pdu_octets`` and the record page.
A full run then sends record words 0, 1 and 2 on the next three cycles, built from the run
parameters. No run parameter is read after that, so the context manager may change them once
the run's last group has been sent.

Every octet is dewhitened with eight steps of the LFSR (output at position 6). PDU octets go
through the CRC-24 (eight steps per cycle, first received bit first) and into a word buffer,
and a PDU word leaves when its fourth octet or the last PDU octet arrives, with unused bytes
0. The three CRC octets are collected with the first received bit in bit 23. The last word
is crc_ok, seven zero bits and the received CRC, where crc_ok is 1 when the received CRC
equals the computed one. ``done_toggle`` follows one cycle later. A header run gives
``hdr_bits`` = octet 1 and octet 0, dewhitened, with the first received bit in bit 0, and
then ``hdr_toggle``. Record words leave at most one per clk_bit cycle with ``rec_index`` 0 to
n - 1.

.. list-table::
   :header-rows: 1

   * - Event
     - clk_bit edge
   * - group through the add-compare-select step
     - 1
   * - PDU octet i decided (groups back to back, first group sampled at edge 0)
     - 21 + 4i
   * - PDU word w on ``rec_*``, before the tail
     - 34 + 16w
   * - record words 0, 1, 2 (decoder idle)
     - 3, 4, 5
   * - record words 0, 1, 2 right behind a header run
     - 5, 6, 7
   * - tail octets after the ``sb_last`` group (edge 0)
     - 2, 3, 4, 5
   * - last record word after the ``sb_last`` group
     - 6
   * - ``done_toggle`` after the ``sb_last`` group
     - 7
   * - ``hdr_toggle`` after a header run's last group
     - 4

Counted in clk_core cycles from the edge that loads the ``sb_last`` group, the last record
word is written after 28 cycles and ``done_toggle`` after 32.

In a unit simulation with Gaussian noise on the soft values (400 packets of 2 to 39 octets),
the decoder lost up to 5% more packets than a maximum-likelihood decoder with full
traceback at the worst point (304 against 300 at 1.2 dB Eb/N0 of the code), and its header
decisions matched the reference. crc_ok was 0 for every wrongly decoded record.

The store
---------

The store is nine banks of 512 rows. A page is eight rows of all nine banks, 72 words, so
the store has 64 pages. Word w of page p lies in bank w mod 9 at row 8p + w div 9, so two
consecutive words of a packet always lie in two different banks. Pointers advance as
(bank, row) pairs and never divide by nine.

Pages 0 to 61 hold packets and pages 62 and 63 hold records. A 64-entry link table in flops
chains each packet's pages, and the free pages form a list through the same table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - Store depth
     - 4,608 words, 18.43 ms of one channel
     - 9 x 512 words at 250,000 words/s
   * - Page
     - 72 words, 288 us of one channel at S=8
     - 8 rows x 9 banks
   * - Longest packet
     - 4,176 words, 58 pages
     - 10 + 2 (43 + 8 x 255), and 4,176 / 72 = 58
   * - Pages left beside the longest packet
     - 4
     - 62 - 58
   * - Longest record
     - 69 words
     - 4 + ceil(257 / 4), within one 72-word record page
   * - Header run
     - 30 stored words, 90 at S=8
     - 10 + 80 / 4 and 10 + 80 coded bits of 40 stages
   * - Storing limit before the header
     - 96 + 16 MAX_PAYLOAD words
     - the channel's longest S=8 packet
   * - Output queue
     - 8 words
     - read issued only while queue, reads in flight and the pending request are under 8
   * - Decode latency margin
     - 60 cycles in crx, 58 in crx_fast
     - 4,299 - 4,239 and 4,299 - 4,241, the workload run at each grade (Decode latency)

Context memory
~~~~~~~~~~~~~~

Context k occupies words 8k to 8k + 7 of the context memory. Only the context manager's
sequencer uses it, so a read and a write of one word never meet.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Word
     - Bits
     - Written
   * - 0
     - [31:0] access address
     - hit
   * - 1
     - [23:0] CRC initial value, [29:24] channel index, [31:30] 0
     - hit
   * - 2
     - [31:0] timestamp
     - hit
   * - 3
     - [7:0] frequency, [15:8] phase, [22:16] quality, [23] 0, [26:24] channel, [31:27] 0
     - hit
   * - 4
     - [7:0] longest payload, [9:8] coding indicator, [17:10] payload length L, [31:18] 0
     - hit (longest payload), header result
   * - 5
     - [12:0] stored words, [18:13] first page, [24:19] last page, [30:25] pages, [31] 0
     - hit, end of storing, header result
   * - 6, 7
     - unused
     -

The configuration of the channel and the first pass's estimates are copied in the cycle in
which word 0 of the hit is written. The state needed for scheduling lives in flops, in a free
bitmap, a header-run waiting bitmap and a full-run waiting bitmap of 32 contexts each. The
storing state of the packets being stored (at most one per channel) lives in the write path.

Pages and contexts
~~~~~~~~~~~~~~~~~~

A page is taken when its first word is written, word 0 at the hit and then word 72k. The new
page is the head of the free list, and the previous page's link is set to it. The context
manager keeps the free count F and the unreserved count U, which is F less the pages promised
to packets after their header runs. The rule is the same in crx and crx_deep.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Accounting
   * - Hit
     - needs a free context and U > 0, else refused (REFUSED). Takes the lowest free
       context and one page (U - 1).
   * - Page take of a packet with a reservation
     - needs F > 0, the reservation falls by 1, U unchanged
   * - Page take without a reservation
     - needs U > 0 (U - 1)
   * - No page can be taken
     - storing ends and the word is dropped
   * - Header result, packet still storing
     - reservation R = ceil(N / 72) - pages taken and storing limit N if R <= U (U - R),
       else the packet is closed at once (CLOSED) and U is unchanged
   * - End of storing
     - the unused reservation returns to U
   * - Release
     - F and U grow by the packet's pages, the context is freed

Every event that lowers U is checked against U first, and U cannot fall below zero. The
header result is compared with U in the command cycle, in which no page take and no other
change of U is pending, and page takes wait in the response cycle and the cycle after it,
until the reservation is counted. Because reservations are not negative, U is at most F,
which is at most the packet pages P. The range holds whatever the traffic and however many
packets hold reservations at once (at most one per channel being stored), and U is kept
unsigned in as many bits as F.

.. list-table::
   :header-rows: 1

   * - Figure
     - crx
     - crx_deep
   * - Packet pages P
     - 62
     - 126
   * - Range of F and U
     - 0 to 62
     - 0 to 126
   * - Width of F and U, PAGE_BITS + 1 bits unsigned
     - 7 bits, 0 to 127
     - 8 bits, 0 to 255

F is at least the sum of the reservations, and a packet that holds a reservation always
gets its pages. A maximum-length S=8 packet holds 58 pages, 56 of them reserved at its
header result, and crx reserves for one such packet at a time, crx_deep for two. While
U = 0 every hit is refused. STATUS bit 1 (store full) is U = 0, one cycle late, so it is
also high while free pages exist that are all promised.

Packet rules
~~~~~~~~~~~~

A word with the first-word flag on an inactive channel is a hit. On an active channel it
ends the stored packet at the new packet's start and is taken as a hit in a later cycle. The
write path writes every other word of an active channel at its pointer. Storing stops at the
packet's last word, at the storing limit, or at a new hit, and words that arrive after a
packet's last word are dropped.

When 30 words are stored, or storing ends with at least 30, the packet joins the header-run
list. The header result then decides.

* A reserved CI, or a payload length over the channel's MAX_PAYLOAD, closes the packet.
* S=8 with fewer than 90 words at the run's start asks for a second header run at 90 words,
  or closes the packet when its storing has already ended.
* A packet with all its words stored joins the full-run list, and its stored word count is
  set to its length.
* A packet still storing gets its length as the storing limit and a reservation for its
  remaining pages, or is closed when they exceed the unreserved pages (Pages and contexts).
* A packet whose storing has ended short of its length is closed (truncated).

A closed packet has its pages returned and its context freed, and CLOSED counts it. It
gives no record and no export. A packet whose storing ends with fewer than 30 words is
closed without a run.

The first pass stops a channel's words at once when the channel is disabled, and the store
ends that channel's packet two clk_core cycles after the CONTROL change, once any word
already delivered has been written. The packet then follows the rules above: a header run if
at least 30 words are stored, otherwise it is closed, and it is closed as truncated if it
ended before its last word. A packet stored whole before the disable is sent as usual.
Words that arrive after the enable returns are dropped until the channel's next hit. A hit
whose word 0 crosses the enable change still opens a context, which is then closed at once,
so that HITS and CLOSED both count it.

CONTROL bit 0 stops the samples of every channel at the west port, and the store ends every
packet being stored as it does for a channel's enable bit. The first-pass units see only
their own channel's enable bit, so they take no disable edge and keep their tracker, word
stream and preamble timer until samples return. A hit decided just before bit 0 is cleared
therefore delivers its word 0, and opens its packet, after bit 0 is set again.

Scheduling
~~~~~~~~~~

One sequencer in the context manager does every context-memory access and makes one decision
per cycle, in this order:

1. a report from the write path (a hit, which writes words 0 to 5 in six cycles, an end of
   storing, or a header-run request),
2. the header job, once a header run has ended and its result is known,
3. a release request from the output,
4. a run load, when no run is active, the second pass is idle, and either a full run waits
   with the next record page free or a header run waits. Full runs go first, and within a
   list the lowest context number goes first.

A run load takes four cycles (three reads of two context words each, then the derived
fields), and ``run_start`` follows with every run parameter stable. A run is finished for the
context manager when the header run has ended and its header job is done, or when the full
run has ended and ``done_toggle`` has been seen. The run parameters hold until then.

.. list-table::
   :header-rows: 1

   * - From (first cycle in which the producer's toggle is seen)
     - To
     - clk_core cycles
   * - word seen
     - word on the bank write bus
     - 1
   * - last word of a packet seen
     - ``run_start`` of its full run (second pass idle, record page free)
     - 6
   * - 30th word seen (90th for a second S=8 header run)
     - ``run_start`` of the header run (second pass idle)
     - 8
   * - header result seen
     - next run may load
     - about 8
   * - record word i seen
     - word i offered at the east port (``record_ready`` high)
     - 6
   * - ``done_toggle`` seen (crc_ok = 0)
     - first export word offered at the east port
     - 5

Words are not buffered in the store. A value is taken straight from the first pass's
registers, which hold it until the channel's next word, at least 16 clk_core cycles later at
the west port's full rate. A hit waits for the report register and the sequencer (six cycles
for a hit, about eight for a header job, four for a run load). At the west port's highest
rate, one sample per clk_acq cycle over all channels, every word is taken in time.

Records and export
------------------

The packet decoder writes each record's words into a record page as they are decoded, so
a stalled east port never stops the second pass, and header runs go on while it waits. The
output has two slots, one per record page, which are filled when a full run starts. It reads
each record word as soon as it is written and sends records in slot order, which is the
order of the full runs. A full run waits for a free record page.

Output reads have second priority at the banks and are held until granted. A bank is busy
for the second pass for at most two consecutive cycles at S=8 (word w is read by stream 1
and then by stream 0) and eight at S=2, so an output read waits at most that long. Read data
returns three cycles after the grant into an 8-entry queue, whose head drives the east port.

When the last record word's data is back, the record page is freed and a new full run may
take it. With crc_ok = 1 the packet's pages are then released. With crc_ok = 0 the output
queues the two export header words and reads the packet's W stored words along its page
chain, and releases the pages once the last of them is read into the queue. An export
runs at one word per cycle when the banks are free and ``record_ready`` is high. Its first
stored word is offered five cycles after its second header word when the banks are free,
and later while the second pass holds that word's bank. A new full
run may take the record page while the export of the previous record is still going,
because the export's data are copied from the slot when the page is freed. RECORDS counts a
record, and CRC_FAILS a record with crc_ok = 0, on the second clk_core edge after its last
word leaves (release 2.1; on the first edge up to release 2.0).

Decode latency
--------------

``decode_cycles`` counts clk_core cycles from the acceptance of the last sample of a
maximum-length S=8 packet at the west port to the acceptance of the last word of its record
at the east port, with ``record_ready`` high and nothing else pending. It must be under
4,300, and the testbench's workload run measures 4,239 with clk_core at 12.5 ns and 4,241
at 10 ns. The full run reads 4,176 words in 4,176 cycles, so the rest of the path takes 63
cycles at 12.5 ns.

The table gives the path of that run at 12.5 ns. The total is measured by the testbench.
Each interval is the unit latency given above, and every one was seen on the block's
internal signals in the same run.

.. list-table::
   :header-rows: 1
   :widths: 46 12 42

   * - Interval
     - Cycles
     - Source
   * - last sample of the packet accepted, to the next sample of its channel accepted
     - 8
     - word 0 of this packet began one sample late, so the last word ends with one more
       sample, one sample period later with four busy channels at full rate
   * - that sample, to the last word emitted by the first pass
     - 2
     - ingress register, then the first pass's edge
   * - word emitted, to word written to its bank
     - 2
     - store, word on the write bus one cycle after it is seen
   * - word written, to ``run_start``
     - 5
     - store, ``run_start`` six cycles after the word is seen
   * - ``run_start``, to the first read
     - 2
     - second pass, 2 to 5 by the phase of clk_bit
   * - first read, to the last read
     - 4,175
     - 4,176 reads, ten CI and TERM1 words and 4,166 words of block 2
   * - last read, to the ``sb_last`` group loaded
     - 10
     - eight pipeline stages and the pad stage
   * - ``sb_last`` loaded, to the Viterbi decoder's sampling edge
     - 4
     - soft-bit bus held for one clk_bit cycle
   * - sampling edge, to the last record word
     - 24
     - six clk_bit cycles of tail
   * - last record word, to its acceptance at the east port
     - 7
     - store, word offered six cycles after it is seen
   * - total
     - 4,239
     - measured

At 10 ns the full run meets clk_bit in another phase and leaves ALIGN two cycles later, so
``run_start`` to the first read takes 4 cycles and the total is 4,241. The same path with
word 0 on time takes 4,231 cycles, and the clk_bit phase can add up to 3, so at the west
port's full rate the path takes at most 4,242 cycles at either grade. At the air rate a late
word 0 costs one sample period instead of 8 cycles, which is 40 cycles in crx and 50 in
crx_fast, and the path takes at most 4,274 cycles in crx and 4,284 in crx_fast.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Uncertainty (setup / hold)
     - Domain
   * - clk_core
     - port ``clk_core`` through the always-enabled gate
     - 12.5 ns (crx), 10 ns (crx_fast)
     - 0.375 / 0.05 ns (crx), 0.30 / 0.05 ns (crx_fast)
     - banks, context memory, write path, context manager, arbiter, second pass, output,
       register file
   * - clk_acq
     - divider gate, every second clk_core edge
     - 25 ns (crx), 20 ns (crx_fast)
     - 0.75 / 0.05 ns (crx), 0.60 / 0.05 ns (crx_fast)
     - ingress, first pass
   * - clk_bit
     - divider gate, every fourth clk_core edge
     - 50 ns (crx), 40 ns (crx_fast)
     - 1.5 / 0.05 ns (crx), 1.20 / 0.05 ns (crx_fast)
     - Viterbi decoder, packet decoder
   * - hclk
     - port ``hclk``
     - 20 ns (both grades)
     - 0.6 / 0.05 ns (both grades)
     - AHB slave, FIFO sides

A 2-bit counter on clk_core enables two sdlclkp clock gates, which make clk_acq and clk_bit.
A third gate of the same cell, always enabled, starts the clk_core tree, so the three
functional trees start with the same cell at every corner and in both modes, and no divider
flop lies in a clock path. The gate latches its enable while the clock is low, so the
clk_core edge on which the counter leaves 1 and 3 passes to clk_acq, and the edge on which
it leaves 3 passes to clk_bit. The divided clocks' high phase is half a clk_core period.

Each SRAM port takes clk_core through a clock gate of its own, the same cell, placed beside
the macro's clock pin. Since release 4.0 these gates take clk_core from the pin side of the
always-enabled core gate, so that a port's clock passes one clock gate, as a register's
does. With the port gates behind the core gate, the last SRAM clock pin came 3.557 ns after
the ``clk_core`` pin at ss on the new layout, over the 3.5 ns limit (run 17). The macro registers its select at the rising edge and keeps the
port's wordline on while the clock is low and the port is selected, so a clock that
stopped right after an access would leave the wordline on until the port's next access,
and a write through the other port into that row would meet it. The gate's enable is
therefore the port's select (the port's enable and not ``scan_mode``) or that select one
cycle earlier, from a flop without reset, so the port is clocked in every cycle that
selects it and in the cycle after, whose rising edge deselects it. The enables are
launched by clk_core registers and latched while the clock is low. In scan mode the test
enable holds every port gate open, and the ports stay deselected. The simulation models
do not show a held wordline, so the run ``make sram-idle`` binds a monitor into each model
that fails when a port is left selected with its clock stopped (review finding PWR-1).

The counter has no reset. While the core reset is asserted, a clk_core edge that samples
``divider_sync`` high loads it with 0. After such an edge E, clk_acq rises on the clk_core
edges E+2, E+4 and so on, and clk_bit on E+4, E+8 and so on, where E+k is the k-th rising
edge of clk_core after E. Until the first such edge the counter and both divided clocks are
unknown in a four-state simulation. Outside reset the counter runs free and
``divider_sync`` is ignored. If it is sampled high on an edge where the running counter
would not become 0, the STATUS bit ``divider_sync_error`` is set.

The clk_core domain keeps two flags from the counter: ``acq_phase`` is high in a clk_core
cycle that ends with a clk_acq edge, and ``bit_phase`` in one that ends with a clk_bit edge.

The three functional clocks are timed together and never grouped. Words and hits cross from
clk_acq, and header results and record words from clk_bit, as a value and a toggle bit. The
clk_core side takes the value once, when the toggle differs from its own copy, so a value
that a gated unit holds for many cycles is taken once. The 4:1 soft-bit register is written
only on clk_core edges that coincide with clk_bit edges and holds for four cycles. These are
single-cycle paths of one clk_core period (12.5 ns in crx, 10 ns in crx_fast) between
clk_core edges and the divided clocks' edges, and none needs a multicycle exception.

hclk is asynchronous to all others. Its crossings are the two FIFOs' Gray pointers and data
and the synchronizers that carry each side's reset state, bounded in the constraints by a
maximum delay of 10 ns without clock latency.

Insertion delay and skew
------------------------

Every flop and SRAM clock pin of clk_core, clk_acq and clk_bit is reached from the clk_core
pin in 3.5 ns at most, the skew within each domain is 0.6 ns at most, and on every clk_acq
to clk_core and clk_bit to clk_core path, in both directions, launch and capture arrivals
differ by 0.5 ns at most at ss and ff.

The clock checks (``make clock-checks``) measure rising clock arrivals with the derates of
the constraints, one corner a session: late arrivals for insertion and skew, and late with
late and early with early for the crossings. A routed layout is timed on the sign-off SPEF of
each corner from the grade's sign-off run, ss with the max RC rules and ff with the min RC
rules, and a check fails when a file is missing, older than the layout or written for
another layout. Before routing the checks time the placement or global-route estimate.
A path that ends at a clock gate's enable is captured at the gate's clock pin, ahead of
its branch, and is held to the 0.5 ns limit like a path between registers. The crossing
report gives it a row of its own for each direction.

.. list-table:: Clock checks on the sign-off SPEF, crx's layout of run 19
   :header-rows: 1

   * - Figure
     - ss
     - ff
   * - Latest pin, clk_core, clk_acq, clk_bit
     - 3.174, 3.417, 3.236 ns
     - 1.195, 1.237, 1.178 ns
   * - Skew, clk_core, clk_acq, clk_bit
     - 0.279, 0.220, 0.043 ns
     - 0.099, 0.088, 0.025 ns
   * - Crossing difference, register ends
     - 0.314 ns
     - 0.102 ns
   * - Crossing difference, clk_core to clk_acq gate enables (6 first-pass gates)
     - 1.657 ns
     - 0.614 ns
   * - Crossing difference, clk_core to clk_bit gate enable (Viterbi gate)
     - 1.010 ns
     - 0.401 ns

The gate enables miss the crossing limit. A first-pass gate drives 1,040 registers through
a branch of its own, so its clock pin is reached 1.3 to 1.7 ns before the registers behind
it and before the clk_core registers that launch its enable (``channel_enable``). The
Viterbi gate drives 384 registers, about 1 ns below its clock pin. Meeting the limit needs
each enable registered again in the capture domain, so that the crossing ends at a
register. A write to CONTROL's channel bits would then act one clk_acq cycle later, and
decoding would take one clk_bit cycle more.

Speed grades
------------

One layout is sold in two speed grades, which differ only in the clk_core period and in
what follows from it. The constraints take the grade from ``CRX_GRADE`` (80 or 100), and
each sign-off configuration names its own (``crx`` and ``crx_fast``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - crx (80 MHz)
     - crx_fast (100 MHz)
   * - clk_core, clk_acq, clk_bit period
     - 12.5, 25, 50 ns
     - 10, 20, 40 ns
   * - hclk period
     - 20 ns
     - 20 ns
   * - setup uncertainty, clk_core, clk_acq, clk_bit, hclk
     - 0.375, 0.75, 1.5, 0.6 ns
     - 0.30, 0.60, 1.20, 0.6 ns
   * - hold uncertainty, every clock
     - 0.05 ns
     - 0.05 ns
   * - ``sample_*`` input delay (clk_acq)
     - 11.0 ns
     - 8.8 ns
   * - ``record_ready`` input delay (clk_core)
     - 5.0 ns
     - 4.0 ns
   * - ``record_data``, ``record_last``, ``record_valid`` output delay (clk_core)
     - 6.0 ns
     - 4.8 ns
   * - AHB inputs, outputs (hclk)
     - 9.0, 8.0 ns
     - 9.0, 8.0 ns
   * - other ports, func mode
     - half the period of their clock
     - half the period of their clock
   * - scan shift, every clock
     - 50 ns
     - 50 ns
   * - hclk crossings, longest delay without clock latency
     - 10 ns
     - 10 ns
   * - SRAM read window (falling clock edge to the capturing edge)
     - 6.25 ns
     - 5.0 ns
   * - power goal (``power_mw``, ``macro_power_mw``)
     - 65, 34.3 mW
     - 81, 34.3 mW

clk_core and the divided clocks of crx_fast are 0.8 of crx's, so the divided clocks keep
their ratios, the soft-bit bus and the 2:1 write path stay single-cycle paths between
clk_core and divided edges (10 ns in crx_fast), and every stream still delivers 2 Msps.
Decode latency is counted in clk_core cycles and reaches the same bound at the west port's
full rate at both grades. At the air rate a sample period is 50 clk_core cycles instead of
40, and the bound rises by 10 cycles (see Decode latency).

RTL for the grades
~~~~~~~~~~~~~~~~~~

The RTL after release 2.1 takes one change, ECO 2's counter fix (see Resets), so that
its five event flops are ordinary scan flops. No change was made for 100 MHz, because no
path report called for one. Release 2.1's layout, timed at 10 ns with its own
parasitics, missed by up to 0.24 ns on two clock pairs (run 17). The new layout was
synthesized and repaired against 10 ns from the start, and every path meets 10 ns at ss.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Clock pair
     - Release 2.1 at 10 ns
     - Worst path there
   * - clk_core to clk_core
     - -0.240 ns
     - write path ``active`` to ``bank_write_data``, through a 1.2 ns hold buffer
   * - clk_core to clk_core
     - -0.114 ns
     - carrier loop, ``decision2`` to ``frequency``, 38 cells
   * - clk_acq to clk_core
     - -0.095 ns
     - first pass ``word_first`` to ``bank_write_data``
   * - clk_bit to clk_core
     - +0.249 ns
     - packet decoder ``rec_toggle`` to ``bank_write_data``

Carrier loop at 100 MHz
~~~~~~~~~~~~~~~~~~~~~~~

The loop keeps its stages (see Carrier loop): no stage was moved, lengthened or split, so
theta as bit n reads it is still last written by the update of bit n - 3, and the estimate
for coded bit n includes every bit up to n - 3 and none after. Each stage ends in a
register and meets the 10 ns cycle alone. The worst slack into each stage's registers at
ss, on the final layout of run 17 with the router's extraction, is given below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Worst setup slack at 10 ns
   * - window
     - ``rotated``, ``ramp``
     - 1.80 ns
   * - rotate
     - ``sine``, ``cosine``
     - 1.61 ns
   * - correlate
     - ``error_zero``, ``error_one``, ``metric_*``
     - 1.63 ns
   * - update
     - ``theta``, ``frequency``
     - 1.62 ns
   * - soft
     - ``soft_raw``, ``timing``
     - 1.81 ns

Margins of the grades
~~~~~~~~~~~~~~~~~~~~~

The worst slack of each clock pair on the final layout of run 17, with the router's
extraction, is given below in func mode. Setup is at ss, hold at ff, where it does not
depend on the grade. The hclk crossings are held to 10 ns without clock latency in both
grades.

.. list-table::
   :header-rows: 1

   * - Launch to capture
     - Setup, 80 MHz
     - Setup, 100 MHz
     - Hold
   * - clk_core to clk_core
     - 2.433 ns
     - 0.809 ns
     - 0.194 ns
   * - clk_acq to clk_core
     - 3.315 ns
     - 0.890 ns
     - 0.356 ns
   * - clk_core to clk_acq
     - 2.008 ns
     - 0.908 ns
     - 0.352 ns
   * - clk_bit to clk_core
     - 3.625 ns
     - 1.200 ns
     - 0.377 ns
   * - clk_core to clk_bit
     - 2.354 ns
     - 1.404 ns
     - 0.249 ns
   * - clk_acq to clk_acq
     - 9.919 ns
     - 6.897 ns
     - 0.183 ns
   * - clk_bit to clk_bit
     - 27.212 ns
     - 17.512 ns
     - 0.219 ns
   * - hclk to hclk
     - 6.774 ns
     - 6.774 ns
     - 0.188 ns
   * - hclk to clk_core, clk_core to hclk (bound of 10 ns)
     - 6.580, 6.142 ns
     - 6.580, 6.142 ns
     -

The worst path at 100 MHz runs from the context manager's ``run_stored_words`` to the write
path's ``bank_write_data`` (clk_core), and the write path's word from the first pass comes
next (clk_acq to clk_core). Decode latency is measured in clk_core cycles, 4,239 at 12.5 ns
and 4,241 at 10 ns (see Decode latency).

Resets
======

``reset_n`` resets the clk_core, clk_acq and clk_bit domains through one ``crx_reset_sync``
each. The reset is asserted at once and released on the second rising edge of the domain's
own clock after ``reset_n`` rises. The register file and the clk_core side of both FIFOs
take the core reset through a second synchronizer of two flops that are never reset
(``u_core_reset_sync``). They enter reset on the second clk_core edge after the core reset
asserts, or the third where that synchronizer resolves late, which is 12.5 to 37.5 ns after
``reset_n`` falls in crx and 10 to 30 ns in crx_fast, and are released with the core reset.
With ``scan_mode`` high they follow ``reset_n`` directly. ``hresetn`` resets the hclk domain
directly, since the chip releases it synchronously to hclk. These are the behaviours of
release 1.2 (ECO 1); in release 1.1 the register file and the FIFOs' clk_core sides took the
core reset at once.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``reset_n``
     - 32 clk_core cycles, with ``divider_sync`` high for at least one clk_core cycle and low
       again at least 8 cycles before ``reset_n`` rises
     - every register of clk_core, clk_acq and clk_bit: contexts, pages, runs, records, and,
       two or three clk_core edges later, the register file and the clk_core side of both
       FIFOs
   * - ``hresetn``
     - 8 hclk cycles
     - the AHB slave and the hclk side of both FIFOs

After ``reset_n`` every context is free, the free list holds pages 0 to 61 in order,
F = U = 62, no run is active and the output queue is empty. The register file is not
touched by ``hresetn``, so its counters go on counting. Both clocks must run during either
reset, and both resets must be asserted once at power-up, because the FIFO pointers are
defined only by the handshake below.

While the clk_core side is in reset, the AHB slave answers every transfer with an ERROR
response and changes nothing, the west port drops samples, and ``record_valid`` is low.
In the two or three clk_core edges before the register file enters reset it still takes
requests and answers them. A read then gets OKAY with the value from before the reset, and
a write applied then is cleared by the reset that follows. In every clk_core cycle of
those edges each counter holds its value of the cycle before or that value plus one, and a
read returns one of those. The event flops in the store and the output queue are cleared
at once, so the register file registers each event in a flop of its own, cleared by its
own reset, and a counter's enable changes only at a clk_core edge. A counter therefore
counts an event one clk_core cycle after the unit raises it. A transfer can still be taken
with wait states for up to 5 hclk edges after ``reset_n`` falls, and then ends in ERROR.
These are the behaviours since release 2.1 (ECO 2), whose fix release 4.0 takes into the
RTL. In earlier releases the counters took their events directly, and a counter read in
those edges could return a count that never stood in the counter.

STATUS bit 1 is kept in a flop of the register file as well. The context manager sets and
clears it through two flags, full and not full, which the core reset clears to neither, so
the reset changes at most one flag and the bit holds its value until the register file's
own reset. A read in those edges therefore returns the bit from before the reset.

Resets during a push
--------------------

A reset may assert at any phase of its domain's clock, and neither FIFO then delivers a
partly written or phantom entry. Each FIFO's write side takes a push on one commit flop
that is never reset, and its write pointer moves on the edge after. The entry at the write
pointer, which the read side cannot see yet, takes the write data on every edge while the
FIFO is not full and no push is being committed. A run flag or an enable that an
asynchronous reset drops inside the setup window of an edge therefore decides one flop,
and the push is committed whole or not at all. A push must not follow a push on the next
edge; the slave pushes at least three hclk edges apart and the register file at least two
clk_core edges apart.

The transfer's address and direction in the slave are not reset, so that the entry written
on the edge where ``hresetn`` asserts holds the transfer's own address. ``hwdata`` is taken
on that edge, so a master must hold it until its first hclk edge after ``hresetn`` falls,
as a master with registered outputs does, and ``hresetn`` must reach the block within
7.5 ns of reaching the master's bus registers. A register write that waits in the request
FIFO is applied whole or not at all, and never where ``hresetn`` asserts before its push
edge. On the clk_core side the register file is read and cleared only on clk_core edges,
so a response pushed as ``reset_n`` asserts is whole: the bus sees OKAY with the value from
before the reset, or ERROR.

FIFO reset handshake
--------------------

Each side of each FIFO has a request flag (set at once by its own reset), an acknowledge flag
and a run flag, and sends its Gray pointer, request and acknowledge to the other side
through a two-flop synchronizer that is never reset. A side pushes or pops only while its run
flag is set. The side in reset holds its pointer, because an asynchronous clear would change
a pointer that the running side is reading. In the table, X is the side whose reset is
asserted and Y the other side. Edges are counted on each side's own clock.

.. list-table::
   :header-rows: 1
   :widths: 6 64 30

   * - Step
     - Event
     - Time
   * - 1
     - X's reset asserts. X's request rises and its run flag falls at once. A push in flight
       is committed whole or not at all, and X's pointer and storage then hold.
     - at once (the clk_core side: 2 or 3 clk_core edges after the core reset)
   * - 2
     - Y sees the request, stops and clears its own pointer. A push or pop on that edge
       still completes, so a register write is applied whole or not at all.
     - 3 to 4 Y edges
   * - 3
     - Y raises its acknowledge.
     - 1 Y edge
   * - 4
     - X sees the acknowledge and clears its pointer, inside its reset.
     - 3 to 4 X edges
   * - 5
     - X's request falls on the first X edge after its reset is released, with its pointer 0
       and the acknowledge seen.
     - after release
   * - 6
     - Y sees the request fall, drops its acknowledge and runs again.
     - 4 to 5 Y edges
   * - 7
     - X sees the acknowledge fall and runs again.
     - 3 to 4 X edges

When both resets are asserted together, each side clears on the other's request and
acknowledges it, and each drops its request after its own release. A reset of any length
completes the handshake, because the request holds until it is served. Steps 2 to 4 take at
most 5 edges of the running clock and 4 of the clock in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Steps 2 to 4, crx
     - Steps 2 to 4, crx_fast
     - Minimum length
   * - ``hresetn``
     - 5 x 12.5 + 4 x 20 = 142.5 ns
     - 5 x 10 + 4 x 20 = 130 ns
     - 8 hclk cycles, 160 ns
   * - ``reset_n``
     - 5 x 20 + 4 x 12.5 = 150 ns, 12 clk_core cycles
     - 5 x 20 + 4 x 10 = 140 ns, 14 clk_core cycles
     - 32 clk_core cycles

Both minimum lengths cover the handshake at both grades. For ``reset_n`` the 32 cycles also
cover the two or three clk_core edges before the register file enters reset and the
divider's need of one cycle with ``divider_sync`` high followed by 8 low, with margin.
The core reset synchronizers assert at once. The host's synchronizer needs ``reset_n`` of at
least two clk_core cycles: with a shorter one the core reset rises on the edge where the
synchronizer's output falls, and the register file's reset can pulse for less than a
flop's minimum pulse width (crx design review, ECO-1). Within the minimum length a shorter
reset only lengthens the time until the slave answers OKAY again. In simulation with clk_core
at 12.5 ns the time to ready no longer changed from 4 hclk cycles of ``hresetn`` and from 6
clk_core cycles of ``reset_n`` on.

``divider_sync`` is honoured up to and including the third clk_core edge after ``reset_n``
rises, because the divider's reset flag clears on the first edge after the core reset's
release. Holding it low for 8 cycles before ``reset_n`` rises keeps clear of that window.

.. list-table::
   :header-rows: 1

   * - Release
     - Time until the slave runs again
     - Measured
   * - ``reset_n``
     - 3 x 12.5 + 5 x 20 = 137.5 ns in crx and 3 x 10 + 5 x 20 = 130 ns in crx_fast at most
       (core reset released on clk_core edge 2, request falls on edge 3, then up to 3 hclk
       edges to see it and 2 to run)
     - 5 to 7 hclk edges
   * - ``hresetn``
     - 8 hclk edges at most
     - 6 hclk edges
   * - both together
     -
     - 6 hclk edges

These times hold for hclk at 20 ns, and a synchronizer flop that resolves a changed bit one
edge late adds one edge. The clk_core part of each release, three clk_core edges, ends within
two hclk periods at both grades, so the counts of hclk edges hold for crx and crx_fast alike.
The measured times are from simulation with clk_core at 12.5 ns. The interface document
gives the first transfer answered OKAY (crx interface, Resets).

Modes
=====

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - func
     - as above
     - ``scan_mode`` = 0, ``scan_en`` = 0
   * - shift
     - clk_core and hclk at 50 ns, every clock gate open
     - ``scan_mode`` = 1, ``scan_en`` = 1

In shift mode the divider gates' test enable, on ``scan_mode``, passes every edge, the reset
synchronizers pass ``reset_n`` directly, and every SRAM is deselected on both ports.
Functional clock gates have their test enable on ``scan_en``, except the SRAM port gates,
whose test enable is ``scan_mode``. They stay open in shift and in capture, so each macro is
clocked, deselected, on every test clock edge, as in release 1.2. Scan is full. Every flop is
replaced by its scan twin after the power grid is built, and after a first placement the
flops are stitched by location into eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``.
Since release 4.0 this includes the five event flops of the register file, which release
2.1 (ECO 2) built from spare flops outside the chains.

Each chain holds the flops of one clock domain. Chain 7 holds the hclk flops. Each of the
other three domains gets one chain, and each further chain goes to the domain whose chains
are then the longest, which makes the longest chain as short as one domain per chain allows.
Within a domain the flops are ordered along a Hilbert curve over the core, improved by
segment reversal within a window of 40 places, and cut into equal consecutive pieces. No
chain ends on the first stage of a synchronizer, or on a flop whose data comes straight from
another domain. Each ``scan_out`` is the chain's last flop gated with ``scan_mode``, so it is
low in functional mode.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops per chain (stitched layout)
   * - 0, 1
     - clk_core
     - 2,001, 2,001
   * - 2, 3, 4, 5
     - clk_acq
     - 1,571 each
   * - 6
     - clk_bit
     - 537
   * - 7
     - hclk
     - 164

The 10,987 flops of the six-channel layout of run 05 split as above. A flush in shift mode,
longest chain plus 256 cycles with a different pattern on each chain, checks every chain's
length on the stitched netlist (``make scan-flush``) and again through the routed netlist
with its hold buffers and spare cells (``make scan-flush-final``).

Power
=====

Sign-off computes the block's power on the bench's sustained workload, with the activity of
the routed netlist and extracted parasitics, at tt. It adds 3 mW to each SRAM for the drop
analysis (30 mW in all), and that part is held in every figure below. The kit's SRAM views
charge a fixed energy on every edge of each port's clock, whether the port is selected or
not, and in release 1.2 both ports of every macro were clocked on every clk_core edge. On
the workload a bank's write port is selected on 0.26 to 0.28% of the edges, its read port
on 1.0 to 1.07%, and the context memory's ports on 0.12% and 0.05% (the select pins'
activity in the power run of release 1.2's layout).

Each SRAM port therefore takes its clock through its own ``crx_clock_gate``, enabled by the
port's select and held open in scan mode (see Clocks). The saving was estimated from the
per-instance report before the change: a port's energy per edge times its select rate,
plus the macro's leakage. No other change was taken. The next parts, the clock tree and
the registers of the context manager and the host, take 11.2 and about 3 mW each, mostly
on registers that load on every edge, and the goals below are met without them.

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.2
     - Change
     - Estimate
     - Release 2.0
   * - Nine bank SRAMs
     - 39.93 mW
     - both ports gated by their selects and the cycle after
     - 0.42 mW
     - 0.54 mW
   * - Context memory
     - 3.08 mW
     - both ports gated by their selects and the cycle after
     - 0.01 mW
     - 0.01 mW
   * - Port clock gates (20)
     - none
     - added
     - 0.06 mW
     - 0.04 mW
   * - Clock tree cells
     - 11.21 mW
     - none
     - 11.2 mW
     - 11.51 mW
   * - Registers and logic
     - 18.02 mW
     - none
     - 18.0 mW
     - 18.13 mW
   * - Drop allowance of the SRAMs
     - 30.0 mW
     - none
     - 30.0 mW
     - 30.0 mW
   * - Sign-off power_mw
     - 102.24 mW
     -
     - 59.7 mW
     - 60.23 mW

Release 1.2's figures come from a sign-off power run on its layout, rebuilt from its
commit byte for byte, and release 2.0's from the sign-off of run 14, both from sign-off's
per-instance report, both with clk_core at 12.5 ns. The goals in crx's sign-off
configuration are ``power_mw`` at most 65 mW and ``macro_power_mw`` at most 34.3 mW, which
is the SRAMs' own 4.3 mW plus the allowance; run 14 gave 60.23 and 30.55 mW. crx_fast's
goals are given in Speed grades. The estimate took one edge for each selected cycle; the
gates pass one more edge after each access (see Clocks), which is most of the difference at
the banks. Registers and logic include the 20 flops that hold each port's select for that
edge (0.06 mW), and the spare cells draw only leakage.

Floorplan
=========

The outline is a rectangle of 1.6:1, long side east to west, and its core is sized so that
the synthesized standard-cell area plus the macro area is 44% of it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - Standard-cell area
     - 0.4355 mm2
     - synthesis of run 04 (CHANNELS = 6)
   * - Macro area
     - 2.7516 mm2
     - nine 683.1 x 416.54 um and one 479.78 x 397.5 um SRAM
   * - Core
     - 3411.82 x 2124.32 um, 7.248 mm2
     - (cells + macros) / 0.44 = 7.243 mm2, at 1.6:1, snapped to sites and rows
   * - Die
     - 3432.06 x 2146.08 um, 7.366 mm2, 1.5992:1
     - core with a margin of 10.12 um east and west and 10.88 um north and south

These figures are those of run 04 and move with the netlist until RTL freeze.

Banks 0 to 3 form a row along the north edge (orientation MX) and banks 4 to 7 a row along
the south edge (R0), each about 70 um in from the edge, with 60 um between banks and soft
placement blockages over those gaps. The read data pins of the two rows face the central
band, where the read capture registers sit against each bank's read edge. Bank 8 and the
context memory are turned by 270 degrees and stand side by side at the west end of the band,
60 um apart and 120 um above the south row. Every macro has a 10 um halo. The units are not
fenced but placed along their connections, so the first-pass units lie between the
west ports, the host interface and bank 8, and the logic gathers west of the centre.

The pocket between bank 8's top and bank 0, west of the gap between bank 8 and the context
memory, opens to the band only through the 340 um between those two banks, and the west
ports' and the AHB ports' wires already pass through it. A soft blockage keeps the placer's
logic out of it, and strips of 30 um along the north edges of bank 8 and the context
memory, and the gap beside bank 8's read edge up to 110 um past its top, are kept the same
way (run 14).

``clk_core`` enters on the south edge below the gap between banks 5 and 6, and the three
clock gates stand side by side above that gap at the band's centre. ``divider_sync``,
``reset_n`` and the scan ports sit beside ``clk_core`` in the gap. The west ports enter
between bank 8 and the north row, the east ports leave within 100 um of mid-height on the
east edge, and the AHB ports sit on the north edge west of bank 0.

The supplies are vccd1 and vssd1. The grid has met1 rails, met4 straps north to south and
met5 straps east to west, which also cross every macro and join its ring. The met5 straps
are placed so that they lie on the rings of the two turned macros, whose met4 rings run east
to west. The block's supply pins are the met5 straps. Signals route on met1 to met4. Static
drop is at most 3% on each rail, with each SRAM modeled at 3 mW.

Spare cells
-----------

For a later metal-only change, groups of spare cells stand every 300 um over the band,
outside the macros and 20 um clear of them. Each group holds two inv_2, two nand2_2, two
nor2_2, a mux2_2, an a21oi_2 and a dfrtp_1, with every input on the group's own conb_1
tie-low cell. The mix covers inverting or gating a term, selecting between two values, an
and-or term and one register stage with reset, which are the usual repairs after a
functional fault. The groups are placed by script after global placement and legalized
with the rest. The gates are dont_touch, so that repair leaves them alone. The flop is not,
because a dont_touch flop stops the clock tree builder, and its clock input is tied low.
In run 14 the layout holds 37 groups, 333 spare cells and 37 tie cells, counted apart
from the 33,718 cells of the synthesized netlist.

In release 2.1 (ECO 2) the flops of groups 18, 19, 20, 30 and 31 and both inverters of
group 30 became the register file's event flops, outside the scan chains. Release 4.0 has
those flops in its RTL as scan flops, and every spare cell of its layout is tied.

Floorplan of crx_compact
========================

``crx_compact`` (release 3.0) is release 2.1's RTL synthesized afresh and laid out by the
stages of crx on a die of at most 5,300,000 um2, 1.6:1 with the long side east to west. The
bank rows and their channels set the width, and the ratio sets the height.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - Bank row
     - 2822.4 um
     - four banks of 683.1 um with gaps of 20, 50 and 20 um
   * - Core width
     - 2890.64 um, 6,284 sites
     - west channel of 56.12 um, bank row and east end of 12.12 um
   * - Core height
     - 1797.92 um, 661 rows
     - die width / 1.6 less the margins, in whole rows
   * - Die
     - 2910.88 x 1819.68 um, 5,296,870 um2, 1.5997:1
     - core with the margins of crx
   * - Standard-cell area
     - 0.4370 mm2
     - synthesis of run 16
   * - Utilization
     - 61.35%
     - (cells + 2.7516 mm2 of macros) / 5.197 mm2 of core

The outline stops at the bound of 5.3 mm2. The band cannot lose height, since edge channels
of 25 um instead of 35 um and a gap of 60 or 100 um instead of 120 um under the band macros
each left over 100 gcell edges over the reserve in run 16, and the width is set by the four
banks of a row.

Banks 0 to 3 stand along the north edge (MX) and banks 4 to 7 along the south edge (R0). With
an edge distance of 35 um and the read edges snapped as in crx, the rows span y = 46.56 to
463.10 um and 1351.60 to 1768.14 um, and the band between them is 888.5 um tall. Every macro
has a halo of 15 um on each side, and soft blockages cover the gaps between banks. With a
halo of 10 um north and south, global route left one gcell edge over the reserve at bank 8's
north-east corner, where its read select and read clock pins stand (run 16).

.. list-table::
   :header-rows: 1

   * - Channel
     - Width
     - Rows
     - Carries
   * - West of banks 0 and 4
     - 56.12 um
     - 41.12 um
     - AHB ports, write controls of banks 0 and 4
   * - Banks 0 and 1, 2 and 3, 4 and 5, 6 and 7
     - 20 um
     - none
     - read controls of the bank to the west, write controls of the bank to the east
   * - Banks 1 and 2, 5 and 6
     - 50 um
     - 20 um
     - the same, and in the south row the south ports and clk_core
   * - East of banks 3 and 7
     - 12.12 um
     - none
     - read controls of banks 3 and 7
   * - South and north edges
     - 35.68 and 40.66 um
     - 7 and 9 rows
     - registered write bus

The 88 AHB ports take 40.5 um at one met2 track, and the pin generator keeps them 10 um from
the core corner and 5 um from bank 0. The middle gap is wider because the south ports enter
there and clk_core runs up it, and its rows hold an SRAM port's clock gate and the port
buffers. The write bus holds 32 data, 4 mask and 2 address bits for the pins on each bank's
die-edge side.

Bank 8 and the context memory stand upright, centred on the line 120 um plus half a bank
above the south row, with their top edges snapped like the read edges.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - x (um)
     - y (um)
   * - Bank 8
     - R0
     - 66.24 to 749.34
     - 584.76 to 1001.30
   * - Context memory
     - MY
     - 2288.04 to 2767.82
     - 590.00 to 987.50

Bank 8 is in line with the rows' west ends. The context memory stands at the band's east end,
133 um from the core's east edge, which leaves room for the east ports and the output. It is
mirrored so that its read address, select and clock face west towards the context manager.
The logic can then follow the data, with the first pass west of x = 1,500 um, the write
path, bank arbiter and context manager at the centre, and the decoders and output in the
east. In the trials of run 16 with both macros at the west end, the first pass straddled the
context memory's east edge with its ingress at the memory's north-east corner, and global
route left gcell edges over the reserve at its corners.

The pin generator places the pins for this outline, one met2 (north and south) or met3
(east and west) track apart or more, where crx keeps release 1.2's pin shapes.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Range
   * - North
     - AHB-Lite
     - 88
     - x = 20.12 to 61.24 um
   * - South
     - clk_core, reset_n, divider_sync, scan
     - 21
     - x = 1457.44 to 1497.44 um, clk_core at the gap's centre
   * - West
     - ``sample_*``
     - 44
     - y = 1021.30 to 1331.60 um
   * - East
     - ``record_*``
     - 35
     - y = 809.84 to 1009.84 um

The power grid is that of crx. Every macro is upright, so each met5 strap that crosses one
joins both sides of its ring. The drop estimate assumes that the top feeds each met5 strap
at the block's east and west edges only. It takes the power goal of 65 mW at 1.60 V as 3 mW
in each SRAM and 35 mW of logic spread evenly over the band, and the worst strap crosses the
band, bank 8 and the context memory.

.. list-table::
   :header-rows: 1

   * - Input
     - Value
     - Derivation
   * - Logic current per strap
     - 0.67 mA
     - 35 mW / 1.60 V over 888.5 / 27.2 = 32.7 strap pitches
   * - SRAM current per strap
     - 0.25 mA
     - 3 mW / 1.60 V over the 15.3 pitches of bank 8 and the 14.6 of the context memory
   * - Strap resistance
     - 51.5 ohm
     - 2890.64 by 1.6 um of met5 at 0.0285 ohm per square (the kit's nominal technology LEF)
   * - Drop at the strap's middle
     - 5.9 mV, 0.37%
     - 0.92 mA x 51.5 ohm / 8, an even load fed at both ends

The limit is 3% on each rail, and even the whole current at the strap's middle gives 0.74%.

The clock root is the ``clk_core`` pin at the centre of the middle gap. The three clock gates
stand side by side at the band's centre above the middle gap, 907 um from the root (1,073 um
in crx). Unlike crx, the 20 SRAM port gates are sinks of the register tree and get no branch
of their own. On this outline the separate branch reached them 0.355 ns after the registers
over a tree that ran out to the die's edges and back, and clk_core's latest arrival at ss
was 3.789 ns (run 16, crx design review CMP-1). As sinks of the register tree they are
balanced with the registers. After the tree, every leaf whose registers see more than
0.2 ns of clock slew at ss takes the next larger cell (``clock_leaf_slew``), which keeps
the register clock slew at tt under sign-off's 150 ps.

.. list-table::
   :header-rows: 1

   * - Late arrival from the clk_core pin (run 16)
     - ss
     - ff
   * - clk_core, earliest to latest, SRAM clock pins included
     - 3.010 to 3.421 ns
     - 1.190 to 1.348 ns
   * - clk_core skew
     - 0.411 ns
     - 0.158 ns
   * - clk_acq and clk_bit, latest
     - 3.389 and 3.357 ns
     - 1.341 and 1.279 ns

The limits are 3.5 ns of insertion and 0.6 ns of skew (see Insertion delay and skew).

The units are not fenced but placed by their connections, at a target density of 0.40
(0.35 in crx) because the band is smaller, with one site of padding on either side of each
cell, which cleared the last single-track overflows between the first pass and the centre
(run 16). The unit order of the plan was tried again with inclusive regions sized from
each unit's placed area in run 14 at a density of 0.385. It does not hold on this outline:
the host and first pass, fenced in the strip above bank 8, sent every bus to the centre
through that strip, and global route left 1,116 gcell edges over the reserve there (run 16).
Placed by density alone, the units come out in the order of the data all the same, as the
table of run 16 shows. Spare cells are placed as in crx (see Spare
cells), and the band leaves room for 22 groups. Each group also holds a scan flop with
reset (sdfrtp_1), tied like the rest and left outside the chains, so that a later
metal-only change can connect a new register into a chain.

crx_deep
========

``crx_deep`` is crx at 80 MHz with a store twice as deep, so that two maximum-length S=8
packets on two channels are held and decoded at once. Its function, ports, pin order and
sides, clocks, modes, scan, constraints and limits are crx's, and it is signed off with its
own limits as ``crx_deep``. It is not sold at 100 MHz. One RTL serves both designs. The
define ``CRX_DEEP`` sets ``BANK_ROWS`` in the package to 1,024 in place of 512, and every other
size of the store follows from it.

Store of crx_deep
-----------------

Each of the nine banks has 1,024 rows and is built from two 512x32 SRAMs, each behind the
SRAM wrapper, so each SRAM port has its own clock gate enabled by its own select. Row bit 9
picks the SRAM. Since a page is eight rows of all nine banks, row bit 9 is page bit 6, and
pages 0 to 63 lie in the lower SRAMs, pages 64 to 127 in the upper ones. Word w of page p lies
in bank w mod 9 at row 8p + w div 9, as in crx.

.. list-table::
   :header-rows: 1
   :widths: 34 20 20 26

   * - Figure
     - crx
     - crx_deep
     - Derivation
   * - Rows per bank
     - 512
     - 1,024
     - ``BANK_ROWS``
   * - Store depth
     - 4,608 words, 18.43 ms
     - 9,216 words, 36.86 ms
     - 9 x ``BANK_ROWS`` at 250,000 words/s
   * - Pages, packet pages
     - 64, 62
     - 128, 126
     - 9 x ``BANK_ROWS`` / 72, less two record pages
   * - Record pages
     - 62, 63
     - 126, 127
     - the last two pages
   * - Page pointer, row address
     - 6, 9 bits
     - 7, 10 bits
     -
   * - Link table
     - 64 x 6 flops
     - 128 x 7 flops
     - one entry per page
   * - Contexts, context memory
     - 32, 256x32
     - 32, 256x32
     - see below
   * - Pages left beside two longest packets
     - none (one longest packet, 4 pages left)
     - 10
     - 126 - 2 x 58

Each SRAM has its own read capture register beside it, enabled in the cycle after a read
of that SRAM, as in crx. The half select follows the bank number to the capture stage and
acts in the read mux behind the capture registers, which picks one of 18 captured words. The
SRAM read window, from the falling clock edge at which an SRAM drives its data to the next
rising edge, therefore holds no mux and is crx's 6.25 ns. No pipeline stage is added, so a
word takes as many cycles through the write path, the banks and the read mux as in crx, and
the decode latency in cycles is crx's.

The link table, the free-context list and the two run waiting lists of
crx_deep, 1,088 flops that are written only when a page or a context changes hands, sit
behind clock gates (16 for the link table, eight entries each, one for the context list and
one for both waiting lists), each enabled in the cycles that write its flops and while the
clk_core reset is asserted.

Contexts of crx_deep
~~~~~~~~~~~~~~~~~~~~

A context is held from a packet's hit to the release of its record, so the contexts must
cover the packets that the store holds while the east port takes records. The shortest
packet (S=2, empty PDU) is 462 us on air (376 us for the preamble, access address, CI and
TERM1, and 43 bits of 2 us), and the next packet on the same channel follows at least
150 us later, the inter-frame space, so six channels deliver a packet at most every 102 us.
The second pass finishes such a packet's header and full runs in a few hundred cycles, a
few microseconds, and the longest full run takes 4,176 cycles (52 us). A packet therefore
holds its context while it is stored and for at most one longest run after it, so the
contexts in use are one per channel being stored, the packets waiting behind one longest
run, and the two record slots, about ten at both depths. The store's depth adds pages for
long packets, not packets at once, so crx_deep keeps crx's 32 contexts and its 256x32
context memory.

Contexts run short only while ``record_ready`` is held low and packets stay in the store.
Each holds one page at least, so crx's 62 packet pages could hold 62 of the shortest
packets and crx_deep's 126 pages 126 of them. With six channels of such packets, 32
contexts last 3.3 ms and crx_deep's pages 12.9 ms. A hit is then refused and counted in
REFUSED while STATUS bit 1 (store full) may still read 0, as in crx.

Seven-bit page numbers do not fit three page fields and the stored word count in word 5, so
crx_deep keeps the first page in word 4. The first page never changes after the hit, and a
run load reads words 4 and 5 in one cycle, so the load still takes four cycles. Words 0 to 3
are crx's.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Word
     - Bits in crx_deep
     - Written
   * - 4
     - [7:0] longest payload, [9:8] coding indicator, [17:10] payload length L, [24:18]
       first page, [31:25] 0
     - hit, header result
   * - 5
     - [12:0] stored words, [19:13] last page, [26:20] pages, [31:27] 0
     - hit, end of storing, header result

Host view of crx_deep
~~~~~~~~~~~~~~~~~~~~~

The ID register reads 0x43525802 on crx_deep and 0x43525801 on crx, so software tells the
designs apart by it. The register map, the counters and STATUS bit 1 (store full) are
crx's, with the deeper store behind them.

Outline and floorplan of crx_deep
---------------------------------

The outline follows crx's rule: 1.6:1, long side east to west, with a core that the
synthesized cells and the SRAMs fill to 44%.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Value
     - Derivation
   * - SRAMs
     - 5,312,404 um2
     - 18 of 683.1 x 416.54 um and the 479.78 x 397.5 um context memory
   * - Synthesized cells
     - 482,097 um2
     - synthesis at 10 ns
   * - Core
     - 4,597.24 x 2,864.16 um, 13,167,262 um2
     - (cells + SRAMs) / 0.44, as 9,994 sites by 1,053 rows
   * - Die
     - 4,617.48 x 2,885.92 um, 13,325,678 um2, 1.6000:1
     - core with crx's margins of 10.12 and 10.88 um, under the 13,800,000 um2 ceiling

Each bank's two SRAMs stand side by side, mirrored, so that both read ports and their
capture registers share the 60 um gap between them, and the write ports face the gaps
between pairs. Banks 0 to 2 form a row along the north edge (orientations FS and S) and
banks 3 to 5 a row along the south edge (N and FN), 70 um from the core's edge, with soft
blockages over every gap. Banks 6 and 8 stand turned in the band's south-west and
south-east corners and bank 7 in its north-east corner, each pair's halves facing across a
100 um channel. The context memory stands turned in the north-west corner. The turned
macros' bottom edges lie whole met5 strap pitches apart, so that their met4 rings meet the
straps. The band stays open between y = 1,332.5 and 1,547.0 um on both sides, where the
west ports enter and the east ports leave.

The ports keep crx's sides and their order along each side, from the pin generator and
``flow/pin_order.cfg``: the AHB ports on the north edge west of bank 0, the west and east
ports at mid-height, and the south ports in bank 4's gap with ``clk_core`` east of the
others, as in crx. Placement regions steer the units along the data flow: the first pass
units by the west ports, the write path, context manager, arbiter and second pass at the
centre among the banks, the decoders and output by the east ports, and the AHB slave and
register file in the north-west by their pins. The write bus (41 nets to 18 SRAMs up to
4.4 mm apart) gets a buffer tree before placement, with a buffer beside each SRAM pin.
Spare cells, scan flops among them, stand in groups over the band as in crx.

Clocks of crx_deep
------------------

The clock gates stand at the band's centre, about (2,329, 1,450) um, 1.45 mm north of the
``clk_core`` pin. The register tree below the gates is built by the tree builder as in crx,
keeping the best of three cluster sizes by its latest divided register. Where the builder
ends the way from the pin to the three clocking gates in a pair of inverters side by side,
the pair is skipped ahead of all three gates alike, which takes two stages off every
domain's insertion. The SRAM branch
starts at the core gate's input, as in crx, and is built by hand: trunks of clkinv_16, at
most 600 um a stage, run to a hub in each quarter of the core and on to 25 clusters of
SRAM port gates, and clusters that come early take a delay cell. The insertion was
predicted from release 4.0's figures before the first tree was built.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Late arrival at ss
     - Release 4.0
     - crx_deep, predicted
     - crx_deep, run 18
   * - Core gate input
     - 0.559 ns (1.06 mm)
     - 0.64 ns (1.45 mm)
     - 0.58 ns
   * - Latest register, clk_core
     - 3.307 ns
     - 3.45 ns
     - 3.455 ns
   * - Latest register, clk_acq and clk_bit
     - 3.317, 3.274 ns
     - 3.45, 3.40 ns
     - 3.409, 3.290 ns
   * - SRAM clock pins
     - 3.0 to 3.3 ns
     - 3.0 to 3.2 ns
     - 3.109 ns earliest
   * - Skew within clk_core
     - 0.426 ns
     - 0.50 ns
     - 0.346 ns

The limits are crx's: 3.5 ns of insertion, 0.6 ns of skew, and 0.5 ns of crossing
arrival difference (see Insertion delay and skew). The figures of run 18 are the layout
tool's, on the kit's nominal extraction. On the sign-off SPEF the layout of run 19 gives
these (the clock checks of ``make deep-layout-checks``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ss
     - ff
   * - Latest pin, clk_core, clk_acq, clk_bit
     - 3.459, 3.297, 3.238 ns
     - 1.309, 1.220, 1.191 ns
   * - Skew, clk_core, clk_acq, clk_bit
     - 0.459, 0.164, 0.099 ns
     - 0.159, 0.076, 0.066 ns
   * - Crossing difference, register ends
     - 0.320 ns
     - 0.099 ns
   * - Crossing difference, clk_core to clk_acq gate enables (6 first-pass gates)
     - 1.948 ns
     - 0.665 ns
   * - Crossing difference, clk_core to clk_bit gate enable (Viterbi gate)
     - 1.260 ns
     - 0.462 ns
   * - Crossing difference, clk_acq and clk_bit to clk_core gate enable (context gate)
     - 0.648, 0.593 ns
     - 0.249, 0.193 ns

The gate enables miss the crossing limit at ss, and the first-pass gates' at ff too, for
the reason given for crx. The context manager's context gate, a clk_core gate of 32
registers, takes its enable from the write path's ``context_take``, which is decoded from
the first passes' word toggles (clk_acq) and the packet decoder's record toggle (clk_bit),
and its clock pin is reached about 0.7 ns before its registers.

Power of crx_deep
-----------------

The limits charge 3 mW to each SRAM, 57 mW for nineteen, against 30 mW for crx's ten, so
the goals are 92 mW for ``power_mw`` (crx's 65 mW less 30 plus 57) and 61.3 mW for
``macro_power_mw`` (57 plus the SRAMs' own 4.3 mW). The logic's share is crx's 35 mW. The
deeper store adds 1,088 flops to crx's, the link table, free-context list and run waiting
lists, which a layout without their clock gates measured at about 37.7 mW of logic at tt
(94.7 mW in all). Behind their gates, the layout of run 18 draws 89.70 mW, of which
57.72 mW are the SRAMs with the limits' charge (their own 0.72 mW) and 13.67 mW the clock
network. The static drop is 0.015% of the supply, since the grid is crx's.

Verification
============

A Python reference model (``model/``) generates LE Coded packets, the channelizer's sample
streams and the expected records and exports, and writes the test cases in ``tests/cases/``.
The self-checking top-level testbench (``tb/``) was written from this specification and the
interface document. Its runs are listed in the design review table (crx design review).
Two more runs hold results that rest on small margins or on the start state. The run
``margins`` decodes packets at high phase noise, where a weaker demapper or a lost pad stage
decodes them wrongly, and holds record_ready low so that a record's last reads meet the next
packet's reads at the banks. The run ``powerup`` starts with both resets low from time zero
and compares every record word with a bit-exact model of the first pass
(``model/first_pass.py``); ``make powerup`` repeats it from all-zero, all-one and eight
random start states of every register and memory.

The decoding statistics of Timing tracking and Measured quality come from a bench of the
second pass and bit decoder on the RTL (``tests/demapper_quality``), whose packets the
reference model's modulator and first-pass model make. It is run by hand and not in CI.
``make -C tests/demapper_quality decoding`` and ``table`` fail when a packet or a header run
decodes wrong, so ``table`` fails on the stress rows.
