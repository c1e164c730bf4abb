source flow/corners.tcl

# database, DEF and netlist first: extraction drops the router's patches
write_db $stage_output/$design.odb
write_def $stage_output/$design.def
write_verilog $stage_output/$design.v

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
write_spef $stage_output/$design.spef
report_clock_skew -digits 3
source flow/stage_report.tcl

# slew on the nets that case analysis holds, as sign-off sees them
unset_case_analysis [get_ports {scan_en scan_mode}]
report_check_types -max_slew -max_capacitance -violators >> $stage_output/timing.rpt
