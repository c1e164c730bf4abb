=========================================
08: placement over the band, frozen RTL
=========================================

Run 06 packed about 0.57 mm2 of cells into the west half of the band at a target density
of 0.55, and its ten over-reserve edges lay in that heap. This run places the frozen RTL
(with the zero-based phase vectors of the first pass) at a density taken from the band:
the band between the bank rows offers about 3.4 mm2 for 0.58 mm2 of cells after repair,
17% on average, and a target of 0.35 lets the logic take about half of it. The SRAM
address and mask pins are held to 0.15 ns in the flow's copies of their views, so that
repair places a driver beside each pin.

Every trial below was judged at global route, from the same synthesized netlist, with the
stage's own report (setup at ss and hold at ff on global-route parasitics) and the
project's clock check at ss.

Unit regions
============

The first trials gave each unit an inclusive region of about three times its cell area, in
the order of the data: host below its north pins, first pass and write path west, second
pass and bank arbiter at the centre, Viterbi decoder, packet decoder and output east of
centre. Synthesis keeps the hierarchy only in register names, so each gate joined the unit
of its nearest register, breadth first over nets of up to 12 pins (scripts/unit_groups.tcl).

Two faults showed at once. The host in the pocket west of bank 0 could not get its
configuration buses out:

.. code-block:: text

   [WARNING GRT-1285] 1627 nets must cross the edge of the area from (0.0, 1649.1) to
   (1166.1, 2146.1) um, but at these settings the router counts 1081 tracks across it

and the two reset nets of clk_core (4,909 and 3,142 pins), now spread over 2.6 mm, were
buffered along one Steiner tree each: the recovery path to the host's registers ran
through forty buffers and missed by 11.3 ns after repair. A stage in the placement
(flow/fanout_trees.tcl) now takes the placer's buffers off every signal net of more than
100 loads and builds a tree of at most 20 loads a buffer over loads split by location;
the reset trees then have two levels and the recovery miss was gone.

With the host moved into the band, the reset synchronizers in a region at the centre and
the trees in place, the regions still overflowed. The overflow lay in the channels between
banks and their mouths: every bank's write port (address, data, mask, select and clock on
the die-edge side of the bank) was now driven from the same central regions, so the two
inner channels of each row carried the write ports of four banks. Soft blockages in the
channels made it worse, since the pin drivers could then not stand in them.

Density alone
=============

Without regions, the placer keeps each unit together by its wires and spreads at the given
density. The clock tree over the spread placement was then too slow: its sink clusters
added a level. Clusters of up to 40 registers within 150 um took it out.

.. list-table::
   :header-rows: 1

   * - Trial
     - Edges over reserve
     - Setup after repair (ns)
     - Hold (ns)
     - Latest clk_core at ss (ns)
     - clk_core skew (ns)
   * - regions, host west of bank 0
     - route stopped (GRT-1285)
     - -11.286
     - +0.077
     - not run
     - not run
   * - regions, reset trees, host in band, channel blockages
     - 4,430
     - -2.100
     - +0.090
     - not run
     - not run
   * - the same without channel blockages
     - 2,172
     - -2.347
     - not read
     - not run
     - not run
   * - regions for host, clocking, second pass and decoders only
     - 146
     - -3.344
     - not read
     - not run
     - not run
   * - no regions, density 0.45
     - 2
     - +1.252
     - not read
     - not run
     - not run
   * - no regions, density 0.35
     - 0
     - +1.175
     - +0.116
     - 3.688 (fail)
     - 0.973 (fail)
   * - the same, sink clusters 30 within 100 um
     - 0
     - +0.840
     - +0.114
     - 4.687 (fail)
     - 1.505 (fail)
   * - the same, tree built of clkbuf_4 to clkbuf_16 only
     - not routed
     - not run
     - not run
     - 4.31 to 4.38 (tree builder's own estimate)
     - not run
   * - **no regions, density 0.35, sink clusters 40 within 150 um**
     - **0**
     - **+1.031**
     - **+0.098**
     - **3.044 (pass)**
     - **0.480 (pass)**

In the trial with clusters of 30, the SRAM branch received a clkdlybuf4s50 at its root,
which made it 1.4 ns late; the branch's delay cells are clkbuf_2 since. The last trial's
clock check at ff and its crossing arrivals passed (latest clk_core 1.224 ns, skew 0.210;
worst arrival difference 0.233 ns at ss and 0.096 ns at ff).

Margins
=======

The spread placement met setup by 1.001 ns and hold by 0.124 ns on the routed layout, against
1.279 and 0.118 ns for run 05. Setup repair behind the tree now aims at 1.4 ns and hold repair
at 0.15 ns (0.12 ns on the routed wires), which gave 1.775 and 0.140 ns for 1.4% more cell
area (578,795 against 570,446 um2).

Result
======

The placement keeps no region. Logic reaches from the west edge to about x = 2,350 um, past
the band's centre, and the decoders and output lie east of the centre by their wires, not by
a fence; the east quarter of the band carries wires only. The configuration registers'
nets are buffered at a fanout of 16 by the placement's repair. The routed layout of this
netlist is run 09.
