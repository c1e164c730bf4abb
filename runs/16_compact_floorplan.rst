=====================================================================
16: crx_compact, release 2.1's RTL on a die of 5.3 mm2
=====================================================================

The derivative takes release 2.1's RTL (``rtl/`` with ``eco/eco2_rtl.patch``), synthesized
afresh, through every stage of crx with the numbers of ``flow/settings/crx_compact.tcl``
(``make compact-gds``). The outline is fixed by the bank rows: core 2,890.64 x 1,797.92 um,
die 2,910.88 x 1,819.68 um, 5,296,870 um2 at 1.5997:1, utilization 61.35% at the
floorplan (crx specification, Floorplan of crx_compact). Every trial below used the same
synthesized netlist (33,694 cells, 11,016 of them registers, 0.4370 mm2), and each was judged at global route from
the stage's congestion report, its worst gcells and the placement picture.

Floorplan trials
================

The first floorplan kept crx's arrangement in a smaller band: gaps of 30 um, bank 8 and
the context memory upright and side by side at the band's west end, half-way between the
rows. Global route left 48 gcell edges over the reserve, all within 50 um of the context
memory's east corners::

    [INFO GRT-9011] Tightest area (1283.4, 1159.2) (1311.0, 1186.8) um: 109% of what
    detailed routing can fill; 0.4% of the die is above 100%.
    global route: 48 gcell edge(s) over the reserve, 3 beyond one track or on a narrow edge

The two macros cut the band's west end into two strips, and everything between the west
ports and the centre turned round the context memory's east corners. The placement showed
why: the first pass straddled the context memory's east edge (3,571 of its 6,246 registers
west of it), with the ingress at the memory's north-east corner. Soft blockages beside the
corner, a lower density, strips along the macros' edges and moving the macros 120 um above
the south row each moved the overflow but none removed it, while narrowing the edge
channels or the gap under the macros filled them instead.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Edges over the reserve
     - Where
   * - 1
     - crx's arrangement, gaps 30 um, band macros centred
     - 48
     - context memory's east corners
   * - 2
     - soft blockage 60 um east of the context memory
     - 27
     - the same
   * - A
     - strips of 30 um along the band macros, density 0.35
     - 42
     - the same
   * - B
     - band macros 120 um above the south row
     - 11
     - context memory's north-east corner
   * - C
     - B, strips of 30 um
     - 36
     - the same
   * - D
     - B, context memory mirrored (MY)
     - 33
     - middle gap of the south row, with the south ports
   * - E
     - D, gaps 20, 50 and 20 um
     - 4
     - context memory's east corners
   * - G, H
     - E at density 0.45, 0.35
     - 17, 8
     - the same
   * - 3
     - E, blockage on both sides of the east edge
     - 17
     - west of the blockage
   * - I
     - E, band macros 60 um above the south row
     - 149
     - between the south row and the band macros
   * - L, M
     - E, edge channels 25 um (M also 100 um above the row)
     - 141, 111
     - middle gap of the south row, and the same as I
   * - R
     - both band macros east of the middle gap
     - 205
     - west of the context memory
   * - T
     - bank 8 at the west end, the context memory at the east end
     - 2
     - centre, one track each
   * - T2, T4
     - T without the blockage, at density 0.40 and 0.36
     - 2, 3
     - centre and bank 8's north-east corner
   * - T5, T6
     - T2 with one and two sites of padding
     - 1, 6
     - bank 8's north-east corner
   * - T7
     - T5, strips of 20 um along the band macros
     - 0
     -
   * - T8
     - T5, halos of 15 um north and south
     - 0
     -

With the context memory at the band's east end, the west end is open from the south row to
the north row except for bank 8, and the units lie in the order of the data without
fences. T8 was kept: it routed with 130 fewer hold buffers and 16 mm less wire than T7, and
it adds no blockage. Registers of each unit in the final placement (x in um):

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - x, 10th percentile
     - x, median
     - x, 90th percentile
   * - host
     - 908
     - 22
     - 661
     - 1,199
   * - first pass
     - 6,246
     - 299
     - 1,014
     - 1,525
   * - write path
     - 698
     - 1,200
     - 1,595
     - 1,799
   * - bank arbiter
     - 418
     - 1,593
     - 1,841
     - 2,249
   * - context manager
     - 889
     - 1,638
     - 1,984
     - 2,241
   * - second pass
     - 671
     - 1,955
     - 2,187
     - 2,329
   * - bit decoder
     - 537
     - 2,018
     - 2,398
     - 2,568
   * - output
     - 599
     - 1,901
     - 2,169
     - 2,858

Unit regions
============

