==============
crx interface
==============

``crx`` has four groups of ports: the channelizer's sample stream on the west edge, the
record stream to the capture DMA on the east edge, an AHB-Lite slave on the north edge, and
clock, reset and scan on the south edge. One layout is sold in two speed grades, ``crx`` with
clk_core at 80 MHz and ``crx_fast`` with clk_core at 100 MHz, which have the same ports,
registers and behaviour. This document gives what is seen at these ports and in the
registers, fully enough to verify the block from outside, with each grade's figure where the
clk_core period changes it. The behaviour behind them is in the specification (crx
specification).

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
     - master clock, 80 MHz (crx) or 100 MHz (crx_fast)
   * - ``reset_n``
     - in
     - south
     - asynchronous
     - reset of the clk_core, clk_acq and clk_bit domains, active low
   * - ``divider_sync``
     - in
     - south
     - clk_core
     - divider phase, honoured while ``reset_n`` is low and up to the third clk_core edge
       after it rises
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
     - scan chain outputs, low while ``scan_mode`` is 0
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

Clocks
------

clk_acq is made inside the block from every second clk_core edge and times the west port.
hclk is asynchronous to clk_core and has the same period in both grades. It may stop while
no transfer is outstanding, outside either reset. The receiver runs on, and the slave
answers transfers again when hclk returns.

.. list-table::
   :header-rows: 1

   * - Clock
     - crx
     - crx_fast
   * - clk_core
     - 12.5 ns (80 MHz)
     - 10 ns (100 MHz)
   * - clk_acq
     - 25 ns (40 MHz)
     - 20 ns (50 MHz)
   * - hclk
     - 20 ns (50 MHz)
     - 20 ns (50 MHz)

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget, crx
     - Budget, crx_fast
   * - west inputs
     - clk_acq
     - input delay 11.0 ns
     - input delay 8.8 ns
   * - ``record_data``, ``record_last``, ``record_valid``
     - clk_core
     - output delay 6.0 ns
     - output delay 4.8 ns
   * - ``record_ready``
     - clk_core
     - input delay 5.0 ns
     - input delay 4.0 ns
   * - ``reset_n``, ``divider_sync``, ``scan_en``, ``scan_mode``, ``scan_in[6:0]``
     - clk_core
     - input delay 6.25 ns
     - input delay 5.0 ns
   * - ``scan_out[6:0]``
     - clk_core
     - output delay 6.25 ns
     - output delay 5.0 ns
   * - AHB inputs
     - hclk
     - input delay 9 ns
     - input delay 9 ns
   * - AHB outputs
     - hclk
     - output delay 8 ns
     - output delay 8 ns
   * - ``hresetn``, ``scan_in[7]``
     - hclk
     - input delay 10 ns
     - input delay 10 ns
   * - ``scan_out[7]``
     - hclk
     - output delay 10 ns
     - output delay 10 ns

The budgets are those of func mode. In crx_fast the budgets on clk_core and clk_acq are 0.8
of crx's, as are the periods, and those on hclk are the same in both grades. Budgets count
from the mean clock arrival at the port registers, and every minimum delay is 0. Every port
is driven by a ``sky130_fd_sc_hd__buf_4`` and loaded with 20 fF. In shift mode every port has
half of the 50 ns period, chain 7 on hclk and the rest on clk_core. The west ports are timed
on clk_acq, whose phase at the boundary is set by ``divider_sync``. The hand-off Liberty
model states them against clk_core with that phase: a west sample is launched by the
channelizer on a clk_core edge on which clk_acq rises, and taken by the block on the next
clk_acq edge.

Clock phase
===========

``divider_sync`` is sampled on rising edges of ``clk_core``. While ``reset_n`` is low, and
up to and including the third clk_core edge after it rises, an edge E that samples it high
sets the divider's phase: clk_acq rises on the clk_core edges E+2, E+4 and so on, and
clk_bit on E+4, E+8 and so on, where E+k is the k-th rising edge of clk_core after E. The
channelizer must launch west samples on the clk_core edges on which clk_acq rises. The chip
sends ``divider_sync`` inside every reset.

