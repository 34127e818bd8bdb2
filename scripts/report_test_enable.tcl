source [file join [file dirname [info script]] .. flow settings.tcl]

# One corner a session, as sign-off times them.
set corner $::env(CHECK_CORNER)
set corner_name [string toupper $corner]
foreach lib [concat $::env(${corner_name}_LIB) $::env(${corner_name}_MACRO_LIBS)] {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach macro_lef $::env(MACRO_LEFS) {
    read_lef $macro_lef
}
read_def $::env(CHECK_DEF)

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
set files [glob -nocomplain [file join $::env(CHECK_SPEF_DIR) "*${corner}*.spef"]]
if {[llength $files] != 1} {
    puts "FAIL parasitics: [llength $files] SPEF files for the $corner corner in $::env(CHECK_SPEF_DIR)"
    exit 1
}
read_spef [lindex $files 0]
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) partially unannotated} $annotation -> partial] || $partial > 0} {
    puts "FAIL parasitics: the SPEF files do not fit [file tail $::env(CHECK_DEF)]"
    exit 1
}

# TEST ENABLE PINS
set gates [get_cells -filter "ref_name == $::env(CLOCK_GATE_CELL)" *]
set pins [get_pins -of_objects $gates -filter "name == $scan_enable_pin"]
if {[llength $pins] == 0} {
    puts "FAIL test enable: no $::env(CLOCK_GATE_CELL) in [file tail $::env(CHECK_DEF)]"
    exit 1
}
puts "test enable: [file tail $::env(CHECK_DEF)], [llength $pins] pins, [file tail $::env(CHECK_SDC)], $corner corner"

# SLACK
# Every test enable pin must be a timed endpoint. Where the constraints make
# its net constant, it is not, and nothing is measured.
set status 0
foreach {delay check} {max setup min hold} {
    set ends [find_timing_paths -to $pins -path_delay $delay \
        -group_path_count [llength $pins] -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $ends] != [llength $pins]} {
        puts "FAIL test enable: $check at $corner times [llength $ends] of [llength $pins] pins"
        set status 1
        continue
    }
    set worst ""
    foreach end $ends {
        set slack [expr {[$end slack] * 1e9}]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [[$end path] pin]]]
        }
    }
    puts [format "test enable: %s at %s, worst slack %.3f ns at %s" $check $corner {*}$worst]
}

# TRANSITION
set worst ""
foreach pin $pins {
    foreach slew [list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] {
        if {$worst eq "" || $slew > [lindex $worst 0]} {
            set worst [list $slew [get_full_name $pin]]
        }
    }
}
puts [format "test enable: transition at %s, worst %.3f ns at %s" $corner {*}$worst]
exit $status