The plan's unit order was tried again with inclusive regions (``flow/unit_regions.tcl``,
``unit_regions`` in a copy of the settings) sized from each unit's placed area in run 14 at
a density of 0.385: host 0.135 mm2 at the band's north-west end, first pass 0.657 mm2
west and in the centre-west, write path 0.141 mm2, second pass 0.341 mm2 and decoders
0.188 mm2 eastwards. Kept through the flow, the regions kept every repair and tree buffer
out of them, so the buffers went to the channels and die edges, and global route stopped.
Dropped after global placement, they left 1,116 edges over the reserve, 1,110 of them
horizontal in the strip above bank 8 west of x = 900 um: the host at the strip's west end
sent its buses east through the first pass packed in the same strip (893 nets across
x = 420 um against 349 by density alone), and the strip under bank 8 went empty. The unit
order is therefore not held by fences on this outline. Placed by density, it comes out in
that order anyway, as the table above shows.

The first routed layout
=======================

T8 was routed in detail with no violation and signed off with ``--record`` (SIGNOFF PASS,
29 checks, setup +1.184 ns, hold +0.174 ns). Its own checks passed but two. The clock check
at ss failed::

    domain     sinks  srams earliest    mean  latest    skew ocv_skew  verdict
    clk_core    4050     20   3.128   3.344   3.789   0.662   0.960  FAIL
              latest   u_bank8/u_macro/clk0

Thirteen of the twenty SRAM clock pins arrived after 3.5 ns. The port gates hang on a
branch of their own from the core gate, which the tree stage had left 0.355 ns after the
registers (0.030 ns in crx). Traced pin by pin, bank 4's write clock went from the core
gate 350 um south, 650 um north, 1,250 um west along the north strip and 1,330 um south
down the west channel through nine levels of inverters, 3.6 mm for a distance of 2.25 mm.
The reset-arc report failed too, on a path that the next section shows to be harmless.

The clock tree
==============

