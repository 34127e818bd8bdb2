# A stage with a clock tree (PATH_CLASS_PROPAGATED=1) reads its constraints with
# the tree built, so that the port budgets follow the tree's arrivals.
set has_tree [expr {[info exists ::env(PATH_CLASS_PROPAGATED)] && $::env(PATH_CLASS_PROPAGATED)}]
if {$has_tree} {
    set ::clock_tree_built 1
}
source [file join [file dirname [info script]] load.tcl]
flow_hook report

# PATH CLASSES AT THE SLOW CORNER
# The worst setup path of every endpoint within PATH_CLASS_WINDOW ns of failing
# (2 ns unless set),
# sorted into the classes that the speed grade's time budget names, and counted
# by unit. A stage with a clock tree is timed with propagated clocks, an earlier
# one with ideal clocks. Parasitics are the placement estimate, the global
# route's where the stage has one, or the extraction of the routed layout
# (PATH_CLASS_SPEF).
set window [expr {[info exists ::env(PATH_CLASS_WINDOW)] ? $::env(PATH_CLASS_WINDOW) : 2.0}]
set report [file join $::env(STAGE_DIR) [expr {[info exists ::env(PATH_CLASS_REPORT)] ? $::env(PATH_CLASS_REPORT) : "path_classes.rpt"}]]

set stage_name [file rootname [file tail $::env(STAGE_INPUT)]]
if {$has_tree} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(PATH_CLASS_SPEF)]} {
    read_spef $::env(PATH_CLASS_SPEF)
    set parasitics "extracted"
} elseif {[info exists ::env(PATH_CLASS_GLOBAL_ROUTE)] && $::env(PATH_CLASS_GLOBAL_ROUTE)} {
    estimate_parasitics -global_routing
    set parasitics "global route"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# CLASSES
# The first class that a path matches takes it.
set transpose_patterns {u_fwd_ord.g_line* u_fwd_bd.g_line* u_inv_transform.g_column*}
set multiply_patterns {*product*}
set classes {
    gate_enable "clock gate enables"
    sram_read   "SRAM read"
    sram_write  "SRAM write"
    axil        "AXI4-Lite"
    ports       "ports"
    multiply    "multiply"
    transpose   "transpose"
    other       "other"
}

proc instance_of {name} {
    set slash [string last / $name]
    expr {$slash < 0 ? "" : [string range $name 0 [expr {$slash - 1}]]}
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc class_of {start end start_clock end_clock} {
    global transpose_patterns multiply_patterns
    set start_inst [instance_of $start]
    set end_inst [instance_of $end]
    if {[string match "*_gate.u_cell/GATE" $end] || [string match "*gate.u_cell/GATE" $end]} {
        return gate_enable
    }
    if {[string match "*.u_macro" $start_inst]} {
        return sram_read
    }
    if {[string match "*.u_macro" $end_inst]} {
        return sram_write
    }
    if {$start_clock eq "axil_clk" || $end_clock eq "axil_clk"} {
        return axil
    }
    if {$start_inst eq "" || $end_inst eq ""} {
        return ports
    }
    if {[matches_any $start_inst $multiply_patterns] || [matches_any $end_inst $multiply_patterns]} {
        return multiply
    }
    if {[matches_any $start_inst $transpose_patterns] || [matches_any $end_inst $transpose_patterns]} {
        return transpose
    }
    return other
}

proc unit_of {pin} {
    set inst [instance_of $pin]
    if {$inst eq ""} {
        return "(port)"
    }
    lindex [split $inst .] 0
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $window]
set rows {}
foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set start_clock [get_property [get_property $path startpoint_clock] full_name]
    set end_clock [get_property [get_property $path endpoint_clock] full_name]
    set slack [get_property $path slack]
    lappend rows [list $slack [class_of $start $end $start_clock $end_clock] [unit_of $end] $start $end]
}
if {[llength $rows] == 0} {
    error "path classes: no endpoint within $window ns of failing"
}
set rows [lsort -real -index 0 $rows]

proc tally {rows index} {
    set worst [dict create]
    set failing [dict create]
    set near [dict create]
    foreach row $rows {
        set key [lindex $row $index]
        set slack [lindex $row 0]
        if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
            dict set worst $key $slack
        }
        dict incr near $key
        dict incr failing $key [expr {$slack < 0 ? 1 : 0}]
    }
    list $worst $failing $near
}

set out [open $report w]
puts $out "Setup at the slow corner after $stage_name, [expr {$has_tree ? "propagated" : "ideal"}] clocks, $parasitics"
puts $out "Endpoints within $window ns of failing: [llength $rows]"
puts $out ""
lassign [tally $rows 1] worst failing near
puts $out [format "%-20s %10s %8s %8s" class "worst ns" failing "near"]
foreach {class label} $classes {
    if {[dict exists $worst $class]} {
        puts $out [format "%-20s %10.3f %8d %8d" $label [dict get $worst $class] [dict get $failing $class] [dict get $near $class]]
    } else {
        puts $out [format "%-20s %10s %8d %8d" $label "-" 0 0]
    }
}
puts $out ""
lassign [tally $rows 2] worst failing near
puts $out [format "%-20s %10s %8s %8s" unit "worst ns" failing "near"]
foreach unit [lsort [dict keys $worst]] {
    puts $out [format "%-20s %10.3f %8d %8d" $unit [dict get $worst $unit] [dict get $failing $unit] [dict get $near $unit]]
}
puts $out ""
puts $out "Worst three endpoints of each class"
foreach {class label} $classes {
    set shown 0
    foreach row $rows {
        lassign $row slack row_class unit start end
        if {$row_class ne $class} {
            continue
        }
        puts $out [format "%-20s %8.3f  %s -> %s" $label $slack $start $end]
        if {[incr shown] == 3} {
            break
        }
    }
}
close $out

proc pin_or_port {name} {
    set found [get_pins -quiet $name]
    if {[llength $found] == 0} {
        set found [get_ports -quiet $name]
    }
    if {[llength $found] == 0} {
        error "path classes: no pin or port $name"
    }
    return $found
}

# The worst path of each class in full.
foreach {class label} $classes {
    foreach row $rows {
        lassign $row slack row_class unit start end
        if {$row_class eq $class} {
            set out [open $report a]
            puts $out "\n$label"
            close $out
            report_checks -path_delay max -from [pin_or_port $start] -to [pin_or_port $end] \
                -fields {slew capacitance fanout} -format full_clock_expanded >> $report
            break
        }
    }
}
puts "path classes: [llength $rows] endpoints within $window ns, report $report"
