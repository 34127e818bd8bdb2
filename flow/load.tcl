source [file join [file dirname [info script]] settings.tcl]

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
read_liberty $::env(SLOW_LIB)
foreach macro_lib $::env(SLOW_MACRO_LIBS) {
    read_liberty $macro_lib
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
