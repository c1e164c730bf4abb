=====================================================================
18: crx_deep, banks of two SRAMs on a die of 13.33 mm2
=====================================================================

crx_deep is crx with the define ``CRX_DEEP``: nine banks of two 512x32 SRAMs and crx's
256x32 context memory, 19 macros in all. It is synthesized at 10 ns, as crx is, and laid
out at 80 MHz by the stages of crx with the numbers of ``flow/settings/crx_deep.tcl``
(``make deep-gds``, build folder ``build/deep``). crx's synthesized netlist is the same
with and without the derivative's RTL (sha256 3ec05f79), and its layout is release 4.0's
(DEF sha256 3213f896), rebuilt after each change to a shared stage script.

Trials were judged at placement and global route from the worst paths, the congestion
report and the placement picture, and at the clock tree stages with ``make
deep-clock_insertion-ss CLOCK_STAGE=...``. Trials 1 to J ran on the first plan's RTL with
64 contexts in a 512x32 context memory, on a die of 4,656.58 x 2,910.40 um. The final
layout has 32 contexts and a smaller outline (trials N0 to H3).

First plan: 64 contexts
=======================

Banks 0 to 2 stand along the north edge and banks 3 to 5 along the south edge, each bank's
halves side by side and mirrored, and banks 6 to 8 and the context memory turned in the
band's corners (crx specification, Outline and floorplan of crx_deep). The write bus
(41 nets to 18 SRAM pins up to 4.4 mm apart) took chains of 30 buffers at placement and
missed by 1.084 ns, so each such net now gets a tree before placement, with a buffer beside
each SRAM pin.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - WNS (ns), stage
     - Gcell edges over the reserve
     - Latest clock pin at ss (ns), stage
   * - 1
     - crx's placement flow, no regions
     - +0.427, placement
     - not routed
     -
   * - 2
     - regions along the data flow
     - -1.084, placement
     - not routed
     -
   * - 3
     - write bus trees before placement
     - +0.220, placement
     - 94
     - 3.563, tree
   * - 5
     - density 0.30, a site of padding
     - +1.571, tree repair
     - 6
     - 3.654, tree
   * - F
     - reset synchronizers by the clock gates
     - +1.363, global route
     - 9
     - 3.203, final
   * - R1 to W
     - other regions, host region dropped or split
     -
     - 3 to 10
     - 3.6 to 4.7, global route
   * - X
     - reserve 0.10 on met3 and met4, SRAM trunks east or west first
     -
     - 0
     - 3.398, global route
   * - H
     - decoder region from x = 2,900 um
     - +1.697, global route
     - 0
     - 3.210, final
   * - I
     - RTL with DEEP-1 and the gated link table
     - +1.160, global route
     - 0
     - 3.384, final

The first SRAM branch gave each of six zones a trunk and left the trees below to the
builder, and padding the early zones lifted the latest SRAM pin to 3.748 ns. The branch
is now built by hand in two levels, trunks to a hub in each quarter and on to 25 clusters
of port gates, with delay cells on clusters more than 0.3 ns early. The register tree moved
between 3.2 and 4.4 ns with the regions, because the builder balanced every register to a
few far from the gates (the host's registers 2.6 mm away, and the reset synchronizers
pulled south by ``reset_n``). Placing those by the gates holds it near 3.1 ns.

Trial F was routed and its timing group signed off: setup +1.731 ns, hold +0.180 ns, DRC
and LVS clean. The power check could not run on trial I's layout, for two reasons. The
bench then expected crx's ID. The locked limits charge ``sky130_sram_1kbyte_1rw1r_32x256_8``
and require it to be a macro of the layout, which a 512x32 context memory is not::

    error run: power.macro_mw: sky130_sram_1kbyte_1rw1r_32x256_8 must be a macro of the layout,
    with a power above zero

The review had also shown that the 64-context derivation was wrong (DEEP-4). Derived from
the packets held while the east port takes records, 32 contexts cover both depths, so the
context memory went back to 256x32 and the outline was derived again.

Final layout: 32 contexts
=========================

The pin generator had placed the south ports east of ``clk_core`` where crx has them west
of it, which the abstract's comparison with crx found. With the ports in crx's order,
global route left one to three gcell edges one track over beside the clock gates' column
(x = 2,284 um, y = 1,863 to 1,904 um) at the placement density of 0.35.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Gcell edges over the reserve
     - Latest clock pin at ss (ns), final
   * - crx's pin order
     - first outline
     - 1 (reserve 0.08 and 0.12: 2 each)
     -
   * - N0
     - outline for the 256x32 context memory, density 0.35
     - 1, at the antenna stage
     -
   * - N1
     - density 0.33
     - 0
     - 3.470 (clk_core)
   * - N2, N5
     - a padding of 2 sites, or 0 at 0.33
     - 1
     -
   * - N3
     - density 0.34
     - 0
     - 3.678, over the limit
   * - N4
     - reserve 0.08
     - 3
     -
   * - T1
     - N1 without the clock gates of the link table
     - 0
     - 3.186 (clk_acq)
   * - T2
     - N1 with the register tree's skew bound at 0.45 ns
     - 0
     - 3.470, unchanged
   * - H3
     - N1, hold repair keeping 3 ns of setup slack (final)
     - 0
     - 3.455 (clk_core)

The gates of the link table, free-context list and run waiting lists (DEEP-6) cost the
register tree about 0.3 ns (T1 against N1). They stay, because without them the logic draws
about 37.7 mW at tt (94.7 mW in all, over the 92 mW goal), and with them N1 measured
89.69 mW. N1's timing, clock and power groups passed in a run of their own (setup
+2.087 ns, hold +0.178 ns, power 89.69 mW, macro power 57.72 mW).

