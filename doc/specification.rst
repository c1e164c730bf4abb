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

The block is one flat level in sky130hd, timed at 80 MHz at the slow corner
(ss, 1.60 V, 100 C). It holds nine 512x32 sample banks and one 256x32 context memory, all of
them the kit's ``sky130_sram_*_1rw1r`` macros.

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
       and writes them through the banks' port 0
   * - ``crx_context_manager``
     - clk_core
     - Context memory, the 32 contexts, page table, free lists, reservations and record
       pages, and the schedule of header runs, full runs, records and exports
   * - ``crx_bank_arbiter``
     - clk_core
     - Port 1 of every bank: second pass first, output second, the read capture registers
       and the word multiplexers
   * - ``crx_second_pass``
     - clk_core
     - Coding-indicator decision, coherent re-demapping at S=8 and S=2 with early, on-time
       and late hypotheses, carrier phase loop, the 4:1 soft-bit register
   * - ``crx_viterbi``
     - clk_bit
     - Radix-4, 8-state Viterbi decoder for the K=4 code, two trellis stages per cycle
   * - ``crx_packet_decoder``
     - clk_bit
     - Dewhitening, CRC-24, header result and record words
   * - ``crx_output``
     - clk_core
     - Sends records and exports on the east stream
   * - ``crx_ahb_slave``, ``crx_async_fifo``, ``crx_registers``
     - hclk, clk_core
     - AHB-Lite slave, a Gray-pointer FIFO each way, and the register file

The wrappers ``crx_clock_gate`` (sdlclkp), ``crx_sync`` (two flops), ``crx_reset_sync``,
``crx_sram_512x32`` and ``crx_sram_256x32`` are the only modules that instantiate kit cells.
Grouping modules (``crx_store``, ``crx_bit_decoder``, ``crx_host``) only connect their units.

Size
====

``CHANNELS`` is set in the package ``crx_pkg``. The plan allows 3 to 6 channels and sizes
the block at about 38,000 cells.

.. list-table::
   :header-rows: 1

   * - Synthesis run
     - CHANNELS
     - Cells
     - Note
   * - to be filled at the first full synthesis
     -
     -
     -

Data flow
=========

Rates
-----

Every channel delivers 2 Msps, two samples per 1 Msym/s symbol. At S=8 one coded bit is
four symbols, so eight 4-bit samples, packed into one 32-bit word, hold exactly one S=8
coded bit. At S=2 one coded bit is one symbol, so one word holds four S=2 coded bits. One
channel fills 250,000 words/s, and the store's 4,608 words hold 18.43 ms of one channel.

clk_core runs at 80 MHz, which is 40 samples per sample period of a channel. clk_acq
(40 MHz) is the channelizer's rate: the west port can deliver one sample of any channel in
every clk_acq cycle, and at the air rate each channel delivers one sample every 20 clk_acq
cycles.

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

A packet therefore takes 10 + 2 (43 + 8L) words at S=8 and 10 + ceil((43 + 8L) / 2) words
at S=2. The longest S=8 packet (L = 255, 17,040 us on air) takes 4,176 words.

The code is the Bluetooth LE convolutional code with K = 4. For input bit b[n],
c0[n] = b[n] ^ b[n-1] ^ b[n-2] ^ b[n-3] and c1[n] = b[n] ^ b[n-2] ^ b[n-3], and c0 is sent
first. The encoder starts at zero with the first AA bit, so its state after the AA is
(AA[31], AA[30], AA[29]). TERM1 returns it to state 0, and FEC block 2 starts there. At S=8
the pattern mapper sends coded bit 0 as the symbols 0011 and coded bit 1 as 1100, where
symbol 1 is the positive frequency deviation. Whitening (x^7 + x^4 + 1, seeded with 1 and
the 6-bit channel index) covers PDU and CRC. The CRC-24 (polynomial 0x00065B) is computed
over the PDU from the channel's CRC_INIT register.

The store
---------

The store is nine banks of 512 rows. A page is eight rows of all nine banks, 72 words, so
the store has 64 pages. Word w of page p lies in bank w mod 9 at row 8p + w div 9, so two
consecutive words of a packet always lie in two different banks. Pointers advance as
(bank, row) pairs and never divide by nine.

Pages 0 to 61 hold packets and pages 62 and 63 hold records. A 64-entry link table in flops
chains each packet's pages. The longest packet takes 58 pages, which leaves four for
packets on other channels while it is stored.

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
     - 10 + 2 (43 + 8 x 255); 4,176 / 72 = 58
   * - Pages left beside the longest packet
     - 4
     - 62 - 58
   * - Longest record
     - 69 words
     - 4 + ceil(257 / 4); fits one 72-word record page

