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
set eco_corners {slow typ fast}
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
source [file join [file dirname [info script]] timing.tcl]
set held_inputs [held_inputs $eco_modes]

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
# Setup at the slow corner for each mode, as a whole and by group, and hold and
# transition over every mode and corner. An endpoint or pin counts once, however
# many scenes it misses in.
set setup_groups [setup_groups]

proc eco_figures {} {
    global eco_modes eco_corners setup_groups
    set figures [dict create]
    foreach mode $eco_modes {
        dict for {key value} [scene_figures ${mode}_slow $setup_groups] {
            if {[string match setup_* $key]} {
                dict set figures [regsub {^(setup_[wt]ns)} $key "\\1_$mode"] $value
            }
        }
    }

    set worst ""
    set missed [dict create]
    set near [dict create]
    foreach mode $eco_modes {
        foreach corner $eco_corners {
            dict for {name slack} [ends_under min ${mode}_$corner $::eco_hold_aim] {
                dict set near $name 1
                if {$slack < 0.0} {
                    dict set missed $name 1
                }
            }
            set slack [worst_slack min ${mode}_$corner]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
    }
    dict set figures hold_wns $worst
    dict set figures hold_violations [dict size $missed]
    dict set figures hold_near [dict size $near]

    set slew [slew_figures ""]
    dict set figures slew_worst [dict get $slew slew_worst]
    dict set figures slew_pins [dict get $slew slew_pins]
    return $figures
}

proc print_figures {label figures} {
    puts [format "%s: setup WNS %.3f ns TNS %.3f ns (func), WNS %.3f ns TNS %.3f ns (shift), slow corner" $label \
        [dict get $figures setup_wns_func] [dict get $figures setup_tns_func] \
        [dict get $figures setup_wns_shift] [dict get $figures setup_tns_shift]]
    puts [format "%s: hold WNS %.3f ns, %d endpoints missed, %d under %.0f ps; worst slew %.3f ns, %d pins over a limit" \
        $label [dict get $figures hold_wns] [dict get $figures hold_violations] [dict get $figures hold_near] \
        [expr {$::eco_hold_aim * 1000}] [dict get $figures slew_worst] [dict get $figures slew_pins]]
    dict for {key value} $figures {
        if {[regexp {^setup_wns_(func|shift)_(\w+)$} $key -> mode group]} {
            puts [format "%s: setup WNS %.3f ns on %s (%s), slow corner" $label $value $group $mode]
        }
    }
}