From the fourth clk_core edge after ``reset_n`` rises, ``divider_sync`` does not change the
phase. If it is sampled high on an edge that is not an edge E+4k of the running phase,
STATUS bit 0 is set.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 12 26 30 32

   * - Reset
     - Minimum length
     - At the ports while asserted
     - First transfer answered OKAY after release
   * - ``reset_n``
     - 32 clk_core cycles, with ``divider_sync`` high for at least one clk_core cycle and
       low at least 8 cycles before ``reset_n`` rises
     - west samples are dropped, ``record_valid`` is low, every AHB transfer gets ERROR
     - address phase on the 8th hclk edge after ``reset_n`` rises, or later
   * - ``hresetn``
     - 8 hclk cycles
     - ``hreadyout`` high, ``hresp`` OKAY, ``hrdata`` 0
     - address phase on the 8th hclk edge after ``hresetn`` rises, or later
   * - both
     - as above
     - as above
     - address phase on the 8th hclk edge after the later release, or later

The table gives the edge from which OKAY is certain. The slave runs again from the 5th hclk
edge after the later release at the earliest, and a transfer before it runs again gets the
two-cycle ERROR response and changes nothing. The figures rest on a handshake between the
two FIFO sides (crx specification, Resets) and hold for hclk at 20 ns in both grades. The
clk_core part of each release takes three clk_core edges, which end within two hclk periods
at 12.5 ns and at 10 ns alike, so the hclk edges are the same for crx and crx_fast. They
leave at least one edge for a synchronizer that resolves a changed bit late. When the core
reset synchronizer and a FIFO synchronizer both resolve late after ``reset_n`` rises, the
first transfer answered OKAY can move to the 9th hclk edge in crx. In crx_fast the four
clk_core edges of that case still end within two hclk periods, and the 8th edge holds. Both
resets must be asserted once at power-up, with both clocks running.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - crx
     - crx_fast
   * - ``reset_n`` minimum length, 32 clk_core cycles
     - 400 ns
     - 320 ns
   * - register file enters reset after ``reset_n`` falls (two or three clk_core edges)
     - 12.5 to 37.5 ns
     - 10 to 30 ns
   * - slave runs again after ``reset_n`` rises, at most, with no synchronizer late
     - 137.5 ns
     - 130 ns
   * - ``hresetn`` minimum length, 8 hclk cycles
     - 160 ns
     - 160 ns

A reset of one domain alone leaves the other domain running, and either reset may assert
at any phase of its clock. ``hresetn`` alone does not disturb the receiver. Records
continue, the counters go on counting, and a register write that was waiting in the
request FIFO is applied whole or not at all, never where ``hresetn`` asserts before the
edge that pushes it. For that the master must hold ``hwdata`` until its first hclk edge
after ``hresetn`` falls, as a master with registered outputs does, and ``hresetn`` must
reach the block within 7.5 ns of reaching the master's registers. ``reset_n`` alone clears
every packet in flight and every register, the register file two or three clk_core edges
after the rest. A transfer in progress when it asserts ends in ERROR, or OKAY with the
value from before the reset; a write answered OKAY then is cleared by the reset. These
hold from release 1.2 on (crx specification, Resets during a push). In each clk_core cycle
until the register file's reset, a counter holds its value of the cycle before or that
value plus one, and a read returns one of those. This holds from release 2.1 on (crx
specification, Resets). In releases 1.2 and 2.0 a counter read within three clk_core edges
of ``reset_n`` falling could return a count that never stood in the counter. STATUS bit 1
likewise keeps its value from before the reset until the register file's reset. Up to
release 5.0 a STATUS read answered in those edges could return bit 1 as 0 from a full
store.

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
registers. ``sample_timebase`` is stored with the packet and returned as its timestamp, and
no relation between the timebase values of successive samples is assumed. Two samples of
one channel in consecutive clk_acq cycles are accepted. Records depend on the order of each
channel's samples and on their timebase values, not on the spacing of valid cycles, except
where the store runs short (crx specification, Rates).

East port: records
==================