Page accounting follows the packet. A hit takes a context and a first page, or is refused
and counted (REFUSED) when either is missing. The header run gives the packet's length, and
its remaining pages are then reserved, so that a later hit is refused rather than the long
packet truncated. Storing of a packet stops at its last word, at the longest packet that its
channel allows (MAX_PAYLOAD, copied into the context at the hit), or at a new hit on the
same channel, which ends the previous packet at the new packet's start.

A packet is closed without a record, its pages freed and CLOSED counted, when

* its coding indicator is reserved (10 or 11),
* its payload length exceeds the channel's MAX_PAYLOAD,
* its storing ends before the words of its header run are stored (fewer than 30 words, or
  fewer than 90 words at S=8), or
* its storing ends before its last word (truncated).

First pass
----------

To be completed from the unit's design: discriminator, preamble check, access-address
correlator, peak rule, frequency and phase estimators, word alignment.

Second pass
-----------

The second pass makes two runs over every packet, one packet at a time, and never stops
within a run.

The header run starts when 90 words of the packet are stored, or when its storing has ended
with at least 30. It first decides the coding indicator from the ten S=8 soft bits of CI and
TERM1 against the four candidate codewords, which follow from the encoder state after the
AA. It then demaps the first 40 trellis stages of FEC block 2 at that scheme and feeds them
to the Viterbi decoder, which decides the 16 header bits with 24 stages of decision depth.
The packet decoder dewhitens them and returns the header to the context manager, which
checks the length, computes the packet's words and reserves its pages.

The full run starts when the packet is stored whole and a record page is free. It demaps
every coded bit of FEC block 2, one coded bit per clk_core cycle, reading one word pair per
cycle, and pads an odd stage count with one known zero stage after TERM2. It never reads a
word that is not stored, so the first and last coded bits use the on-time hypothesis only.

To be completed from the unit's design: demapping, hypotheses and timing tracking, the
three-cycle carrier phase loop, soft-bit scaling, latencies.

The Viterbi decoder starts every run in state 0 after TERM1. It takes four soft bits, two
trellis stages, per clk_bit cycle, which matches the second pass's one coded bit per
clk_core cycle.

To be completed from the unit's design: Viterbi and packet decoder structure and latencies.

Records and export
------------------

The packet decoder writes each record's words into a record page as they are decoded, so
a stalled east port never stops the second pass, and header runs go on while it waits. The
output sends a record's words as soon as they are written, records in the order in which
their full runs end. The export of a failed packet follows its own record at once. Output
reads have second priority at the banks. The second pass uses two of the nine banks in a
cycle, so the output waits at most a few cycles for a bank. A packet's pages are freed after
its record, or after its export, and a record page after its last word leaves.

Decode latency
--------------

``decode_cycles`` counts clk_core cycles from the acceptance of the last sample of a
maximum-length S=8 packet at the west port to the acceptance of the last word of its record
at the east port, with ``record_ready`` high and nothing else pending. It must be under
4,300. The full run's 4,176 coded bits take 4,176 cycles, which leaves 123 cycles for the
write, the context load, the read and demapping pipeline, the soft-bit bus, the Viterbi
decoder's tail, the CRC, the record page and the output.

To be completed with the measured budget.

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
     - 12.5 ns
     - 0.375 / 0.05 ns
     - banks, context memory, write path, context manager, arbiter, second pass, output,
       register file
   * - clk_acq
     - divider gate, every second clk_core edge
     - 25 ns
     - 0.75 / 0.05 ns
     - ingress, first pass
   * - clk_bit
     - divider gate, every fourth clk_core edge
     - 50 ns
     - 1.5 / 0.05 ns
     - Viterbi decoder, packet decoder
   * - hclk
     - port ``hclk``
     - 20 ns
     - 0.6 / 0.05 ns
     - AHB slave, FIFO sides

A 2-bit counter on clk_core enables two sdlclkp clock gates, which make clk_acq and clk_bit.
A third gate of the same cell, always enabled, starts the clk_core tree, so the three
functional trees start with the same cell at every corner and in both modes, and no divider
flop lies in a clock path. The gate latches its enable while the clock is low, so the
clk_core edge on which the counter leaves 1 and 3 passes to clk_acq, and the edge on which
it leaves 3 passes to clk_bit. The divided clocks' high phase is half a clk_core period.

The counter has no reset. While the core reset is asserted, a clk_core edge that samples
``divider_sync`` high loads it with 0. After such an edge E, clk_acq rises on the clk_core
edges E+2, E+4 and so on, and clk_bit on E+4, E+8 and so on, where E+k is the k-th rising
edge of clk_core after E. Outside reset the counter runs free and ``divider_sync`` is
ignored. If it is sampled high on an edge where the running counter would not become 0, the
STATUS bit ``divider_sync_error`` is set.