Hold repair
===========

Hold repair may keep setup slack on the paths it pads (``hold_setup_margin``). At 0.5 ns,
as in trial I, it padded the write bus's registers (``bank_write_data``), release 4.0's
first case (RV-22): their short paths come from the first passes' ``word_data`` on the
earlier clk_acq leaves.

.. list-table::
   :header-rows: 1

   * - Margin
     - Delay cells
     - Worst of the 200 worst endpoints with a delay cell
     - Worst ``bank_write_data``
     - Worst setup, final stage
   * - 0.5 ns (trial I)
     - 14
     - 1.736 ns (8 endpoints)
     - 1.736 ns
     - +1.680 ns
   * - 3.0 ns (trial J)
     - 33
     - none
     - 2.403 ns
     - +1.687 ns

At 3 ns the cells sit on the first passes' ``word_data`` branches and on ``hit_timestamp``,
which gives the write bus 0.67 ns back and costs the worst path nothing. The second case of
RV-22 is gone at its cause: ``reset_n`` reaches the reset synchronizers at the clock gates
over 1.45 mm, so no delay cell stands at the port.

Sign-off
========

``signoff run signoff/crx_deep.toml --record`` on the layout of commit abfd6a2 (DEF sha256
7c654e53) took 46 minutes and gave SIGNOFF PASS::

    PASS  slack        48 of 48 items passed, 1180 s
    PASS  clocks       22 of 22 items passed, 1345 s
    PASS  power        4 of 4 items passed, 1215 s
    PASS  drc          3 of 3 items passed, 2768 s
    PASS  lvs          11 of 11 items passed, 1708 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_decode_cycles=4239 synth_cells=37721 die_area_um2=1.3326e+07 cell_area_um2=6.9091e+05
    wire_length_um=6.438e+06 power_mw=89.696 period_ns=12.5 setup_slack_ns=2.0983 hold_slack_ns=0.17712
    SIGNOFF PASS crx_deep: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A first attempt to write the record and apply the release bars in one run stopped with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your
own``, so the release run follows the record run. ``signoff run signoff/crx_deep.toml
--release`` on the same files took 39 minutes::

    PASS  drc          3 of 3 items passed, 2341 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS crx_deep: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks
==========

``make deep-own-checks`` ran on the final layout against the record run (29 minutes for the
simulations and proofs, 21 for the layout parts, 3 threads):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan check
     - pass, 44.01%
   * - equivalence, stitched and routed netlists with the RTL
     - pass, both
   * - scan flush, stitched and routed
     - pass, 8 chains, 11,909 flops, 2,351 shifts
   * - divider (RTL and netlist), four-state, power-up, SRAM idle
     - pass; power-up 10 of 10, SRAM idle 11 of 11 with 38 ports, the runs without the
       deselecting edge fail as they must
   * - reset-arc cases that must fail
     - fail, as required
   * - clock checks at ss and ff, pulse widths, crossings
     - pass: 3.455 / 0.346 ns at ss, 1.406 / 0.150 ns at ff, crossings 0.184 and 0.117 ns
   * - path, port, named-risk, reset-tree, reset-arc, SRAM slew and budget reports
     - pass: setup +2.172 ns (func) and +6.435 ns (shift), hold +0.183 ns
   * - views, ``check-views``, abstract against crx's pin order
     - pass
   * - own power at tt, drop
     - 32.57 mW without the SRAM allowance (clock tree 13.93 mW), 0.47% at the pins
   * - gate-level power-up at ss and ff
     - pass, every violation at a register's first clock edge
   * - reset-window, counter-window
     - pass at ss, fail at ff

The reset-window and counter-window runs first failed at both corners on the new clock
gates of the link table and lists, whose enable the clk_core reset opens while reset_n
falls, as the clk_acq reset opens a first-pass gate's. Both classifiers now expect them.
At ff two violations remain, both on ``u_second_pass/u_demapper/token_w[14]``, whose D
misses setup by 8 to 33 ps when reset_n falls 1.6 ns before a clk_core edge. The register
is cleared by the same reset, so the run stays failed and the item is listed.

crx against crx_deep
====================

crx is release 4.0 at 80 MHz (run 17, commit 9224c5c); crx_deep is this run. Clock figures
are the own clock checks with the sign-off's parasitics; the clock-pair slacks come from
``make deep-grade-checks`` and run 17's path reports.

.. list-table::
   :header-rows: 1

   * - Figure
     - crx
     - crx_deep
   * - Setup, worst, ss
     - +1.821 ns
     - +2.098 ns
   * - Hold, worst, ff
     - +0.166 ns
     - +0.177 ns
   * - Cells, synthesized and placed
     - 34,651 and 48,947
     - 37,721 and 56,106
   * - Standard-cell area, utilization
     - 600,672 um2, 47.2%
     - 690,905 um2, 46.5% (final stage)
   * - Die
     - 7,365,475 um2
     - 13,325,678 um2
   * - Routed wire
     - 3,598,516 um
     - 6,438,000 um
   * - Insertion at ss, ff
     - 3.307, about 1.3 ns
     - 3.455, 1.406 ns
   * - Skew within clk_core at ss
     - 0.426 ns
     - 0.346 ns
   * - Crossing arrival difference at ss
     - 0.156 ns
     - 0.184 ns
   * - Clock network power
     - 11.80 mW
     - 13.67 mW
   * - Power, macro power
     - 60.58, 30.55 mW
     - 89.70, 57.72 mW
   * - Static drop
     - 0.016%
     - 0.015%
   * - Decode cycles
     - 4,239
     - 4,239

Not run: a clean clone's ``make signoff`` of the release commit, and the whole sign-off of
crx and crx_fast at the head (see the README).
