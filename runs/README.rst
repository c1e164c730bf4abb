====
Runs
====

Each row is one run of the flow that decided something. Slack is the worst setup slack at
ss_100C_1v60 in func mode with 5% derates and the specification's uncertainty; hold is the
worst hold slack, before hold repair in the placement runs, which time ideal clocks, and
after it in routed runs, at both corners. Area is the placed
standard-cell area without taps. The record of each run, with its cause and fix, is in the
file named in the first column. `07 <07_mutants.rst>`_ records the mutant runs and the
survivors that remain.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells (synthesis / placed)
     - Area (um2)
   * - `01 <01_flow_bring_up.rst>`_
     - stand-in units
     - placement
     - +0.796
     - 0
     - -0.482
     - not routed
     - not routed
     - 7,460 / 10,888
     -
   * - `02 <02_first_full_placement.rst>`_
     - every unit, store and second pass unfinished
     - placement
     - +1.120
     - 0
     - -0.551
     - 28 tracks on 26 edges (trial global route)
     - not routed
     - 27,854 / 33,814
     -
   * - `03 <03_complete_rtl.rst>`_
     - complete, CHANNELS = 4
     - stitched placement
     - +0.629
     - 0
     - -0.555
     - not routed
     - not routed
     - 27,746 / 34,250
     - 444,294
   * - `04 <04_six_channels.rst>`_
     - complete, CHANNELS = 6
     - stitched placement
     - +0.859
     - 0
     - -0.542
     - not routed
     - not routed
     - 33,652 / 40,896
     - 549,583
   * - `05 <05_routed_and_signed.rst>`_
     - complete, CHANNELS = 6
     - routed, GDS, whole sign-off
     - +1.279
     - 0
     - +0.118
     - one edge one track over its reserve
     - 0
     - 33,642 / 41,939
     - 566,317
   * - `06 <06_reroute_after_reset_gate.rst>`_
     - frozen, with the first-pass reset gate
     - global route, stopped
     - +1.494 (after the tree)
     - 0
     - +0.111
     - 10 edges one track over the reserve
     - not routed
     - 33,664 /
     -
   * - `08 <08_band_placement.rst>`_
     - frozen, zero-based phase vectors
     - global route, trials
     - +1.031 (best trial)
     - 0
     - +0.098
     - 0 edges (best trial); 2 to 4,430 in the others
     - not routed
     - 33,654 / 44,673
     - 577,993
   * - `09 <09_frozen_rtl_signed.rst>`_
     - frozen, zero-based phase vectors
     - routed, GDS, whole sign-off (PASS)
     - +1.696 (sign-off +1.753)
     - 0
     - +0.155 (sign-off +0.145)
     - 0 edges
     - 0
     - 33,654 / 44,830
     - 574,697
   * - `10 <10_powerup_and_mutants.rst>`_
     - frozen, zero-based phase vectors
     - bench runs ``powerup`` and ``margins``, mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - `11 <11_reset_trees_and_sram_slew.rst>`_
     - frozen, zero-based phase vectors
     - routed, GDS, whole sign-off (PASS)
     - +2.025 (sign-off +1.997)
     - 0
     - +0.182 (sign-off +0.176)
     - 0 edges
     - 0
     - 33,654 / 46,030
     - 581,164
   * - `12 <12_bench_port_timing.rst>`_
     - frozen, zero-based phase vectors
     - bench port timing, gate-level runs with delays on run 11
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - `13 <13_eco1_reset_window.rst>`_
     - release 1.1 with ECO 1's patch
     - functional ECO on run 11's routed layout, whole sign-off (PASS)
     - +2.025 (sign-off +1.996)
     - 0
     - +0.172 (sign-off +0.165)
     - 0 edges
     - 0
     - 33,706 / 46,055
     - 581,411
   * - `14 <14_sram_port_gating.rst>`_
     - ECO 1 folded in, SRAM port clocks gated
     - routed on release 1.2's pins, whole sign-off (PASS)
     - +2.163 (sign-off +2.103)
     - 0
     - +0.181 (sign-off +0.169)
     - 0 edges
     - 0
     - 33,718 / 46,658
     - 587,924
   * - `15 <15_eco2_counter_window.rst>`_
     - release 2.0 with ECO 2's patch (a copy)
     - metal-only ECO on run 14's routed layout, whole sign-off of ``crx_eco2`` (PASS)
     - +2.163 (sign-off +2.103)
     - 0
     - +0.116 (sign-off +0.109)
     - 0 edges
     - 0
     - 33,684 (reference) / 46,658
     - 587,924
   * - `16 <16_compact_floorplan.rst>`_
     - release 2.1's RTL (the patched copy), crx_compact
     - floorplan trials to global route, the final layout routed, whole sign-off of
       ``crx_compact`` (PASS)
     - +1.384 (sign-off +1.241)
     - 0
     - +0.177 (sign-off +0.164)
     - 0 edges (48 on the first floorplan)
     - 0
     - 33,694 / 45,846
     - 585,967
   * - `17 <17_speed_grades.rst>`_
     - release 2.1's RTL with ECO 2 folded in, SRAM port gates on the pin side of the core
       gate
     - trials A to D routed at 100 MHz, the final layout signed off as ``crx`` (80 MHz) and
       ``crx_fast`` (100 MHz)
     - +0.809 at 10 ns (sign-off: crx_fast +0.721, crx +1.821)
     - 0
     - +0.183 (sign-off +0.166)
     - 0 edges
     - 0
     - 34,651 / 48,947
     - 600,672
   * - `18 <18_crx_deep.rst>`_
     - crx_deep: the define ``CRX_DEEP``, banks of two SRAMs, 32 contexts
     - trials 1 to J on the first plan's RTL, N0 to H3 on the final RTL, H3 routed and
       signed off as ``crx_deep`` (80 MHz)
     - +2.172 at the final stage (sign-off +2.098)
     - 0
     - +0.183 (sign-off +0.177)
     - 0 edges
     - 0
     - 37,721 / 56,106
     - 690,905
   * - `19 <19_revision_5_1.rst>`_
     - release 5.1: mended demapper, STATUS bit 1 and reservation rule
     - crx and crx_deep routed and signed off (crx, crx_fast, crx_deep)
     - +0.790 at 10 ns and +2.064 at the final stage (sign-off +1.944, +0.769, +1.946)
     - 0
     - +0.181, +0.182 (sign-off +0.177, +0.178)
     - 0 edges
     - 0
     - 34,641 / 49,026 and 38,143 / 55,857
     - 600,998 and 692,669
