source [file join [file dirname [info script]] load.tcl]
flow_hook report

estimate_parasitics -placement
set report [file join $::env(STAGE_DIR) place_timing.rpt]
set out [open $report w]

# SUMMARY
puts $out "Slow corner after detailed placement: placement parasitics, ideal clocks"
foreach command {
    {report_worst_slack -max -digits 3}
    {report_wns -max -digits 3}
    {report_tns -max -digits 3}
    {report_worst_slack -min -digits 3}
} {
    with_output_to_variable text $command
    puts -nonewline $out $text
}
set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
puts $out "failing setup endpoints [llength $failing]"

# WORST ENDPOINTS
set paths [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
set rows {}
foreach path $paths {
    lappend rows [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}
puts $out "\nslack (ns)  start -> end"
foreach row [lrange [lsort -real -index 0 $rows] 0 9] {
    lassign $row slack start end
    puts $out [format "%9.3f  %s -> %s" $slack $start $end]
}
close $out

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew capacitance fanout} >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# TRIAL GLOBAL ROUTE
# Overflow at the south-row mouths and the channel ends shows here first.
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_file [file join $::env(STAGE_DIR) place_congestion.rpt]
global_route -allow_congestion -congestion_report_file $congestion_file

# Overflow is counted against the adjusted capacity, over every gcell edge that
# the router reports, so it includes edges that still have free tracks.
set edges 0
set overflow 0
set worst {}
if {[file exists $congestion_file]} {
    set file [open $congestion_file]
    foreach line [split [read $file] "\n"] {
        if {[regexp {congestion:(\d+)} $line -> excess]} {
            incr edges
            incr overflow $excess
        } elseif {[regexp {bbox = \(([\d.]+), ([\d.]+)\)} $line -> x y] && [llength $worst] < 10} {
            lappend worst "($x, $y)"
        }
    }
    close $file
}
set out [open $report a]
puts $out "\nTrial global route: $edges gcell edges over the adjusted capacity, $overflow tracks in all"
if {[llength $worst]} {
    puts $out "first reported at: [join $worst {, }]"
}
close $out