Each trial below rebuilt the tree from the stitched placement and was routed to the end,
and the clock check then extracted the routed wires itself (it gives the same figures as
sign-off's parasitics on the first layout).

.. list-table::
   :header-rows: 1

   * - Trial
     - The SRAM branch
     - Latest clk_core at ss (ns)
     - Skew at ss (ns)
   * - first routed layout
     - its own tree, as crx
     - 3.789
     - 0.662
   * - ck1
     - clkbuf_16 only
     - 3.882
     - 0.767
   * - ck2
     - non-default rules on every level
     - global route 1 edge over
     -
   * - ck3
     - clkbuf_8 only
     - 4.902
     - 1.818
   * - ck4, ck5
     - cells at most 300 um, or 200 um without inverters, apart
     - 3.916, 3.990
     - 0.786, 0.864
   * - ck6, ck8
     - slew aim 0.15 ns, 0.1 ns
     - 3.566, 3.929
     - 0.833, 0.817
   * - ck7
     - none: the port gates are sinks of the register tree
     - 3.432
     - 0.405

ck7 was kept (``sram_gates_in_tree``): at ff clk_core's latest arrival is 1.341 ns with
0.144 ns of skew, the crossings differ by at most 0.199 ns at ss and 0.093 ns at ff, global
route has no edge over the reserve, and setup at the final stage rose from +1.272 to
+1.703 ns. In crx the same tree would pull the registers up to the far SRAMs, and crx keeps
its branch.

Sign-off on ck7 then failed its clock check at tt, where register clock pins may see
150 ps::

    FAIL  clocks       20 of 22 items passed
        fail slew/func/tt_025C_1v80: 159.39 ps (at most 150),
        u_bit_decoder/u_viterbi/survivor_register[47]$_DFFE_PP_/CLK; 46 of 11016 pins over

The slow pins hung on a few buf_8 and small inverter leaves (254 ps at ss against crx's
218 ps). A sharper slew aim for the whole tree added levels: at ss clk_core's latest
arrival was 3.753 ns with an aim of 0.14 ns, 3.705 ns with 0.12 ns (clk_acq 4.110 ns), and
3.594 ns with clusters of 100 um. Instead, after the tree
each leaf whose registers see more than 0.2 ns at ss takes the next larger cell
(``clock_leaf_slew``, 260 leaves), and the worst register clock slew at ss fell to 216 ps.

.. list-table::
   :header-rows: 1

   * - Layout
     - clk_core latest at ss (ns)
     - Skew at ss (ns)
     - Worst register clock slew at ss (ps)
     - Setup at the final stage (ns)
   * - ck7
     - 3.432
     - 0.405
     - 254
     - +1.703
   * - ck16, kept
     - 3.421
     - 0.411
     - 216
     - +1.384

Reset arcs
==========

``make reset-arcs`` times the paths that a clear launched on a clock edge takes through the
cleared flops. On the first layout the register file's reset, launched by
``u_host/u_core_reset_sync/sync_stage2`` at 0 ns, cleared
``u_host/u_registers/counter[144]`` at 6.2 ns, and the increment logic carried the change to
``counter[142]``'s D pin at 15.01 ns against a required 14.63 ns. The same tree clears
``counter[142]`` itself at about 6.2 ns, so that flop holds its clear over the capture edge
and never samples the late value. The report now lists such ends as held and judges the
rest (crx design review, CMP-3). The counter-window runs, which sweep ``reset_n`` over a
whole period with these arcs in the SDF, kept every counter at its value or one more in all
500 trials at ss and at ff.

Sign-off
========

``signoff run signoff/crx_compact.toml --record`` on the final layout (commit 0beb14c)::

    PASS  slack        48 of 48 items passed
    PASS  clocks       22 of 22 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF PASS crx_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

crx (release 2.1, run 15) against crx_compact (release 3.0), from the two sign-off runs and
the own clock checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - crx
     - crx_compact
   * - Die
     - 3432.06 x 2146.08 um, 7,365,475 um2
     - 2910.88 x 1819.68 um, 5,296,870 um2
   * - Core
     - 7,247,797 um2
     - 5,197,139 um2
   * - Utilization at the floorplan, placed
     - 43.99%, 47.06%
     - 61.35%, 64.91%
   * - Wirelength
     - 3,548 mm
     - 3,479 mm
   * - Cells synthesized, placed
     - 33,684, 46,658
     - 33,694, 45,846
   * - Standard-cell area
     - 587,924 um2
     - 585,967 um2
   * - Buffers, inverters, hold buffers
     - 5,982, 8,894, 1,282
     - 6,185, 8,088, 1,380
   * - Clock-tree cells
     - 1,032
     - 990
   * - Clock tree
     - SRAM gates on a branch of their own
     - SRAM gates in the register tree, 260 leaves enlarged
   * - clk_core latest at ss, skew
     - 3.277 ns, 0.275 ns
     - 3.421 ns, 0.411 ns
   * - Register clock slew at tt
     - 130.7 ps
     - 134.5 ps
   * - Setup, func ss
     - +2.103 ns
     - +1.241 ns
   * - Hold
     - +0.109 ns
     - +0.164 ns
   * - Crossing arrival difference, ss and ff
     - 0.169 ns, 0.096 ns
     - 0.190 ns, 0.120 ns
   * - Power, of it SRAMs and clock
     - 60.26 mW, 30.55 mW, 11.57 mW
     - 60.05 mW, 30.55 mW, 10.80 mW
   * - Static IR drop (below met5)
     - 0.274 mV, 0.015%
     - 0.299 mV, 0.017%

Own checks
==========

``make compact-own-checks`` on the final layout, with the sign-off run's parasitics and
clock arrivals, passed every part:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan check
     - PASS: utilization 61.35%, 1.5997:1, 5,296,870 um2, every flop a scan flop but the
       44 spares
   * - equivalence, stitched and routed netlist against the patched RTL
     - proved
   * - scan flush, stitched and routed netlist
     - PASS, 8 chains, 11,016 flops (the 22 spare scan flops outside)
   * - divider, four-state, power-up (10 starts) and SRAM idle runs
     - PASS; the SRAM wrappers without their deselecting edge fail as they must
   * - clock checks at ss and ff
     - latest 3.421 and 1.348 ns, skew 0.411 and 0.158 ns, crossings 0.190 and 0.120 ns,
       pulse widths met
   * - path, port, reset-tree, reset-arc and SRAM slew reports
     - PASS; worst setup +1.415 ns (func, ss, own extraction), hold +0.177 ns
   * - views and check-views
     - PASS, every port within the tolerance
   * - lef-compare by edges with release 1.2's abstract
     - PASS: W 44, E 35, S 21, N 88 pins on their edges in their order; with ``haddr[0]``
       mirrored along the north edge (``make lef-compare-moved-pin``) it fails, as it must
   * - own power at tt
     - 30.07 mW in cells and SRAM views, 59.7 mW with each SRAM at 3 mW; grid drop
       1.5 mV (0.08%)
   * - gate-level power-up runs with delays
     - PASS at ss (53 violations, all at a register's first clock edge) and ff (none)
   * - reset-window runs
     - PASS at ss and ff
   * - counter-window runs
     - PASS at ss and ff, 500 of 500 trials kept, every read okay

Clean clone
===========

A clean clone of commit 0beb14c, with an empty build folder, ran ``make signoff`` in
197 minutes (8 threads, 12 sign-off jobs), exit 0::

    SIGNOFF PASS crx: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS crx_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS crx_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its routed DEFs and netlists equal the working build's: release 2.0 35f2eb9e and 21712480,
ECO 2 6db1dfb9 and 43ff34a6, crx_compact 85431dcd and d2e0f61e (sha256, first eight digits).

``.ci/run`` from a clean clone of commit 761440a, on the otherwise idle machine (load 0.05
at its start), then passed its nine parts in 1,207 s::

    9 passed, 0 failed

Not checked
===========

The floorplan trials were judged at global route only; T7 and T8 were routed in detail.
The held class of the reset-arc report was not seen to fail on a layout where a cleared end
asserts after its capture edge, since no layout of the project has one.
