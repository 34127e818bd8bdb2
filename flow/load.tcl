source [file join [file dirname [info script]] settings.tcl]
# A speed grade's own settings follow the common ones and override them.
if {[info exists ::env(FLOW_GRADE_SETTINGS)]} {
    source $::env(FLOW_GRADE_SETTINGS)
}

proc flow_hook {stage} {
    if {![info exists ::env(FLOW_HOOKS)]} {
        return
    }
    set hook [file join $::env(FLOW_HOOKS) $stage.tcl]
    if {[file exists $hook]} {
        uplevel #0 [list source $hook]
    }
}

proc flow_save {name} {
    set path [file join $::env(STAGE_DIR) $name]
    write_db $path.odb
    write_def $path.def
}

# LIBRARIES
# Stages from the clock tree on set flow_corners and time the slow and the fast
# corner together, so that repair sees setup and hold at both.
if {[info exists flow_corners]} {
    define_corners {*}$flow_corners
    foreach corner $flow_corners {
        set corner_name [string toupper $corner]
        foreach lib [concat $::env(${corner_name}_LIB) $::env(${corner_name}_MACRO_LIBS)] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    read_liberty $::env(SLOW_LIB)
    foreach macro_lib $::env(SLOW_MACRO_LIBS) {
        read_liberty $macro_lib
    }
}

# DESIGN
if {[info exists ::env(STAGE_INPUT)]} {
    read_db $::env(STAGE_INPUT)
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach macro_lef $::env(MACRO_LEFS) {
        read_lef $macro_lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN_TOP)
}
# A constraint whose object is missing only warns, so the messages are kept for the
# flow checks.
set sdc [expr {[info exists ::env(STAGE_SDC)] ? $::env(STAGE_SDC) : $::env(SDC_FUNC)}]
with_output_to_variable sdc_messages { read_sdc $sdc }
puts -nonewline $sdc_messages
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(FLOW_THREADS)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
flow_hook load

# Worst and total negative slack of setup and hold at each corner.
proc report_corners {stage} {
    foreach corner $::flow_corners {
        set figures {}
        foreach delay {max min} {
            set worst ""
            set total 0.0
            foreach end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1000000 -endpoint_count 1] {
                set slack [get_property $end slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
                if {$slack < 0} {
                    set total [expr {$total + $slack}]
                }
            }
            lappend figures $worst $total
        }
        puts [format "%s: %s corner, setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns TNS %.3f ns" $stage $corner {*}$figures]
    }
}

# PORT NETS
# Repair can hang logic beside a port's buffer on the port's own net, as it did
# on s_axil_awaddr[4] in the resize stage and again after the tree (run 035).
# Each stage that repairs gives such logic a buffer of its own before it
# legalizes.
proc buffer_port_loads {stage} {
    set count 0
    foreach port [get_ports -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $port]
        if {$net eq ""} {
            continue
        }
        set buffers {}
        set others {}
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[string match sg13g2_buf* [get_property [get_cells -of_objects $pin] ref_name]]} {
                lappend buffers $pin
            } else {
                lappend others $pin
            }
        }
        if {[llength $buffers] == 1 && [llength $others] > 0} {
            insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $others -buffer_name port_load -net_name port_load
            puts "$stage: [get_full_name $port] drives [llength $others] pins beside its buffer, which get a buffer of their own"
            incr count
        }
    }
    puts "$stage: $count port nets given a second buffer"
}
