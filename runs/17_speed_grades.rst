=====================================================================
17: release 4.0, one layout for 80 and 100 MHz
=====================================================================

Release 4.0 is one routed layout sold in two speed grades, crx at 80 MHz and crx_fast at
100 MHz (crx specification, Speed grades). It takes release 2.1's RTL with ECO 2 folded
into ``rtl/``, synthesized afresh and laid out on release 1.2's outline and pins with crx's
floorplan (``flow/settings/crx.tcl``). The constraints take the grade from one table
(``constraints/crx_grades.sdc``, ``CRX_GRADE`` 80 or 100). The flow lays the block out at
100 MHz, and both grades are signed off on the same layout. The flow ran on 8 threads and
sign-off with 12 jobs.

Release 2.1 at 10 ns
====================

Release 2.1's routed layout (run 15), timed at 10 ns with the router's extraction and the
SRAM derates of trial B below, misses two clock pairs (``make path-reports``, func mode,
ss). The old derate gave the same pairs. The worst path carries a hold buffer of 1.22 ns::

       1  setup       -0.240  clk_core>clk_core   clk_core
          from u_store/u_write_path/active[4]$_DFFE_PP0P_/Q
          to   u_store/u_write_path/bank_write_data[2]$_DFF_P_/D
          launch edge 0.000 + clock 3.217, capture edge 10.000 + clock 2.895, crpr 0.123, data 9.311
          sdfrtp_1 0.808, inv_1 0.473, nand3_1 0.437, or2_2 1.005, o211ai_1 0.334, a211o_1 0.356
          nand2_1 0.133, nand2_1 0.148, nor2_1 0.135, nand2_2 0.219, inv_2 0.231, buf_2 0.424
          a21oi_1 0.437, inv_4 0.314, inv_2 0.451, inv_2 0.387, buf_4 0.503, buf_2 0.529
          a22oi_1 0.481, nand3_1 0.285, dlygate4sd3_1 1.220
    FAIL worst setup paths at ss in func mode: worst slack -0.240, 2 clock pair(s) missed

The other misses are the first pass's ``word_first`` into the same register (-0.095 ns) and
the carrier loop from ``decision2`` to ``frequency`` through 38 cells (-0.114 ns). That
layout was synthesized and repaired against 12.5 ns, and its misses were small enough for a
layout built against 10 ns to close, as trial A then showed. No RTL change was made for
timing, and the new layout was synthesized and repaired against 10 ns from the start. Hold
at ff does not depend on the period.

Trial A
=======

The first layout at 100 MHz (commits 626d94e to 14a6c71) kept the 10% derate on SRAM
delays. Placement with ideal clocks reached +0.289 ns, global route +1.085 ns with no gcell
edge over the reserve, and the final stage +1.175 ns of setup and +0.177 ns of hold, with
34,648 cells synthesized and 48,259 placed. Sign-off of crx_fast without ``--record``
passed all 29 checks but ``record``, which had no row for crx_fast yet (setup +1.064 ns,
hold +0.170 ns, 68.149 mW, 4,241 decode cycles). The review of the 100 MHz grade then found
the clock tree over its limits at ss (crx design review, SPD-1). clk_core reached
``u_bank5/u_macro/clk1`` 4.031 ns after the pin with a skew of 0.827 ns, and clk_acq
reached its last register after 3.546 ns. Sign-off does not measure insertion.

SRAM derates (trial B)
======================

The SRAMs have a typical view only. The compiler's corner views of a sibling macro put its
read delay at 1.23 times typical at ss and 1.60 V and 0.83 times at ff and 1.95 V (crx
integration notes, SRAM timing budget). Commit c38db02 derates the SRAM cells' delays by
1.25 late and 0.80 early and their checks by 10%. Trial B, the next full run, reached
+1.064 ns of setup and +0.183 ns of hold at the final stage, and failed the clock check at
ss with clk_core's last SRAM pin at 3.557 ns and a skew of 0.697 ns.

The tree builder gave the 20 port gates a branch of nine levels and 46 buffers, where
release 2.1 has seven levels of 42 inverters and 1.66 ns. The branch ended 0.4 ns after the
registers, and the clock tree stage only delays a branch that ends early. Sign-off of trial
B was started and stopped when the miss was found.

The clock insertion miss
========================