The clk_core domain keeps two flags from the counter: ``acq_phase`` is high in a clk_core
cycle that ends with a clk_acq edge, and ``bit_phase`` in one that ends with a clk_bit edge.

The three functional clocks are timed together and never grouped. Words and hits cross from
clk_acq, and header results and record words from clk_bit, as a value and a toggle bit: the
clk_core side takes the value once, when the toggle differs from its own copy, so a value
that a gated unit holds for many cycles is taken once. The 4:1 soft-bit register is written
only on clk_core edges that coincide with clk_bit edges and holds for four cycles. These are
single-cycle paths of 12.5 ns between clk_core edges and the divided clocks' edges, and none
needs a multicycle exception.

hclk is asynchronous to all others. Its crossings are the two FIFOs' Gray pointers and the
synchronizers that carry each side's reset state, bounded in the constraints by a maximum
delay of 10 ns without clock latency.

Insertion delay and skew
------------------------

Every flop and SRAM clock pin of clk_core, clk_acq and clk_bit is reached from the clk_core
pin in 3.5 ns at most, the skew within each domain is 0.6 ns at most, and on every clk_acq
to clk_core and clk_bit to clk_core path, in both directions, launch and capture arrivals
differ by 0.5 ns at most at ss and ff.

Resets
======

``reset_n`` resets the clk_core, clk_acq and clk_bit domains through one ``crx_reset_sync``
each. The reset is asserted at once and released on the second rising edge of the domain's
own clock after ``reset_n`` rises. ``hresetn`` resets the hclk domain directly, since the
chip releases it synchronously to hclk.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``reset_n``
     - 32 clk_core cycles, with ``divider_sync`` high for at least one clk_core cycle and low
       again at least 8 cycles before ``reset_n`` rises
     - every register of clk_core, clk_acq and clk_bit: contexts, pages, runs, records, the
       register file; the clk_core side of both FIFOs
   * - ``hresetn``
     - 8 hclk cycles
     - the AHB slave and the hclk side of both FIFOs

To be completed from the host interface's design: the FIFO reset handshake step by step, the
hclk cycles after ``reset_n`` rises until the slave answers OKAY again.

While the clk_core side is in reset, the AHB slave answers every transfer with an ERROR
response and changes nothing, the west port drops samples, and ``record_valid`` is low.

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
synchronizers pass ``reset_n`` directly, and every SRAM is deselected. Scan is full: every
flop is replaced by its scan twin after the floorplan, and the flops are stitched by
location after a first placement into eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``.
Chain 7 holds the hclk flops, and chains 0 to 6 are shared between clk_core, clk_acq and
clk_bit in proportion to their flop counts, each chain in one domain. No chain ends on a
synchronizer's first stage. Functional clock gates have their test enable on ``scan_en``.

Floorplan
=========

The outline is a rectangle of 1.6:1, long side east to west, and its core is sized so that
the synthesized standard-cell area plus the macro area is 44% of it.

To be completed from the first synthesis and floorplan: the die's width, height and area.

Banks 0 to 3 form a row along the north edge (orientation MX) and banks 4 to 7 a row along
the south edge (R0), each about 70 um in from the edge, with 60 um between banks and soft
placement blockages over those gaps. The read data pins face the central band, where the
read capture registers sit against each bank's read edge and the word multiplexers and the
second pass sit at the centre. Bank 8 and the context memory stand side by side in the
south-west of the band, 60 um apart. The ingress, the first-pass units, the write path and
the context manager lie between them and the centre. The Viterbi decoder, the packet decoder
and the output lie east of the centre, and the host interface in the north-west of the band.

``clk_core`` enters on the south edge below the gap between banks 5 and 6 and runs up that
gap to the band's centre, where the three clock gates stand. ``divider_sync``, ``reset_n``
and the scan ports sit beside it. The west ports enter above bank 8, the east ports leave at
mid-height of the east edge, and the AHB ports sit on the north edge beside the north row's
west end.

The supplies are vccd1 and vssd1. The grid has met1 rails, met4 straps north to south and
met5 straps east to west, which also cross every macro and join its met4 ring. The block's
supply pins are the met5 straps. Signals route on met1 to met4. Static drop is at most 3% on
each rail, with each SRAM modeled at 3 mW.

Verification
============

A Python reference model (``model/``) generates LE Coded packets, the channelizer's sample
streams and the expected records and exports, and writes the test cases in ``tests/cases/``.
The self-checking top-level testbench (``tb/``) was written from this specification and the
interface document. Its runs are listed in the design review table (crx design review).
