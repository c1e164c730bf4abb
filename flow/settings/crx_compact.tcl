# Floorplan settings of crx_compact (release 3.0), the derivative of crx on a die of at
# most 5.3 mm2, read by the same layout stages as crx and by scripts/check_floorplan.py.
# Plain 'set name value' lines only, so that both can read them. The specification's
# section Floorplan of crx_compact derives each figure; run 16 records the trials.

# outline: core 6,284 sites by 661 rows (2,890.64 x 1,797.92 um) and the margins of crx;
# die 2,910.88 x 1,819.68 um, 5,296,870 um2, 1.5997:1
set core_sites 6284
set core_rows 661
set margin_sites 22
set margin_rows 4

# floorplan check: the cell and macro area over the core, and the outline's bound (at
# most 28% below crx's 7,365,475 um2)
set utilization_pct 61.0
set die_area_max_um2 5300000

# bank rows: the west channel holds the AHB ports and bank 0's and 4's write controls; a
# gap holds one bank's read controls and the next one's write controls, and the middle
# gap also the south ports and clk_core's trunk; no gap of 30 um or less has rows at a
# halo of 15 um
set row_place west
set row_west_channel 56.0
set bank_gaps {20.0 50.0 20.0}
set edge_distance 35.0
set north_orients {MX MX MX MX}
set south_orients {R0 R0 R0 R0}

# bank 8 upright at the band's west end in line with the rows, the context memory upright
# and mirrored at its east end, both 120 um above the south row
set band_arrangement upright
set band_orients {R0 MY}
set band_lefts {row 2278.0}
set band_gap 120.0
set band_macro_gap 60.0
set band_corridor 0.0
set band_strip 0.0

# keep-outs: rows and taps stay this far from every macro
set halo_x 15.0
set halo_y 15.0

# macro orientations as the DEF writes them, for the floorplan check
set def_orients {u_bank0/u_macro FS u_bank1/u_macro FS u_bank2/u_macro FS u_bank3/u_macro FS u_bank4/u_macro N u_bank5/u_macro N u_bank6/u_macro N u_bank7/u_macro N u_bank8/u_macro N u_store/u_context_manager/u_context/u_macro FN}

# pins: placed by the pin generator from flow/pin_order.cfg for this outline
set pin_table generate

# placement: density, a site of padding either side of each cell, and the spare cells'
# mix, in which a scan flop with reset joins each group so that a later metal-only change
# can put a new flop into a chain
set place_density 0.40
set place_padding 1
set spare_mix {inv_2 inv_2 nand2_2 nand2_2 nor2_2 nor2_2 mux2_2 a21oi_2 dfrtp_1 sdfrtp_1}

# clock tree: the srams' port gates are sinks of the register tree, since a branch of
# their own came 0.36 ns late and missed the insertion limit at ss (run 16)
set sram_gates_in_tree 1

# clock tree repair: leaves over this slew at ss (ns) take the next larger cell
set clock_leaf_slew 0.2
