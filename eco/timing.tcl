# TIMING FIGURES
# Shared by the ECO session, which holds every mode and corner as scenes, and by
# the figure sessions of the record, which hold one mode and one corner each and
# pass an empty scene.

set eco_hold_aim 0.02                    ;# hold slack that the repair aims for, ns

proc scene_args {scene} {
    if {$scene eq ""} {
        return {}
    }
    list -scenes $scene
}

# SRAM AND TRANSPOSE PATHS
# The extra hold margin lands on the paths into and out of the eight SRAMs and
# the transpose arrays of the forward and inverse transforms, so setup on those
# paths is kept as groups of its own. An array whose pattern finds no register
# stops the run. The groups hold paths between registers and SRAMs only. A path
# to or from a port is timed against a budget whose reference register is the
# one nearest the mean clock arrival, and that choice can move between two
# layouts by a register whose arrival differs by tens of picoseconds, so port
# paths are judged with the mode's overall figure.
set transpose_patterns {u_fwd_ord.g_line* u_fwd_bd.g_line* u_inv_transform.g_column*}

proc setup_groups {} {
    global transpose_patterns
    set macros {}
    foreach inst [get_cells -hierarchical *] {
        if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set all_registers [all_registers -cells]
    set registers {}
    foreach pattern $transpose_patterns {
        set found 0
        foreach inst [get_cells -quiet -hierarchical $pattern] {
            if {$inst in $all_registers} {
                lappend registers $inst
                incr found
            }
        }
        if {!$found} {
            error "timing: no transpose register matches $pattern"
        }
    }
    if {[llength $macros] != 8} {
        error "timing: found [llength $macros] SRAMs"
    }
    set inside [concat $all_registers $macros]
    dict create sram_in [list -from $all_registers -to $macros] sram_out [list -from $macros -to $all_registers] \
        transpose_in [list -from $inside -to $registers] transpose_out [list -from $registers -to $inside]
}

proc worst_slack {delay scene args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay {*}[scene_args $scene] {*}$args \
        -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Endpoints under a slack, each once, as a dict of name and slack.
proc ends_under {delay scene slack_max args} {
    set ends [dict create]
    foreach path [find_timing_paths -path_delay $delay {*}[scene_args $scene] {*}$args -slack_max $slack_max \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        dict set ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $ends
}

proc total_negative {ends} {
    set total 0.0
    dict for {name slack} $ends {
        if {$slack < 0.0} {
            set total [expr {$total + $slack}]
        }
    }
    return $total
}

# Setup and hold of one scene, with setup by group when asked. Slacks are in ns.
proc scene_figures {scene {groups {}}} {
    global eco_hold_aim
    set figures [dict create]
    dict set figures setup_wns [worst_slack max $scene]
    dict set figures setup_tns [total_negative [ends_under max $scene 0.0]]
    dict for {group selection} $groups {
        dict set figures setup_wns_$group [worst_slack max $scene {*}$selection]
        dict set figures setup_tns_$group [total_negative [ends_under max $scene 0.0 {*}$selection]]
    }

    set near [ends_under min $scene $eco_hold_aim]
    set missed 0
    dict for {name slack} $near {
        if {$slack < 0.0} {
            incr missed
        }
    }
    dict set figures hold_wns [worst_slack min $scene]
    dict set figures hold_tns [total_negative $near]
    dict set figures hold_near [dict size $near]
    dict set figures hold_violations $missed
    return $figures
}

# HELD INPUTS
# The modes hold test_mode, and scan_en in the functional one, by case analysis,
# so the timer sees no transition on their nets. Sign-off checks slew there all
# the same, so slew repair and the slew figures lift the case analysis and set it
# again before any timing. An empty mode stands for a session without modes.
proc held_inputs {modes} {
    set held {}
    foreach mode $modes {
        if {$mode ne ""} {
            set_mode $mode
        }
        foreach port [all_inputs] {
            set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
            if {$value in {0 1}} {
                lappend held $mode [get_full_name $port] $value
            }
        }
    }
    return $held
}

proc without_case_analysis {script} {
    global held_inputs
    foreach {mode name value} $held_inputs {
        if {$mode ne ""} {
            set_mode $mode
        }
        unset_case_analysis [get_ports $name]
    }
    catch {uplevel 1 $script} result options
    foreach {mode name value} $held_inputs {
        if {$mode ne ""} {
            set_mode $mode
        }
        set_case_analysis $value [get_ports $name]
    }
    return -options $options $result
}

# SLEW
# Limits are the SDC's and Liberty's as the timer checks them. Pins over a limit
# are counted as sign-off counts them, held inputs' nets included, and the worst
# slew is over every pin of the scenes loaded.
proc slew_figures {scene} {
    set figures [dict create]
    without_case_analysis {
        with_output_to_variable report { report_check_types -max_slew -violators {*}[scene_args $scene] }
        set pins [dict create]
        foreach line [split $report "\n"] {
            if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin_name]} {
                dict set pins $pin_name 1
            }
        }
        set worst 0.0
        set worst_pin ""
        foreach pin [get_pins -hierarchical *] {
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
    }
    dict set figures slew_worst $worst
    dict set figures slew_pins [dict size $pins]
    dict set figures slew_worst_pin $worst_pin
    return $figures
}

proc write_figures {path figures} {
    set file [open $path w]
    dict for {key value} $figures {
        puts $file [list $key $value]
    }
    close $file
}

proc read_figures {path} {
    set file [open $path]
    set figures [dict create]
    foreach line [split [read $file] "\n"] {
        if {[llength $line] == 2} {
            dict set figures {*}$line
        } elseif {[string trim $line] ne ""} {
            close $file
            error "timing: unreadable line in $path: $line"
        }
    }
    close $file
    return $figures
}
