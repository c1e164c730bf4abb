source flow/corners.tcl
estimate_parasitics -placement

# Slew and load behind the tree, then setup at ss and hold at both corners. The slew
# margin covers the sign-off extraction, which reads a little more capacitance, and
# the nets held by case analysis (scan_en) are repaired too. Setup repair aims at 1.4 ns,
# so that the logic spread over the band keeps the margin of the packed placement before
# it, for 1.4% more cell area (runs 08).
repair_design -case_ports -slew_margin 10
repair_timing -setup -setup_margin 1.4
repair_timing -hold -hold_margin 0.15
repair_design -case_ports -slew_margin 10

# The timer gives nets that case analysis holds no slew at all, so the scan_en and
# scan_mode trees are repaired with it lifted, and the constraints are read again.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10
read_sdc $::env(FUNC_SDC)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 3
source flow/stage_report.tcl

write_db $stage_output/$design.odb
write_def $stage_output/$design.def
