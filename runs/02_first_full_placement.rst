==========================
02: first full placement
==========================

The first placement on the real RTL, with every unit present but the store and the second
pass not yet finished, gave 27,854 cells and met timing with ideal clocks (+1.120 ns).

An earlier run of the same RTL tied each scan flop's SCD to its own D net after scan
replacement. That timed a scan-data setup check of 0.85 ns at ss in func mode and cost
0.67 ns of WNS. SCD is now left open until the chains are stitched.

Fences that held the first-pass units and the bit decoder near the clock gates were tried
and dropped, because the trial global route then overflowed badly and the wire length
doubled. Without them the trial global route had 28 tracks over on 26 gcell edges, worst
at 97%, at the mouths of the bank gaps.

The placed cells gather in the west half of the band, following bank 8, the context memory,
the west ports and the AHB ports. The clk_acq flops lie a median 1.0 mm and at most 1.67 mm
from the clock gates, which the clock-tree stage has to measure against the 3.5 ns
insertion limit.
