# The router's own repair after detailed routing: slew, load, setup and hold on extracted
# wires, each round routed again. The stage sets routed_hold_margin; hold_setup_margin
# comes from the design's settings.
set hold_setup_args {}
if {[info exists hold_setup_margin]} {
    set hold_setup_args [list -hold_args [list -setup_margin $hold_setup_margin]]
}
repair_routed_timing -hold_margin $routed_hold_margin -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -design_args {-case_ports -slew_margin 10} {*}$hold_setup_args
