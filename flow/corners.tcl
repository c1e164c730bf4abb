set design $::env(DESIGN_TOP)
# the floorplan's numbers: flow/settings/<design>.tcl
source $::env(FLOW_SETTINGS)
set stage_input $::env(STAGE_INPUT)
set stage_output $::env(STAGE_OUTPUT)

# slow corner for setup, fast corner for hold; the srams have one view for both
define_corners ss ff
read_liberty -corner ss $::env(SLOW_LIB)
read_liberty -corner ff $::env(FAST_LIB)
foreach view $::env(MACRO_LIBS) {
    read_liberty -corner ss $view
    read_liberty -corner ff $view
}

read_db $stage_input

# from the clock tree on the clocks are propagated
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 1
}
read_sdc $::env(FUNC_SDC)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal met1-met4 -clock met3-met4

# Global routing keeps the kit's usual reserve for pin access on met1 and met2 and a
# smaller one on met3 and met4, which cells' pins seldom reach; the settings may give
# another for met3 and met4 (route_upper_reserve).
set upper_reserve 0.15
if {[info exists route_upper_reserve]} {
    set upper_reserve $route_upper_reserve
}
set_global_routing_layer_adjustment met1-met2 0.2
set_global_routing_layer_adjustment met3-met4 $upper_reserve

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The router writes its congestion report only when a gcell edge is over the reserve.
# A layout to be signed off has none. A trial may let up to OVERFLOW_TRIAL_EDGES edges one
# track over pass where the edge holds six or more, since the reserve then keeps a track.
proc check_overflow {report} {
    set allowed 0
    if {[info exists ::env(OVERFLOW_TRIAL_EDGES)] && $::env(OVERFLOW_TRIAL_EDGES) ne ""} {
        set allowed $::env(OVERFLOW_TRIAL_EDGES)
    }
    if {![file exists $report]} {
        puts "global route: 0 gcell edges over the reserve"
        return
    }
    set edges 0
    set failed 0
    set stream [open $report]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
            incr edges
            if {$usage > $capacity + 1 || $capacity < 6} {
                incr failed
            }
        }
    }
    close $stream
    puts "global route: $edges gcell edge(s) over the reserve, $failed beyond one track or on a narrow edge, $allowed allowed for a trial"
    if {$edges > $allowed || $failed} {
        error "global route overflow, see $report"
    }
}
