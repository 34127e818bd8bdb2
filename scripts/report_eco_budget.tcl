set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
    set corner_name [string toupper $corner]
    foreach lib [concat $::env(${corner_name}_LIB) $::env(${corner_name}_MACRO_LIBS)] {
        read_liberty -corner $corner $lib
    }
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach macro_lef $::env(MACRO_LEFS) {
    read_lef $macro_lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# INDUSTRIAL LIMITS
# The industrial revision raises hold uncertainty from 40 to 60 ps and cuts the
# transition limit to 0.9 ns. An endpoint under 20 ps of hold slack here, or a net
# over 0.9 ns, needs the ECO to add or resize about one cell.
set hold_margin 0.020
set transition_limit 0.9

# CLOCKS AND PARASITICS
# A routed layout is timed like sign-off, with its tree and the parasitics that
# sign-off extracted for each corner. A placed one has ideal clocks and estimated wires.
set mode $::env(CHECK_MODE)
set spef_dir [expr {[info exists ::env(CHECK_SPEF_DIR)] ? $::env(CHECK_SPEF_DIR) : ""}]
if {$spef_dir ne ""} {
    set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)
if {$spef_dir ne ""} {
    set_propagated_clock [all_clocks]
    foreach corner $corners {
        set files [glob -nocomplain [file join $spef_dir "*${corner}*.spef"]]
        if {[llength $files] != 1} {
            puts "FAIL parasitics: [llength $files] SPEF files for the $corner corner in $spef_dir"
            exit 1
        }
        read_spef -corner $corner [lindex $files 0]
    }
    set source "extracted parasitics, propagated clocks"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set source "placement estimate, ideal clocks"
}
puts "budget: [file tail $::env(CHECK_DEF)], $mode mode (clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]), $source"

set list [open $::env(BUDGET_LIST) w]

# INSTANCES
# Fill and decap cells are not counted.
set instances 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
        incr instances
    }
}
puts $list "instances $instances"

# HOLD
foreach corner $corners {
    set ends [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_margin \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set names [dict create]
    set worst ""
    foreach end $ends {
        set slack [get_property $end slack]
        if {$slack >= $hold_margin} {
            continue
        }
        set name [get_full_name [get_property $end endpoint]]
        dict set names $name $slack
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $name]
        }
    }
    dict for {name slack} $names {
        puts $list [format "hold %s %s %.4f" $corner $name $slack]
    }
    puts [format "budget: %s corner, %d endpoints under %.0f ps of hold slack%s" $corner [dict size $names] \
        [expr {$hold_margin * 1000}] [expr {$worst eq "" ? "" : [format ", worst %.3f ns at %s" {*}$worst]}]]
}

# TRANSITION
# The slew of each pin is its worst over both corners. A net counts once, at its worst pin.
set nets [dict create]
foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $transition_limit} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        continue
    }
    set name [get_full_name $net]
    if {![dict exists $nets $name] || $slew > [dict get $nets $name]} {
        dict set nets $name $slew
    }
}
set worst ""
dict for {name slew} $nets {
    puts $list [format "net %s %.4f" $name $slew]
    if {$worst eq "" || $slew > [lindex $worst 0]} {
        set worst [list $slew $name]
    }
}
puts [format "budget: %d nets over %.1f ns of transition%s" [dict size $nets] $transition_limit \
    [expr {$worst eq "" ? "" : [format ", worst %.3f ns on %s" {*}$worst]}]]
close $list
