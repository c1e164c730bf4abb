==============
crx interface
==============

``crx`` has four groups of ports: the channelizer's sample stream on the west edge, the
record stream to the capture DMA on the east edge, an AHB-Lite slave on the north edge, and
clock, reset and scan on the south edge. This document gives what is seen at these ports and
in the registers, fully enough to verify the block from outside. The behaviour behind them
is in the specification (crx specification).

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 14 46

   * - Port
     - Dir
     - Edge
     - Clock
     - Function
   * - ``clk_core``
     - in
     - south
     -
     - 80 MHz master clock
   * - ``reset_n``
     - in
     - south
     - asynchronous
     - reset of the clk_core, clk_acq and clk_bit domains, active low
   * - ``divider_sync``
     - in
     - south
     - clk_core
     - divider phase, honoured only while ``reset_n`` is low
   * - ``scan_mode``
     - in
     - south
     - static
     - 1 in scan shift and capture
   * - ``scan_en``
     - in
     - south
     - clk_core
     - 1 shifts the scan chains
   * - ``scan_in[7:0]``
     - in
     - south
     - clk_core
     - scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - south
     - clk_core
     - scan chain outputs
   * - ``sample_phase[7:0]``
     - in
     - west
     - clk_acq
     - sample phase, 256 = 2 pi
   * - ``sample_channel[2:0]``
     - in
     - west
     - clk_acq
     - channel of the sample
   * - ``sample_valid``
     - in
     - west
     - clk_acq
     - a sample is present
   * - ``sample_timebase[31:0]``
     - in
     - west
     - clk_acq
     - the channelizer's time of the sample
   * - ``record_data[31:0]``
     - out
     - east
     - clk_core
     - record and export words
   * - ``record_last``
     - out
     - east
     - clk_core
     - last word of a record or an export
   * - ``record_valid``
     - out
     - east
     - clk_core
     - a word is offered
   * - ``record_ready``
     - in
     - east
     - clk_core
     - the DMA takes the word
   * - ``hclk``
     - in
     - north
     -
     - 50 MHz fabric clock, asynchronous to clk_core
   * - ``hresetn``
     - in
     - north
     - hclk
     - reset of the AHB side, active low, released synchronously to hclk
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - north
     - hclk
     - AHB-Lite request
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - north
     - hclk
     - AHB-Lite response

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
   * - west inputs
     - clk_acq
     - input delay 11 ns
   * - ``record_data``, ``record_last``, ``record_valid``
     - clk_core
     - output delay 6.0 ns
   * - ``record_ready``
     - clk_core
     - input delay 5.0 ns
   * - AHB inputs
     - hclk
     - input delay 9 ns
   * - AHB outputs
     - hclk
     - output delay 8 ns
   * - ``divider_sync``, ``scan_en``, ``scan_in``, ``scan_out``
     - clk_core
     - half the period

Budgets count from the mean clock arrival at the port registers. Every port is driven by a
``sky130_fd_sc_hd__buf_4`` and loaded with 20 fF. The west ports are timed on clk_acq,
whose phase at the boundary is set by ``divider_sync``. The hand-off Liberty model states
them against clk_core with that phase: a west sample is launched by the channelizer on a
clk_core edge on which clk_acq rises, and taken by the block on the next clk_acq edge.

Clock phase
===========

``divider_sync`` is sampled on rising edges of ``clk_core``. While ``reset_n`` is low, an
edge E that samples it high sets the divider's phase: clk_acq rises on the clk_core edges
E+2, E+4 and so on, and clk_bit on E+4, E+8 and so on, where E+k is the k-th rising edge of
clk_core after E. The channelizer must launch west samples on the clk_core edges on which
clk_acq rises. The chip sends ``divider_sync`` inside every reset.

While ``reset_n`` is high, ``divider_sync`` does not change the phase. If it is sampled high
on an edge that is not an edge E+4k of the running phase, STATUS bit 0 is set.

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - At the ports while asserted
     - First accepted transfer after release
   * - ``reset_n``
     - 32 clk_core cycles, with ``divider_sync`` high for at least one clk_core cycle and
       low at least 8 cycles before ``reset_n`` rises
     - west samples are dropped; ``record_valid`` is low; every AHB transfer gets ERROR
     - to be completed
   * - ``hresetn``
     - 8 hclk cycles
     - ``hreadyout`` high, ``hresp`` OKAY
     - the first cycle after ``hresetn`` rises

A reset of one domain alone leaves the other domain running. ``hresetn`` alone does not
disturb the receiver: records continue, and a register write that was waiting in the
request FIFO is either applied whole or not at all. ``reset_n`` alone clears every packet in
flight; the AHB side answers ERROR until the clk_core side is ready again.

West port: samples
==================

In every clk_acq cycle with ``sample_valid`` high, the block takes one sample of channel
``sample_channel``. Channels ``CHANNELS`` to 7 are dropped. Samples are also dropped while
CONTROL bit 0 is 0, while the channel's enable bit in CONTROL is 0, and while the
clk_acq domain is in reset. The phase is cut to 4 bits as (``sample_phase`` + 8) >> 4,
modulo 16.

