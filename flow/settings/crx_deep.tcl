# Floorplan settings of crx_deep, crx with banks of two srams, read by the layout stages
# and by scripts/check_floorplan.py. Plain 'set name value' lines only, so that both can
# read them.

# outline: core 9,994 sites by 1,053 rows (4,597.24 x 2,864.16 um) and the margins of
# crx; die 4,617.48 x 2,885.92 um, 13,325,642 um2, 1.59999:1
set core_sites 9994
set core_rows 1053
set margin_sites 22
set margin_rows 4

# floorplan check: the cell and macro area over the core, and the outline's bound
set utilization_pct 44.0
set die_area_max_um2 13800000

# Banks in pairs: banks 0 to 2 along the north edge and 3 to 5 along the south edge, each
# bank's lower sram west of its upper one. The halves of a pair are mirrored, so that both
# read ports' controls stand in the pair's own gap and the write ports' controls in the
# gaps between pairs.
set bank_arrangement pairs
set north_pairs {0 1 2}
set south_pairs {3 4 5}
set north_orients {MX R180}
set south_orients {R0 MY}
set pair_gap 60.0
set row_pair_gap 60.0
set edge_distance 70.0

# Banks 6 to 8 and the context memory stand turned in the band's corners, a pair's halves
# with their read edges facing across a channel and their read controls at its end towards
# the band's middle, where the west ports enter and the east ports leave.
set band_blocks {northwest context southwest 6 northeast 7 southeast 8}
set band_north_orients {R270 MYR90}
set band_south_orients {MXR90 R90}
set band_row_gap 150.0
set band_pair_channel 100.0
set band_strap_pitch 27.2

# keep-outs: rows and taps stay this far from every macro
set halo_x 10.0
set halo_y 10.0

# macro orientations as the DEF writes them, for the floorplan check
set def_orients {u_bank0/u_lower/u_macro FS u_bank0/u_upper/u_macro S u_bank1/u_lower/u_macro FS u_bank1/u_upper/u_macro S u_bank2/u_lower/u_macro FS u_bank2/u_upper/u_macro S u_bank3/u_lower/u_macro N u_bank3/u_upper/u_macro FN u_bank4/u_lower/u_macro N u_bank4/u_upper/u_macro FN u_bank5/u_lower/u_macro N u_bank5/u_upper/u_macro FN u_bank6/u_lower/u_macro FW u_bank6/u_upper/u_macro W u_bank7/u_lower/u_macro E u_bank7/u_upper/u_macro FE u_bank8/u_lower/u_macro FW u_bank8/u_upper/u_macro W u_store/u_context_manager/u_context/u_macro E}

# pins: placed by the pin generator from flow/pin_order.cfg, each edge at the place below
set pin_table generate
set pin_west {between u_bank6/u_lower/u_macro u_store/u_context_manager/u_context/u_macro}
set pin_north {west_of u_bank0/u_lower/u_macro}
set pin_south {gap u_bank4/u_lower/u_macro u_bank4/u_upper/u_macro}
set pin_east {middle}

# placement density, a site of padding either side of each cell, and the spare cells' mix;
# at 0.35 the ports' new order left one to three gcell edges one track over at global route
# beside the clock gates' column
set place_density 0.33
set place_padding 1
set spare_mix {inv_2 inv_2 nand2_2 nand2_2 nor2_2 nor2_2 mux2_2 a21oi_2 dfrtp_1 sdfrtp_1}

# nets to this many srams or more (the write bus) get fanout trees before placement, with a
# repeater on branches longer than this (um), their alike trees' buffers this far apart
set tree_macro_loads 8
set tree_repeat_distance 1400.0
set tree_node_spread 20.0

# Units steered by the data flow for the global placement (x0 y0 x1 y1 in um): the first
# pass by the west ports, the write path, context manager, arbiter and second pass at the
# centre among the banks, the decoders and output by the east ports. The AHB slave stands
# by its pins in the north-west, but the host's registers and FIFOs, whose clk_core
# registers there drew the whole clk_core tree out to them, stand north of the centre. The
# divider and reset synchronizers stand by the clock gates, which the south ports would
# otherwise pull towards the south edge, out of the trees' reach.
set unit_patterns {bus u_host?u_slave* registers u_host?u_registers* registers u_host?u_request_fifo* registers u_host?u_response_fifo* registers u_host?u_core_reset_sync* clocking u_clocking* first_pass g_channel* first_pass u_ingress* write_path u_store?u_write_path* second_pass u_store?u_context_manager* second_pass u_bank_arbiter* second_pass u_second_pass* decoder u_bit_decoder* decoder u_store?u_output*}
set unit_regions {first_pass 1080 700 1950 2300 write_path 1800 700 2400 2300 second_pass 2300 700 2950 2300 decoder 2900 1150 3580 1800 bus 560 1900 1300 2390 registers 1500 1700 2300 2300 clocking 2150 1300 2500 1600}

# clock gates at the band's centre, above the south row's middle gap that clk_core runs up
set clock_gate_gap {u_bank4/u_lower/u_macro u_bank4/u_upper/u_macro}
set clock_gate_north u_bank1/u_lower/u_macro

# spare cells over the band between the rows
set spare_band {u_bank4/u_lower/u_macro u_bank1/u_lower/u_macro}

# clock tree: the register tree is built with each of these cluster sizes and spans (um),
# and the one whose latest register comes earliest is kept
set register_tree_clusters {40 150 30 120 20 100}

# clock tree: the srams' port gates get a branch of their own from the core gate's input,
# built by hand: inverter trunks at most 600 um a stage from the root to a hub in each
# quarter of the core, and from each hub to each cluster of gates within 300 um
set sram_gates_in_tree 0
set sram_zones {2 2}
set sram_trunk_cell clkinv_16
set sram_trunk_step 600.0
set sram_cluster_span 300.0
set sram_cluster_tolerance 0.3
set sram_delay_cell clkbuf_4

# clock tree repair: leaves over 0.2 ns of slew at ss take a larger cell
set clock_leaf_slew 0.2

# Hold repair leaves every path it pads 3 ns of setup slack, so that its delay goes on the
# short paths' own branches: at 0.5 ns it padded the write bus's registers (bank_write_data)
# behind paths of 1.74 to 2.52 ns, and at 3 ns the pads moved to the first passes' words
# and none of the worst 200 endpoints passes one.
set hold_setup_margin 3.0

# Global routing keeps a tenth of met3 and met4 in reserve, as crx does.
# At 0.15 the trials left 4 to 14 gcell edges one track over, each where two units'
# regions meet, and at 0.11 one. The write-bus fanout nets are kept from buffering, so the
# routed slew of each is checked at sign-off (electrical).
set route_upper_reserve 0.10
