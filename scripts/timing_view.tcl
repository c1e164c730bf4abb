source scripts/view_session.tcl

write_timing_model -library_name [file rootname [file tail $::env(VIEW_OUTPUT)]] -cell_name $design $::env(VIEW_OUTPUT)
puts "views: $::env(VIEW_MODE) timing view at $corner in $::env(VIEW_OUTPUT)"