Trial C (commit 50b22db) made the port gates sinks of the register tree, as on crx_compact,
and gave each leaf over 0.2 ns of slew at ss the next larger cell. The latest clk_core pin
was then a register, because the whole register tree was balanced later to reach the far
SRAM gates. Release 2.1's ``u_store/u_write_path/bank[23]`` sees its clock at 3.219 ns, and
trial C's at 3.547 ns. Setup at the final stage fell to +0.560 ns. The clock check at ss::

    domain     sinks  srams earliest    mean  latest    skew ocv_skew  verdict
    clk_core    4050     20   3.090   3.399   3.547   0.458   0.752  FAIL
              latest   u_store/u_write_path/bank[23]$_DFFE_PP0P_/CLK
    clk_acq     6284      0   3.141   3.386   3.525   0.384   0.683  FAIL
              latest   g_channel[1].u_first_pass/peak_phase[6]$_DFFE_PP_/CLK

Side trials, each in a build folder of its own, were judged at the clock tree repair or
the final stage with the same check:

.. list-table::
   :header-rows: 1

   * - Change
     - Result at ss
   * - ``max_skew`` 0.42 ns
     - the same tree
   * - clusters of 50 and 200 um
     - clk_core 3.393 ns, clk_acq 3.620 ns, clk_bit 3.597 ns
   * - no leaf resizing
     - clk_core 3.526 ns, clk_acq 3.488 ns
   * - inv_8 instead of inv_2 before the three clock gates
     - clk_core 3.535 ns, clk_acq 3.495 ns. Its variant without leaf resizing left one
       gcell edge over the reserve at global route.
   * - SRAM branch of its own, clkbuf_8 and clkbuf_16 only
     - clk_core 4.435 ns
   * - SRAM branch of its own, clkbuf_16 only, cells 500 um apart
     - clk_core 4.617 ns
   * - SRAM branch of its own, inverters only
     - branch ends 0.336 ns after the registers
   * - SRAM branch built by hand in three levels of clkbuf_16 (rows and half rows)
     - branch ends 0.840 ns after the registers at placement, on long unbuffered nets

None met both limits in every domain. The cause lay before the tree. An SRAM clock pin took
clk_core through two clock gates, the always-enabled core gate and its own port gate, while
most registers take it through the core gate alone. The SRAM branch therefore started one
gate delay, about 0.45 ns at ss, behind the register tree, and no tree shape could make
that up without delaying the registers.

Trial D (commit 8fa0998) feeds the port gates from the pin side of the core gate. The SRAM
wrappers take a ``port_clk`` input, and the SRAM branch has its root on the core gate's
input net. Since the core gate is always enabled, the ports see the same clock edges as
before. The clock tree stage now finds the branch early and adds nothing::

    sram branch: 0 delay cells, 0.179 ns before the registers

Every domain meets the limits at the final stage, with the router's extraction
(``make clock-checks CLOCK_STAGE=final``)::

    domain     sinks  srams earliest    mean  latest    skew ocv_skew  verdict
    clk_core    4050     20   2.881   3.218   3.307   0.426   0.700  pass
    clk_acq     6284      0   3.066   3.269   3.317   0.250   0.542  pass
    clk_bit      537      0   3.208   3.256   3.274   0.066   0.371  pass
    PASS clock insertion and skew at ss

At ff the latest pins are 1.331, 1.312 and 1.249 ns, with clk_core's skew at 0.185 ns. The
crossings differ by at most 0.156 ns at ss and 0.110 ns at ff. Trial D is the final layout.
Its DEF (sha256 3213f896) is the same in the trial's folder and in the main build.

The SRAM check derate
=====================

The first sign-off of the final layout failed its ``sdc`` check and was stopped there::

    FAIL  sdc          21 of 23 items passed, 492 s
            fail derate/func: sky130_sram_2kbyte_1rw1r_32x512_8 -early -cell_check,
            sky130_sram_1kbyte_1rw1r_32x256_8 -early -cell_check: the derate helps, by 10%

The constraints had also taken 0.90 early on the SRAM checks. The views' hold times are
negative (-0.056 ns), so 0.90 makes them about 6 ps stricter, but sign-off reads any early
factor under 1 on a check as relief. Commit 9224c5c keeps only the late 1.10 on checks, so
setup is timed at 0.113 ns and hold at the view's -0.056 ns. The tightest SRAM hold meets
0.485 ns at ff (SRAM timing budget below), so the 6 ps do not matter. The layout was not
rebuilt.

Worst paths
===========

