set flow_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
flow_hook groute

set_propagated_clock [all_clocks]

# LAYERS
# Only Metal2 and Metal4 run vertically and the macros block both, so all traffic
# between the middle band and the pin edges of the pair rows passes the openings
# beside the pairs. With the placement's adjustments the route overflowed the
# adjusted capacity in the two middle openings (200 gcell edges, 14 tracks used of
# 8), so routing holds back less of the vertical layers. A cut confined to the
# openings made the overflow worse (1,625 edges).
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
# The router fails on real overflow. Edges over the adjusted capacity only go into
# the report, and are counted here.
set congestion_file [file join $::env(STAGE_DIR) congestion.rpt]
proc route_and_count {congestion_file} {
    file delete -force $congestion_file
    global_route -congestion_report_file $congestion_file
    set edges 0
    if {[file exists $congestion_file]} {
        set file [open $congestion_file]
        set edges [regexp -all {violation type} [read $file]]
        close $file
    }
    puts "groute: $edges gcell edges over the adjusted capacity"
}
route_and_count $congestion_file

# REPAIR ON GLOBAL ROUTES
# The scan enable is held at 0 by case analysis in the functional constraints, so
# repair takes its nets for constant and leaves their slew alone. It switches in
# shift mode, so the case analysis is lifted while the design is repaired.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design -case_ports -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup {*}[expr {$setup_margin > 0 ? [list -setup_margin $setup_margin] : {}}]
repair_timing -hold -hold_margin $hold_margin
buffer_port_loads groute
detailed_placement
check_placement -verbose
route_and_count $congestion_file

# ANTENNAS
estimate_parasitics -global_routing
repair_antennas $antenna_diode -ratio_margin 10
check_placement -verbose
check_antennas

estimate_parasitics -global_routing
report_corners groute
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect
flow_save groute