A word moves when ``record_valid`` and ``record_ready`` are both high at a rising edge of
``clk_core``. While ``record_valid`` is high and ``record_ready`` low, ``record_data`` and
``record_last`` hold, and ``record_valid`` does not fall before its word is taken.
``record_last`` is high on the last word of every record and every export, and low whenever
``record_valid`` is low. ``record_data`` is defined only while ``record_valid`` is high.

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
     - [31:24] frequency estimate (signed, 2 pi / 256 per sample, within 2 of the true
       offset), [23:16] carrier phase estimate at the last sample of the access address
       (2 pi / 256, within 24 of the true phase), [15:7] 0, [6:0] access-address correlation
       quality (HIT_THRESHOLD to 64)
   * - 3 to 2 + ceil(N / 4)
     - PDU octets, header first; octet i in word 3 + i div 4 at bits [8 (i mod 4) + 7 :
       8 (i mod 4)]; unused octets of the last word are 0
   * - 3 + ceil(N / 4)
     - [31] crc_ok, [30:24] 0, [23:0] received CRC, with the first received CRC bit in
       bit 23

crc_ok is 1 when the received CRC equals the CRC-24 computed over the received PDU from the
channel's CRC_INIT. The timestamp may differ from the true first sample of the CI by up to
two samples. The estimates in word 2 are compared with the true frequency offset and carrier
phase of the test signal, the phase taken at the sample before the record's timestamp. The
tolerances of 2 and 24 units allow for the first pass's measured errors of at most 0.8 and
15 units (crx specification, Measured accuracy).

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

Records leave in the order of their packets' full runs. A full run starts when its packet
is stored whole and one of the two record pages is free, and among packets waiting at that
moment the one with the lowest context number goes first, so two packets that end close
together may leave in either order. A record's words may start to leave before its last
word is decoded. An export follows its own record with no other word between them, and the
next record follows the export.

AHB-Lite slave
==============

The slave accepts word transfers only. A transfer is taken when ``hsel``, ``htrans[1]``
(NONSEQ or SEQ) and ``hready`` are high in its address phase. IDLE and BUSY transfers, and
cycles with ``hsel`` low, get a zero-wait OKAY. Every accepted transfer is carried to the
register file on clk_core through a FIFO and waits for its answer, so ``hreadyout`` is low
for some cycles in every data phase. Only one transfer is outstanding at a time, and the
next address phase is taken in the last cycle of the data phase, as AHB-Lite defines.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Transfer
     - Data phase
   * - Read or write of a mapped address
     - 7 or 8 wait states in crx and 7 in crx_fast, then OKAY (8 or 9 hclk cycles), 9 wait
       states at most when synchronizers resolve late
   * - Read or write of an unmapped address
     - the same wait states, then the two-cycle ERROR response
   * - ``hsize`` other than 2, or ``haddr[1:0]`` not 0
     - the two-cycle ERROR response at once
   * - Any transfer while the clk_core side is in reset or not yet ready again
     - the two-cycle ERROR response at once

The wait states hold for hclk at 20 ns. The request takes two hclk edges to be pushed and
to move its FIFO pointer, five clk_core edges through the request synchronizer, the register
file and the response push to move the response pointer, and three hclk edges through the
response synchronizer to ``hreadyout``. In crx_fast the response pointer always moves between
the fourth and fifth hclk edges of the data phase, which gives 7 wait states. In crx it moves
after the fifth edge in some phases of the two clocks, which gives 8. Each synchronizer that
resolves a changed pointer bit one edge late adds at most one wait state, so a transfer has
9 at most in either grade. The counts without a late synchronizer were measured in the
testbench's ``host`` run at both periods, and the bound of 9 is derived.