The worst paths below are timed with the router's extraction, setup at ss and hold at ff
(``make path-reports``, func mode). The worst path at 100 MHz::

       1  setup        0.809  clk_core>clk_core   clk_core
          from u_store/u_context_manager/run_stored_words[1]$_DFFE_PP0P_/Q
          to   u_store/u_write_path/bank_write_data[8]$_DFF_P_/D
          launch edge 0.000 + clock 3.218, capture edge 10.000 + clock 2.968, crpr 0.195, data 8.604
    PASS worst setup paths at ss in func mode: worst slack 0.809

It still ends in a hold buffer (dlygate4sd3_1, 1.132 ns). At 80 MHz the worst is the
recovery of ``reset_n`` into the clk_acq reset synchronizer (2.008 ns).

.. list-table::
   :header-rows: 1

   * - Launch to capture
     - Release 2.1, 80 MHz
     - Release 2.1, 10 ns
     - Release 4.0, 80 MHz
     - Release 4.0, 100 MHz
     - Hold, release 2.1 / 4.0
   * - clk_core to clk_core
     - 2.185
     - -0.240
     - 2.433
     - 0.809
     - 0.116 / 0.194
   * - clk_acq to clk_core
     - 2.330
     - -0.095
     - 3.315
     - 0.890
     - 0.326 / 0.356
   * - clk_core to clk_acq
     - 2.170
     - 1.070
     - 2.008
     - 0.908
     - 0.289 / 0.352
   * - clk_bit to clk_core
     - 2.674
     - 0.249
     - 3.625
     - 1.200
     - 0.368 / 0.377
   * - clk_core to clk_bit
     - 2.232
     - 1.282
     - 2.354
     - 1.404
     - 0.246 / 0.249
   * - clk_acq to clk_acq
     - 8.859
     - 6.209
     - 9.919
     - 6.897
     - 0.184 / 0.183
   * - clk_bit to clk_bit
     - 27.439
     - 17.739
     - 27.212
     - 17.512
     - 0.200 / 0.219
   * - hclk to hclk
     - 6.597
     - 6.597
     - 6.774
     - 6.774
     - 0.177 / 0.188
   * - hclk to clk_core (10 ns bound)
     - 7.405
     - 7.405
     - 6.580
     - 6.580
     -
   * - clk_core to hclk (10 ns bound)
     - 6.727
     - 6.727
     - 6.142
     - 6.142
     -

Figures are in ns and include paths from and to ports. clk_core to clk_acq is set by the
recovery of ``reset_n`` in both releases. The carrier loop's stages meet 10 ns with 1.61 ns
or more (rotate 1.61, update 1.62, correlate 1.63, window 1.80, soft 1.81 ns), where
release 2.1 missed by 0.114 ns.

The SRAM branch now ends before the registers, which widens the half-cycle read and narrows
the input setup windows. From ``make sram-budget`` on sign-off's parasitics, all four
reports PASS. The tightest read, a bank's ``dout1`` at 100 MHz and ss::

    macro                  item         check     view    timed    slack  tolerated x view  worst path
    2kbyte_1rw1r_32x512_8  read dout1   setup    0.447    0.558    1.756      2.315   5.18  u_bank8/u_macro/dout1[5] -> u_bank_arbiter/g_capture[8].captured[5]$_DFF_PP0_/D

.. list-table::
   :header-rows: 1

   * - Tightest SRAM path (arc the worst path meets)
     - Release 2.1, 80 / 100 MHz
     - Release 4.0, 80 / 100 MHz
   * - bank read, ss
     - 2.664 / 1.489 ns
     - 3.490 / 2.315 ns
   * - bank ``addr1`` setup, ss
     - 3.107 / 0.682 ns
     - 4.204 / 1.779 ns
   * - bank ``din0`` hold, ff
     - 0.444 ns
     - 0.485 ns

Sign-off
========

``signoff run signoff/crx_fast.toml --record`` on the final layout with the amended
constraints::

    PASS  slack        48 of 48 items passed, 326 s
    PASS  clocks       22 of 22 items passed, 603 s
    PASS  sdc          23 of 23 items passed, 604 s
    PASS  power        4 of 4 items passed, 686 s
    PASS  ir           2 of 2 items passed, 850 s
    PASS  lvs          11 of 11 items passed, 1204 s
    PASS  drc          3 of 3 items passed, 2085 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS crx_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off's worst setup path at 100 MHz is the recovery of ``reset_n`` into the clk_acq
