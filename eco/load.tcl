source [file join [file dirname [info script]] .. flow settings.tcl]

proc flow_hook {stage} {
    if {![info exists ::env(FLOW_HOOKS)]} {
        return
    }
    set hook [file join $::env(FLOW_HOOKS) $stage.tcl]
    if {[file exists $hook]} {
        uplevel #0 [list source $hook]
    }
}
set hold_repair_options {}

# LIBRARIES
set eco_corners {slow fast}
set eco_modes {func shift}
foreach corner $eco_corners {
    set corner_name [string toupper $corner]
    set corner_libs($corner) [concat $::env(${corner_name}_LIB) $::env(${corner_name}_MACRO_LIBS)]
    foreach lib $corner_libs($corner) {
        read_liberty $lib
    }
}

# DESIGN
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

# MODES
set ::clock_tree_built 1
foreach mode $eco_modes {
    read_sdc -mode $mode $::env(SDC_ECO_[string toupper $mode])
}
foreach mode $eco_modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}

# HELD INPUTS
# The modes hold test_mode, and scan_en in the functional one, by case analysis,
# so the timer sees no transition on their nets. Sign-off checks slew there all
# the same, so slew repair and the slew figures lift the case analysis in every
# mode and set it again before any timing.
set held_inputs {}
foreach mode $eco_modes {
    set_mode $mode
    foreach port [all_inputs] {
        set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
        if {$value in {0 1}} {
            lappend held_inputs $mode [get_full_name $port] $value
        }
    }
}

proc without_case_analysis {script} {
    global held_inputs
    foreach {mode name value} $held_inputs {
        set_mode $mode
        unset_case_analysis [get_ports $name]
    }
    catch {uplevel 1 $script} result options
    foreach {mode name value} $held_inputs {
        set_mode $mode
        set_case_analysis $value [get_ports $name]
    }
    return -options $options $result
}

# PARASITICS
# Each corner reads the routed layout's extraction, in which the slow corner's wire
# capacitance is scaled up and the fast one's down. Nets that the ECO changes are
# estimated from the placement until they are routed.
foreach corner $eco_corners {
    read_spef -name $corner [file join $::env(ECO_SPEF_DIR) $corner.spef]
}
foreach mode $eco_modes {
    foreach corner $eco_corners {
        define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner) -spef $corner
    }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(FLOW_THREADS)
flow_hook eco

# FIGURES
# Setup at the slow corner for each mode, and hold and transition over every mode
# and corner. An endpoint or net counts once, however many scenes it misses in.
set eco_hold_aim 0.02                    ;# hold slack that the repair aims for, ns
proc scene_paths {scene delay slack_max} {
    find_timing_paths -path_delay $delay -scenes $scene -slack_max $slack_max \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint
}
proc eco_figures {} {
    global eco_modes eco_corners eco_hold_aim
    set figures [dict create]

    foreach mode $eco_modes {
        set worst ""
        foreach path [find_timing_paths -path_delay max -scenes ${mode}_slow -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        set total 0.0
        foreach path [scene_paths ${mode}_slow max 0.0] {
            set total [expr {$total + [get_property $path slack]}]
        }
        dict set figures setup_wns_$mode $worst
        dict set figures setup_tns_$mode $total
    }

    set worst ""
    set missed [dict create]
    set near [dict create]
    foreach mode $eco_modes {
        foreach corner $eco_corners {
            foreach path [scene_paths ${mode}_$corner min $eco_hold_aim] {
                set slack [get_property $path slack]
                set name [get_full_name [get_property $path endpoint]]
                dict set near $name 1
                if {$slack < 0.0} {
                    dict set missed $name 1
                }
            }
            foreach path [find_timing_paths -path_delay min -scenes ${mode}_$corner -group_path_count 1 -endpoint_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
        }
    }
    dict set figures hold_wns $worst
    dict set figures hold_violations [dict size $missed]
    dict set figures hold_near [dict size $near]

    # Slew limits are the SDC's and Liberty's, as the timer checks them in every
    # scene. Like sign-off, this counts pins, held inputs' nets included. The
    # worst slew is over all pins.
    without_case_analysis {
        with_output_to_variable report { report_check_types -max_slew -violators }
        set pins [dict create]
        foreach line [split $report "\n"] {
            if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin_name]} {
                dict set pins $pin_name 1
            }
        }
        set worst 0.0
        foreach pin [get_pins -hierarchical *] {
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
        }
    }
    dict set figures slew_worst $worst
    dict set figures slew_pins [dict size $pins]
    return $figures
}

proc print_figures {label figures} {
    puts [format "%s: setup WNS %.3f ns TNS %.3f ns (func), WNS %.3f ns TNS %.3f ns (shift), slow corner" $label \
        [dict get $figures setup_wns_func] [dict get $figures setup_tns_func] \
        [dict get $figures setup_wns_shift] [dict get $figures setup_tns_shift]]
    puts [format "%s: hold WNS %.3f ns, %d endpoints missed, %d under %.0f ps; worst slew %.3f ns, %d pins over a limit" \
        $label [dict get $figures hold_wns] [dict get $figures hold_violations] [dict get $figures hold_near] \
        [expr {$::eco_hold_aim * 1000}] [dict get $figures slew_worst] [dict get $figures slew_pins]]
}

proc write_figures {path figures} {
    set file [open $path w]
    dict for {key value} $figures {
        puts $file "$key $value"
    }
    close $file
}