The ERROR response is one cycle with ``hreadyout`` low and ``hresp`` high, then one with both
high. A transfer that gets ERROR changes no register. A write to ID is answered OKAY.
``hrdata`` is loaded by a read answered OKAY, and with 0 in the first ERROR cycle of a word
read of an unmapped address. It holds its value otherwise, and is 0 after ``hresetn``.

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
     - RO, write ignored
     - 0x43525801 (crx), 0x43525802 (crx_deep)
     - tells the designs apart; crx_deep's store is twice as deep
   * - 0x004
     - CONTROL
     - RW
     - 0x00003F01
     - [0] receive enable, [8 + c] channel c enable (bits 8 to 7 + ``CHANNELS`` are set at
       reset; ``CHANNELS`` is 6)
   * - 0x008
     - STATUS
     - RO, W1C on [0]
     - 0
     - [0] divider_sync error (sticky), [1] store full (live, no page that a new hit could
       take, which includes free pages that are all reserved for packets being stored)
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

Counters saturate at 0xFFFFFFFF, and a write clears them whatever its value. A counter takes
an event one clk_core cycle after the unit that raises it, since the register file
registers every event first (release 2.1; releases up to 2.0 took it in the same cycle).
Unmapped addresses are 0x024 to 0x0FC and 0x100 + 0x10 ``CHANNELS`` and up.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - Hits of two channels close together
     - Hits are served one at a time, a few cycles apart. A word 0 that finds the store
       free is served at once, so the earlier hit goes first. Hits that wait together behind
       other work of the store are served lowest channel first. When one context, or one
       page that a hit may take, is left, the hit served first gets it and the other is
       refused (REFUSED).
   * - A new hit on a channel whose previous packet is still being stored
     - The previous packet ends at the new packet's start, and the new hit is served next.
       The previous packet gets its record if all its words were stored by then, and is
       closed (CLOSED) otherwise.
   * - A record word and a sample word to be written in one cycle
     - The record word is written first and the sample word waits. At the west port's
       highest rate no word is lost.
   * - A page release and a page allocation (a hit or a packet's next page) in one cycle
     - The release goes first and the allocation waits up to two cycles. A hit that meets a
       release is decided after it, with the released pages counted.
   * - An export and the next record
     - The export follows its own record at once, and the next record leaves after the
       export's last word. The next full run may start, and fill its record page, while
       the export is still leaving.
   * - A read and a write of one bank word in one cycle
     - Never happens. A record word is read one cycle after it is written at the earliest,
       and packet words are read only after they are stored.
   * - A write that clears a counter, and events of that counter around it
     - The clear takes effect at the clk_core edge that ends the write's cycle. From release
       2.1 an event in the cycle before the write, or later, is counted after the clear, and
       earlier events before it. One event in either of those two cycles leaves the counter
       at 1, and one in each leaves it at 2. Up to release 2.0 only an event in the write's
       own cycle was counted after the clear.
   * - A write of 1 to STATUS bit 0, and a divider_sync error, in one clk_core cycle
     - The bit ends at 1.
   * - A write to a channel's ACCESS_ADDRESS, CRC_INIT, CHANNEL_INDEX or MAX_PAYLOAD in the
       cycle of that channel's hit
     - The hit takes the value from before the write.
   * - A write to ACCESS_ADDRESS, CRC_INIT, CHANNEL_INDEX or MAX_PAYLOAD while a packet of
       that channel is in flight
     - The packet keeps the values copied at its hit, and the next packet uses the new
       ones. A new access address or HIT_THRESHOLD applies at once to the detection of
       later packets.
   * - A channel's enable bit cleared while one of its packets is being stored
     - The channel's words stop at once, and the word in progress is lost. Storing of the
       packet ends two clk_core cycles after the write. The packet then gets a header run if
       at least 30 words are stored, and is otherwise closed (CLOSED); a packet cut short of
       its last word is closed as truncated. Words after the bit is set again are dropped
       until the channel's next hit.
   * - CONTROL bit 0 cleared while packets are being stored
     - Samples of every channel are dropped, and every packet being stored ends as above.
   * - ``divider_sync`` high from the fourth clk_core edge after ``reset_n`` rises
     - The divider's phase does not change. STATUS bit 0 is set unless the edge is a
       clk_bit edge of the running phase.
   * - ``hresetn`` while a register write waits in the request FIFO
     - The write is applied whole or not at all. The register file keeps counting.
   * - ``reset_n`` while a transfer waits
     - The transfer ends in ERROR, or in OKAY with the right data if its answer was already
       on its way.
