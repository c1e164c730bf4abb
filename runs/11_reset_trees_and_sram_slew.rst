=============================================
11: reset trees, SRAM input slew and hold
=============================================

The frozen RTL was laid out again with three changes to the flow: every SRAM input pin
held to 0.15 ns of slew, the wide resets built as trees that repair may not take apart,
and the SRAM clock branch's delay stepped ahead of its root buffer. A first layout signed
off with a hold slack 0.4 ps under run 09's, so the routed repair's hold margin was then
raised and the layout routed again. The RTL is that of run 09 (last change 5d9a45e).

Reset trees
===========

On run 09's layout the worst shift-mode path ran from ``reset_n`` through a delay cell and
44 buffers to the first pass's registers, and in func mode the clk_acq reset reached its
last pin 11.4 ns after its root. ``make reset-trees`` traces every asynchronous reset pin
back through buffers and inverters to its root and reports, per root, the pins reached,
the most buffers on the way and the latest rising arrival at ss. On run 09's layout
(func mode, extracted parasitics):

.. code-block:: text

   root                                            loads  depth  root_at   latest
   _25838_/X                                        4902     30    4.171   15.584
   _26733_/X                                        3141     27    4.006   13.046
   _31964_/X                                         105      5    5.821    7.507
   hresetn                                            52      6   10.771   13.787
   reset_n                                             6     12    9.294   12.899

The roots ``_25838_``, ``_26733_`` and ``_31964_`` are the scan-mode muxes after the
clk_acq, clk_core and clk_bit reset synchronizers. The same report on run 09's own stage
databases found 13 and 14 levels after placement and 30 and 26 after the tree's repair.
The deepest chain of the clk_acq reset held 19 slew-repair buffers (``load_slew``), 4
fanout-repair buffers and 7 tree buffers. The placement built its trees with a fanout of
20 at every level, so the upper branches ran across the band on a buf_4 and the root mux
drove 13 buffers. Slew repair then buffered each long branch along its Steiner tree, at
placement and again, with its 10% margin, after the clock tree, and the fanout repair split
every buffer of 20 loads again, the limit being 16.

The placement now builds each reset tree with leaf clusters of at most 16 pins, branches
of 8, of 4 where a branch spans over 600 um and of 2 over 1,500 um, buffers sized by the
span they drive (buf_4, buf_8, buf_16), and the top buffer beside the root mux. The nets
of a reset tree are then kept from buffering and sizing by every later repair. A first
try that left the root net free got six repeaters on it at the clock tree's repair, and
one that left the top branch at a fanout of 8 read 0.93 ns of slew at its far end. On the
routed layout of this run:

.. list-table::
   :header-rows: 1

   * - Root
     - Loads
     - Depth, run 09
     - Depth, run 11
     - Latest at ss, run 09 (ns)
     - Latest at ss, run 11 (ns)
   * - clk_acq reset mux
     - 4,902
     - 30
     - 6
     - 15.584
     - 7.707
   * - clk_core reset mux
     - 3,141
     - 27
     - 5
     - 13.046
     - 7.499
   * - clk_bit reset mux
     - 105
     - 5
     - 2
     - 7.507
     - 6.341
   * - ``hresetn``
     - 52
     - 6
     - 5
     - 13.787
     - 13.774
   * - ``reset_n``
     - 6
     - 12
     - 10
     - 12.899
     - 12.986

The trees now take 3.3 ns (clk_acq) and 3.1 ns (clk_core) from their root at ss, against
11.4 and 9.0 ns. In shift mode the latest release at a register fell from 43.6 to 35.6 ns
after the launching edge, and the reset is no longer among the worst shift paths. The
``reset_n`` and ``hresetn`` nets, which reach a few synchronizer and AHB registers, keep
the input buffer, the delay cells that hold repair puts at the port and the repair's
buffers on a path of about 1 mm; they were left as they are.

SRAM inputs
===========

The flow's copies of the SRAM views now give the data, select and write-enable pins the
0.15 ns limit that the address and mask pins had. At global route the worst pin read
0.129 ns, and on the routed layout (``make macro-slew``):

.. code-block:: text

   instance                                      addr0  addr1 wmask0   din0   csb0   csb1   web0
   u_bank0/u_macro                               0.113  0.115   tied  0.115  0.080  0.079   tied
   u_bank8/u_macro                               0.096  0.096   tied  0.098  0.076  0.091   tied
   u_store/u_context_manager/u_context/u_macro   0.104  0.106   tied  0.115  0.100  0.095  0.103

Every bank's data inputs are at most 0.115 ns, against 0.624 ns in run 09, and the selects
at most 0.100 ns, against 0.462 ns.

SRAM clock branch
=================

On the new placement the SRAM branch was 0.45 ns ahead of the clk_core registers, and one
delay cell on the branch root's own net, which drives the whole branch, made it 0.4 ns
late, so that bank 8's clock arrived at 3.902 ns at ss and clk_core's skew was 0.761 ns.
Each delay cell now drives only the root buffer and moves the branch by about 0.2 ns. One
cell left the branch 0.249 ns ahead, and the clock checks pass:

