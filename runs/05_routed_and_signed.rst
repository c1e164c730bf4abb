=====================================
05: routed layout and whole sign-off
=====================================

The six-channel netlist of run 04 was taken through clock trees, repair, routing on met1 to
met4, antenna repair, fill and the stream, and the whole sign-off ran on the result in both
modes at ss, tt and ff.

Clock trees
===========

With the SRAM clock pins in the main tree, the tree builder balanced every sink to the far
SRAM pins and the latest arrival at ss came to 3.55 to 4.11 ns, over the 3.5 ns limit of
the specification. The east banks' pins lie 1.0 to 1.8 mm from any clk_core register, so
no register leaf can drive them either. The SRAM pins therefore leave the main tree and get
their own branch from a root buffer beside the core clock gate, and a delay that the
builder put in front of the core gate is taken out. Tree-builder trials on the placement of
run 03 (late arrival at ss, placement estimate, ns):

.. list-table::
   :header-rows: 1

   * - Setting
     - clk_core (with SRAMs)
     - clk_acq
     - clk_bit
   * - ``-max_skew 0.3``
     - 3.55 to 4.11
     - 3.82 to 3.87
     - 3.86 to 3.87
   * - SRAM pins detached
     - 3.06 to 3.11 (registers)
     - 3.06 to 3.10
     - 3.07 to 3.10
   * - detached, own SRAM branch, core-gate delay removed
     - 2.80 to 3.29
     - 3.08 to 3.12
     - 2.92 to 2.96

Global route first overflowed at the mouth of the gap between bank 8 and the context
memory (7 edges). A soft blockage along bank 8's east edge, which holds its read port,
cleared them. The router then often ends with one gcell edge one track over its reserve
with free tracks left, at a different place in each placement draw; the stage lets up to
four such edges pass and stops on more.

The project's clock reports on the routed layout (``make clock-checks CLOCK_STAGE=final``):

.. code-block:: text

   clock insertion and skew at ss, extracted parasitics, late arrivals from the clk_core pin (ns)
   clk_core    latest 3.28  skew 0.43  pass
   clk_acq     latest 3.22  skew 0.11  pass
   clk_bit     latest 3.19  skew 0.08  pass
   crossing arrival difference, worst: 0.157 ns at ss, 0.053 ns at ff (limit 0.50)  pass

Sign-off
========

``signoff run signoff/crx.toml`` on the routed DEF and GDS, 53 minutes on 8 cores. Lines
from its report:

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 174 crossings with no [[crossing]] entry
   FAIL  structure    5 of 6 items passed
           fail unread_input: 4 unread inputs not listed: htrans[0], sample_phase[0..2]
   FAIL  rtl          5 of 6 items passed
           fail registers: 72 of 11055 registers' next states differ from the RTL:
                g_channel[0].u_first_pass.peak_phase[2] ...
   PASS  slack        48 of 48 items passed
   PASS  clocks       22 of 22 items passed
   PASS  electrical   19 of 19 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  gatesim      22 of 22 items passed
   FAIL  mutants      0 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught
           fail control: 55 % (at least 70), 11 of 20 caught
   ERROR record       runs/signoff.csv has no row for crx
   figures: setup_slack_ns=1.2791 hold_slack_ns=0.11826 die_area_um2=7.3655e+06
            power_mw=102.11 synth_cells=33642 bench_decode_cycles=4239
   SIGNOFF FAIL crx (not signed off): 25 passed; failed: mutants, rtl, structure, crossings, record

The crossings were the host FIFOs' Gray pointers and handshake levels, each behind a
two-flop synchronizer, and the FIFO words read behind them; they are now listed as
synchronizer and qualified crossings. The unread inputs are the three phase bits below the
rounding cut and ``htrans[0]``, which the slave does not need; they are now allowed with
their reasons. The register comparison failed on the first pass's phase vectors declared
[7:1], whose bits it pairs off by one; the project's equivalence check proves the stitched
netlist equal to the RTL with them, and they are listed as retimed. Worst slacks by mode
and corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - func
     - ss_100C_1v60
     - +1.279
     - +0.411
   * - func
     - ff_n40C_1v95
     - +4.151
     - +0.118
   * - shift
     - ss_100C_1v60
     - +6.636
     - +0.411
   * - shift
     - ff_n40C_1v95
     - +9.031
     - +0.118

Static IR drop was 0.037% (0.67 mV), with each rail fed over its 78 met5 pin shapes and
each SRAM at 3 mW; the figures that rest on the SRAMs' typical-only views are estimates.
Mean clock arrival at ss was 3.05 ns for clk_core, 3.12 ns for clk_acq and 3.09 ns for
clk_bit. Metal density was not checked, and the fill stage places filler cells only.