reset synchronizer (+0.721 ns), behind a 1.161 ns hold buffer on the port. Its worst
register path is ``page_any`` to ``bank_write_data[8]`` (+0.767 ns).

``signoff run signoff/crx.toml --record`` on the same layout and constraints at 80 MHz::

    PASS  slack        48 of 48 items passed, 376 s
    PASS  power        4 of 4 items passed, 788 s
    PASS  drc          3 of 3 items passed, 1983 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS crx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

At 80 MHz the worst setup path is the same recovery (+1.821 ns), and the worst clk_core
register path is bank 8's read into the arbiter's capture register (+2.931 ns). Hold is
+0.166 ns in shift mode at ff in both runs. Both runs wrote their figures to
``runs/signoff.csv`` (rows ``crx`` and ``crx_fast``).

Release 2.1 against release 4.0
===============================

Release 2.1's figures come from its sign-off at 80 MHz (``crx_eco2``, run 15) and its own
checks. Release 4.0's come from the two sign-off runs, the netlist of the final stage and
the clock checks above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 4.0
   * - RTL
     - release 2.0 with ECO 2 as a metal-only change
     - ECO 2 in the RTL, port gates on the pin side of the core gate
   * - Layout repaired against
     - 12.5 ns
     - 10 ns
   * - Setup, sign-off, func ss
     - +2.103 ns at 80 MHz, -0.240 ns at 10 ns (own report)
     - +1.821 ns at 80 MHz, +0.721 ns at 100 MHz
   * - Hold, sign-off, ff, both modes
     - +0.109 ns
     - +0.166 ns at both grades
   * - Cells synthesized, placed
     - 33,684, 46,658
     - 34,651, 48,947
   * - Standard-cell area, utilization placed
     - 587,924 um2, 47.06%
     - 600,672 um2, 47.24%
   * - Wirelength
     - 3,548 mm
     - 3,599 mm
   * - Buffers, inverters, hold buffers
     - 5,982, 8,894, 1,282
     - 6,305, 9,797, 1,347
   * - Delay cells (dlygate, clkdlybuf)
     - 46, 1
     - 41, 5
   * - Clock-tree cells
     - 1,032
     - 1,204
   * - SRAM port gates
     - a branch of their own after the core gate
     - a branch from the core gate's input
   * - clk_core latest at ss, skew
     - 3.277 ns, 0.275 ns
     - 3.307 ns, 0.426 ns
   * - clk_acq, clk_bit latest at ss
     - 3.313 ns, 3.227 ns
     - 3.317 ns, 3.274 ns
   * - clk_core latest at ff, skew
     - 1.291 ns, 0.121 ns
     - 1.331 ns, 0.185 ns
   * - Mean clk_core arrival at ss, worst register clock slew at tt (sign-off)
     - 3.210 ns, 131 ps
     - 3.292 ns, 123 ps
   * - Crossing arrival difference, ss and ff
     - 0.169 ns, 0.096 ns
     - 0.156 ns, 0.110 ns
   * - Power on the workload, of it SRAMs and clock
     - 60.26 mW, 30.55 mW, 11.57 mW (80 MHz)
     - 60.58 mW, 30.55 mW, 11.80 mW (80 MHz), 67.99 mW, 30.64 mW, 14.70 mW (100 MHz)
   * - Static IR drop (below met5)
     - 0.274 mV, 0.015%
     - 0.292 mV, 0.016% (80 MHz), 0.365 mV, 0.020% (100 MHz)
   * - Decode cycles on the bench
     - 4,239
     - 4,239 at 12.5 ns, 4,241 at 10 ns

Buffers, inverters and delay cells are counted by cell type in the routed netlists, hold
buffers and clock-tree cells by instance name. Every figure that involves an SRAM path or
the SRAMs' power rests on their typical views and is an estimate.

Not checked
===========

The side trials of the clock tree were judged at the clock tree stage or the final stage
and were not routed to sign-off. The clock checks use the router's extraction, not
sign-off's parasitics. Sign-off of trial A failed only ``record``, the sign-off of trial B
was stopped, and the first sign-off of the final layout was stopped after its ``sdc`` check
failed. The own checks at each grade (gate-level runs with delays at 10 ns, the reset and
counter windows, the reset arcs, the interface and named-risk reports, the views with
``check-views``, the edge comparison with release 1.2's abstract, density and the own power
and grid analysis) are not part of this record. The SRAMs' timing at the corners and at
temperature rests on the compiler's scaling model (crx integration notes, SRAM timing
budget).
