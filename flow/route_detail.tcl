set flow_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
flow_hook route

set_propagated_clock [all_clocks]

# DETAILED ROUTE
set_routing_layers -signal $signal_layers
set layers [split $signal_layers -]
detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
    -output_drc [file join $::env(STAGE_DIR) route_drc.rpt] -verbose 1

# CHECKS
# The router's own check runs again on the finished wires, and the stage fails on
# any marker or antenna violation that is left.
set drc_file [file join $::env(STAGE_DIR) route_check.rpt]
detailed_route -check_only -output_drc $drc_file
set file [open $drc_file]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
set antennas [check_antennas -report_file [file join $::env(STAGE_DIR) antenna.rpt]]
puts "route: $markers router violations, $antennas antenna violations"
if {$markers || $antennas} {
    error "route: violations left"
}

flow_save route