Channels 0, 1 and 2 are meant for the advertising channels 37, 38 and 39, and channels 3
and up for followed connections, but the block treats every channel alike: each has its own
access address, CRC initial value, whitening channel index and longest payload in the
registers. ``sample_timebase`` is stored with the packet and returned as its timestamp. Two
samples of one channel in consecutive clk_acq cycles are accepted.

East port: records
==================

A word moves when ``record_valid`` and ``record_ready`` are both high at a rising edge of
``clk_core``. While ``record_valid`` is high and ``record_ready`` low, ``record_data`` and
``record_last`` hold. ``record_last`` is high on the last word of every record and every
export.

Record
------

A record is 4 + ceil(N / 4) words, where N = 2 + L is the number of PDU octets and L the
payload length from the PDU header. The longest record has 69 words.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Word
     - Bits
   * - 0
     - [31:28] kind = 1, [27] 0, [26:24] channel, [23:22] coding indicator (00 S=8, 01 S=2),
       [21:9] 0, [8:0] N
   * - 1
     - timestamp: ``sample_timebase`` of the first sample of the packet's first stored word,
       which is the first sample of the CI's first coded bit, as the receiver estimates it
   * - 2
     - [31:24] frequency estimate (signed, 2 pi / 256 per sample), [23:16] carrier phase
       estimate (2 pi / 256), [15:7] 0, [6:0] access-address correlation quality (0 to 64)
   * - 3 to 2 + ceil(N / 4)
     - PDU octets, header first; octet i in word 3 + i div 4 at bits [8 (i mod 4) + 7 :
       8 (i mod 4)]; unused octets of the last word are 0
   * - 3 + ceil(N / 4)
     - [31] crc_ok, [30:24] 0, [23:0] received CRC, with the first received CRC bit in
       bit 23

The timestamp may differ from the true first sample of the CI by up to two samples. Words 2
and the quality are estimates and are not part of the functional check.

Export
------

When crc_ok is 0, the export of the packet follows its record at once:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Word
     - Bits
   * - 0
     - [31:28] kind = 2, [27] 0, [26:24] channel, [23:13] 0, [12:0] W, the number of stored
       words
   * - 1
     - timestamp, as in the record
   * - 2 to W + 1
     - the stored words in order; sample k of a word (k = 0 first in time) is the 4-bit cut
       phase in bits [4k + 3 : 4k]

W is the packet's length in words, 10 + 2 (43 + 8L) at S=8 and 10 + ceil((43 + 8L) / 2) at
S=2 (crx specification, Packet layout).

Order
-----

Records leave in the order in which their packets' full runs end, which is the order in
which the packets were stored whole. A record's words may start to leave before its last
word is decoded. An export follows its own record with no other word between them.

AHB-Lite slave
==============

The slave accepts word transfers only. A transfer with ``hsize`` other than 2, with
``haddr[1:0]`` not 0, or to an unmapped address gets a two-cycle ERROR response and changes
nothing. Every transfer is carried to the register file on clk_core through a FIFO and waits
for its answer, so ``hreadyout`` is low for some cycles in every data phase. While the
clk_core side is in reset, every transfer gets ERROR.

To be completed from the host interface's design: wait states of a read and a write.

Registers
=========

Byte addresses, 32-bit registers. Reserved bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 16 40

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x43525801
     -
   * - 0x004
     - CONTROL
     - RW
     - 0x00000F01
     - [0] receive enable, [8 + c] channel c enable
   * - 0x008
     - STATUS
     - RO, W1C on [0]
     - 0
     - [0] divider_sync error (sticky), [1] store full (live: no free page)
   * - 0x00C
     - HIT_THRESHOLD
     - RW
     - 56
     - [6:0] access-address matches out of 64 that make a hit
   * - 0x010
     - HITS
     - RO, write clears
     - 0
     - packets opened
   * - 0x014
     - REFUSED
     - RO, write clears
     - 0
     - hits refused for want of a context or a page
   * - 0x018
     - CLOSED
     - RO, write clears
     - 0
     - packets closed without a record
   * - 0x01C
     - RECORDS
     - RO, write clears
     - 0
     - records sent
   * - 0x020
     - CRC_FAILS
     - RO, write clears
     - 0
     - records with crc_ok = 0
   * - 0x100 + 0x10 c
     - ACCESS_ADDRESS[c]
     - RW
     - 0x8E89BED6
     - access address of channel c
   * - 0x104 + 0x10 c
     - CRC_INIT[c]
     - RW
     - 0x555555
     - [23:0] CRC initial value
   * - 0x108 + 0x10 c
     - CHANNEL_INDEX[c]
     - RW
     - 37 + c for c < 3, else 0
     - [5:0] whitening channel index
   * - 0x10C + 0x10 c
     - MAX_PAYLOAD[c]
     - RW
     - 64 for c < 3, else 255
     - [7:0] longest payload in octets

Counters saturate at 0xFFFFFFFF.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - A register write that clears a counter, and a hardware event of that counter, in one
       clk_core cycle
     - the counter ends at 1
   * - A write of 1 to STATUS bit 0, and a divider_sync error, in one clk_core cycle
     - the bit ends at 1
   * - A write to a channel's configuration while a packet of that channel is in flight
     - the packet keeps the values copied at its hit; the next packet uses the new ones
   * - To be completed from the store's design: two channels' hits in one cycle, a record
       word and a sample word in one cycle, page release against allocation, an export
       against a record, a read and a write of one bank word
     -
