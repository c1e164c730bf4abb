==========================================
09: frozen RTL routed and signed off
==========================================

The netlist of the frozen RTL, with the zero-based phase vectors, was taken through the
placement of run 08, clock trees, repair, routing on met1 to met4, antenna repair, fill and
the stream. The flow runs in about two and a half minutes on 8 threads from the
synthesized netlist to the GDS; a whole sign-off takes about an hour.

A first layout passed the whole sign-off (SIGNOFF PASS, setup +1.675 ns, hold +0.102 ns),
but on a die of 3431.60 um instead of 3432.06 um: the floorplan sized the outline from each
netlist's area, and the six gates of the first-pass reset change had taken one site off it
since run 06. The floorplan now keeps the outline of RTL freeze. On the new placement one
delay cell at the SRAM branch's root made the branch 0.6 ns late and the clk_core skew
0.944 ns at ss; the cts stage now takes back a delay cell that leaves the branch further
from the registers than before. The figures below are those of the layout on the frozen
outline, commit c75d568.

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at ss (ns)
     - Hold at ff (ns)
     - Cells
     - Cell area (um2)
   * - after the tree and its repair
     - +1.801
     - +0.147
     - 44,281
     - 572,214
   * - global route (no edge over the reserve)
     - +1.523
     - +0.131
     - 44,342
     - 572,553
   * - routed, extracted, repaired
     - +1.696
     - +0.155
     - 44,830
     - 574,697

Detailed routing ended with 0 violations and the antenna check with 0 net and 0 pin
violations. The worst setup path at ss runs from the context manager's access address to
the second pass's correlation; the worst hold path at ff runs from the AHB address inputs
into the slave's address register, and the worst between registers is a shift of the
demapper's token registers (0.176 ns). The five worst paths of each mode and corner, the
worst slack of every clock pair and of every edge's ports, the named risks, the SRAM pin
slew and the clock reports are in 09_paths.rst.

Clock trees
===========

``make clock-checks CLOCK_STAGE=final``, late arrivals from the clk_core pin:

.. list-table::
   :header-rows: 1

   * - Domain
     - Latest at ss (ns)
     - Skew at ss (ns)
     - Latest at ff (ns)
     - Skew at ff (ns)
   * - clk_core, with SRAMs
     - 3.107
     - 0.461
     - 1.236
     - 0.194
   * - clk_acq
     - 3.310
     - 0.163
     - 1.297
     - 0.091
   * - clk_bit
     - 3.274
     - 0.031
     - 1.230
     - 0.039

The worst arrival difference on a clk_acq or clk_bit path to or from clk_core is 0.335 ns at
ss (clk_core to clk_acq) and 0.128 ns at ff, against the limit of 0.5 ns. Run 05 had 3.28 ns
of insertion, 0.43 ns of skew and arrival differences of 0.157 and 0.053 ns: the tree over
the spread placement is 0.03 ns later, and the divided trees' registers lie further from
the clk_core registers that they talk to.

SRAM pins
=========

Every SRAM address pin reaches at most 0.124 ns of slew at ss (``make macro-slew``), under the
flow's 0.15 ns; the mask pins are tied. The data inputs reach up to 0.624 ns and the selects
up to 0.462 ns. The views give those pins no limit of their own (their library default is
0.5 ns), and sign-off's electrical check passed them.

Sign-off
========

``signoff run signoff/crx.toml --record -j 8`` on the routed DEF and GDS, 49 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    4 of 4 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        48 of 48 items passed
   PASS  electrical   19 of 19 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       22 of 22 items passed
   PASS  sdc          23 of 23 items passed
   PASS  antenna      1 of 1 items passed
   PASS  ir           2 of 2 items passed
   PASS  macros       11 of 11 items passed
   PASS  lvs          11 of 11 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS crx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures of that run, by mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup ss
     - Setup tt
     - Setup ff
     - Hold ss
     - Hold tt
     - Hold ff
   * - func
     - +1.753
     - +3.555
     - +3.994
     - +0.411
     - +0.251
     - +0.145
   * - shift
     - +5.823
     - +8.150
     - +8.922
     - +0.411
     - +0.274
     - +0.145

Its other figures: clock latency 3.242 ns and skew 0.342 ns, port skew 0.182 ns, clock slew
124 ps, 0 DRC and 0 router violations, static drop 0.037% (0.666 mV), power 101.9 mW,
coverage 96.96% of lines and 95.72% of branches, mutants 93.3% and 85.0% (by the design's own
bench alone too), 33,654 cells from synthesis and 44,830 placed, die 3432.06 x 2146.08 um
(7,365,475 um2). Its notes that bear on the result:

- the SRAM paths' timing and the SRAMs' power and drop are estimates, since their views are
  typical only;
- the rtl check compared with scan_en and scan_mode at 0, and 69 of 33,612 compare points
  (bits of the first pass's ``correlation`` registers) rest on 20,000 random cycles instead of
  a proof; the equivalence check of the stitched netlist (``make ci-equiv``) proves the whole
  netlist equal to the RTL;
- the DRC did not check density, which the integration notes give (crx integration notes,
  Metal fill and density);
- the LVS and DRC read the SRAMs as black boxes;
- the bench's runs took 42 s together, over the 40 s that the sign-off asks for, which only
  slows the gate-level and mutant checks.

Release run
===========

``signoff run signoff/crx.toml --release -j 8`` on the same layout, with the bench of run 10
(12 runs in the design's bench, ``powerup`` beside it), 56 minutes, compared the figures
with runs/signoff.csv:

.. code-block:: text

   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS crx: 30 passed; not applicable: frozen, rebuilt, levels, faults