.. list-table::
   :header-rows: 1

   * - Domain
     - Earliest / mean / latest at ss (ns)
     - Skew at ss (ns)
     - Latest at ff (ns)
     - Skew at ff (ns)
   * - clk_core, with SRAMs
     - 2.859 / 3.277 / 3.358
     - 0.499
     - 1.358
     - 0.241
   * - clk_acq
     - 3.278 / 3.344 / 3.430
     - 0.151
     - 1.355
     - 0.089
   * - clk_bit
     - 3.391 / 3.421 / 3.437
     - 0.047
     - 1.297
     - 0.043

The crossing arrival differences are 0.181 ns at ss and 0.082 ns at ff, against 0.335 and
0.128 ns in run 09.

Hold
====

The first layout of this run signed off with SIGNOFF PASS, setup +2.171 ns and hold
+0.1447 ns at ff, 0.4 ps under run 09's +0.1452 ns. Its worst hold paths run from the AHB
address inputs into the slave's address register, which the routed repair left alone at
a margin of 0.12 ns, since the router's extraction read them about 10 ps better than
sign-off. The routed repair now aims at 0.16 ns; it adds 977 hold buffers where it added
335, and the router reads hold at +0.182 ns with setup unchanged.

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
     - +2.140
     - +0.143
     - 44,833
     - 575,824
   * - global route (no edge over the reserve)
     - +1.830
     - +0.125
     - 44,954
     - 576,498
   * - routed, repaired to 0.12 ns of hold (first layout)
     - +2.026
     - +0.154
     - 45,385
     - 578,482
   * - routed, repaired to 0.16 ns of hold
     - +2.025
     - +0.182
     - 46,030
     - 581,164

Detailed routing ended with 0 violations and the antenna check with none. The flow from
synthesis to the stream took about three minutes on 8 threads.

The worst setup path at ss now runs inside the second pass's demapper; the worst hold path
at ff runs from the AHB address inputs into the slave's address register. The five worst
paths of each mode and corner, the worst slack of every clock pair and of every edge's
ports, the named risks, the SRAM pin slew and the clock reports are in 11_paths.rst.

Sign-off
========

``signoff run signoff/crx.toml --record -j 8`` on the routed DEF and GDS of commit fbcd09a,
50 minutes, with the bench of run 10:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    4 of 4 items passed
   PASS  placement    4 of 4 items passed
   PASS  antenna      1 of 1 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        48 of 48 items passed
   PASS  electrical   19 of 19 items passed
   PASS  coverage     3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       22 of 22 items passed
   PASS  sdc          23 of 23 items passed
   PASS  lvs          11 of 11 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS crx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures by mode and corner (ns), against run 09:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup ss
     - Setup tt
     - Setup ff
     - Hold ss
     - Hold tt
     - Hold ff
   * - func, run 09
     - +1.753
     - +3.555
     - +3.994
     - +0.411
     - +0.251
     - +0.145
   * - func, run 11
     - +1.997
     - +3.505
     - +3.944
     - +0.562
     - +0.322
     - +0.176
   * - shift, run 09
     - +5.823
     - +8.150
     - +8.922
     - +0.411
     - +0.274
     - +0.145
   * - shift, run 11
     - +6.392
     - +8.217
     - +8.971
     - +0.558
     - +0.322
     - +0.176

Its other figures: clock latency 3.382 ns and skew 0.159 ns, port skew 0.094 ns, clock slew
128 ps, 0 DRC and 0 router violations, static drop 0.037% (0.666 mV), power 102.2 mW,
coverage 96.96% of lines and 95.72% of branches, mutants 93.3% and 85.0%, 33,654 cells from
synthesis and 46,030 placed, 3.47 m of wire. The notes that bore on run 09 stand: SRAM
figures are estimates, 69 compare points of the rtl check rest on random cycles, density
and the SRAMs' insides were not checked. The first layout of this run, with the routed
repair at 0.12 ns of hold, gave SIGNOFF PASS with setup +2.171 ns and hold +0.1447 ns.

Views and own checks
====================

``make own-checks`` on this build: the floorplan check, the equivalence of the stitched
netlist, the divider, reset and scan simulations, the ten powerup starts, the clock, path,
port, SRAM slew and reset-tree reports, density and power pass. ``make check-views`` fails
on one arc: the timing models' setup arc of ``record_ready`` reads 21.9 ps (ss), 13.8 ps
(tt) and 9.8 ps (ff) above the block timed again, in both modes, against a tolerance of
20 ps. In run 09 that arc agreed within 8 ps; its path now runs through two inverters
that the setup repair placed and a chain of full adders, and the model is the pessimistic
side. The cause inside the model writer was not found; the miss stands in signoff/pending.
Every port's slack read with the hand-off SDCs alone agreed with sign-off within 2.9 ps.
The gate-level powerup runs with delays pass at ss and ff (run 12).
