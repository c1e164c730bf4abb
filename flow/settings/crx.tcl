# Floorplan settings of crx (release 4.0, both grades), read by the layout stages and by
# scripts/check_floorplan.py. Plain 'set name value' lines only, so that both can read them.

# outline: core in sites of 0.46 um and rows of 2.72 um, with the margins around it
set core_sites 7417
set core_rows 781
set margin_sites 22
set margin_rows 4

# floorplan check: the cell and macro area that the core was sized for
set utilization_pct 44.0

# bank rows: banks 0 to 3 along the north edge, 4 to 7 along the south edge
set row_place centre
set row_west_channel 0
set bank_gaps {60.0 60.0 60.0}
set edge_distance 70.0
set north_orients {MX MX MX MX}
set south_orients {R0 R0 R0 R0}

# bank 8 and the context memory: turned side by side in the south-west of the band
set band_arrangement turned
set band_gap 120.0
set band_macro_gap 60.0

# keep-outs: rows and taps stay this far from every macro
set halo_x 10.0
set halo_y 10.0

# macro orientations as the DEF writes them, for the floorplan check
set def_orients {u_bank0/u_macro FS u_bank1/u_macro FS u_bank2/u_macro FS u_bank3/u_macro FS u_bank4/u_macro N u_bank5/u_macro N u_bank6/u_macro N u_bank7/u_macro N u_bank8/u_macro E u_store/u_context_manager/u_context/u_macro E}

# pins: the table of release 1.2's shapes
set pin_table flow/pin_positions.tsv

# placement density and the spare cells' mix
set place_density 0.35
set spare_mix {inv_2 inv_2 nand2_2 nand2_2 nor2_2 nor2_2 mux2_2 a21oi_2 dfrtp_1 sdfrtp_1}
set place_padding 0

# clock tree: sink clusters of up to 20 registers within 100 um
set register_tree_clusters {20 100}

# clock tree: the srams' port gates get a branch of their own from the core gate's input
set sram_gates_in_tree 0

# clock tree repair: leaves over 0.2 ns of slew at ss take a larger cell
set clock_leaf_slew 0.2

# Global routing keeps a tenth of met3 and met4 in reserve. At the default 0.15 and at 0.12
# one or two gcell edges came one track over beside the clocking gates at the band's centre,
# where the three clock trunks and the write path meet.
set route_upper_reserve 0.10
