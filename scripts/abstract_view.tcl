read_db $::env(VIEW_INPUT)

# Every layer in use is closed over the whole die. Over the supply pins on met5, and from
# their ends to the die's edges, scripts/abstract.py opens it again, so that a top can
# reach the pins on met5 from outside.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_ABSTRACT)
write_verilog -include_pwr_gnd $::env(VIEW_POWER_NETLIST)
puts "views: abstract in $::env(VIEW_ABSTRACT), netlist with supplies in $::env(VIEW_POWER_NETLIST)"
