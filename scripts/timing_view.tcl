source scripts/view_session.tcl

write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_OUTPUT)
puts "views: $corner timing view in $::env(VIEW_OUTPUT)"
