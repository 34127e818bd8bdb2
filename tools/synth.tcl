# Run as: gatesyn tools/synth.tcl, with the settings in the environment (tools/tools.mk).
set out_dir $::env(SYNTH_OUT_DIR)

# LIBRARIES
# The standard cells come first because the first Liberty sets the units.
read_liberty $::env(SLOW_LIB)
foreach macro_lib $::env(SLOW_MACRO_LIBS) {
    read_liberty $macro_lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)
foreach macro_lef $::env(MACRO_LEFS) {
    read_lef -library $macro_lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# DESIGN RULES
# Keep every register of the RTL under its own name and polarity, so that the
# sign-off RTL check and the equivalence check pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_thread_count $::env(SYNTH_THREADS)

# A trial run may set the top's parameters, and may keep every module apart, with
# logic still optimised over the borders, to count cells by unit.
set parameters {}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach parameter $::env(SYNTH_PARAMETERS) {
        lappend parameters -parameter $parameter
    }
}
if {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)} {
    set_keep_hierarchy -all -across
}
read_rtl -top $::env(DESIGN_TOP) {*}$parameters {*}$::env(RTL_FILES)
link_design

# The clock gates are instantiated in rdo_clock_gate. Keep every one of them, also
# those whose enable synthesis could prove constant.
set clock_gates [get_cells -hierarchical -filter "ref_name == $::env(CLOCK_GATE_CELL)"]
puts "clock gates kept: [llength $clock_gates]"
set_dont_touch $clock_gates

# The reset synchronizers keep their own cells. Merged into the logic that reads
# them, the scan bypass had become a redundant term of the asynchronous reset
# input beside the second stage, which the reset crossing check rightly flags.
set reset_syncs [get_cells {u_core_reset_sync u_axil_reset_sync}]
puts "reset synchronizers kept: [llength $reset_syncs]"
set_dont_touch $reset_syncs

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort high
report_results
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
if {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)} {
    report_cell_usage > $out_dir/synth_units.txt
}
report_design_area > $out_dir/synth_area.txt
report_checks -path_count 20 -format end > $out_dir/synth_endpoints.txt
report_checks -path_count 5 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v

# CELL SUMMARY
# Buffers and ties are counted apart, since layout rebuilds both.
set counts [dict create macros {0 0.0} buffers {0 0.0} ties {0 0.0} logic {0 0.0}]
set report [open $out_dir/synth_cells.txt]
foreach line [split [read $report] "\n"] {
    if {![regexp {^\s+(\d+)\s+([\d.]+)\s+(\S+)$} $line -> count area cell] || $cell eq "cells"} {
        continue
    }
    if {[string match RM_* $cell]} {
        set kind macros
    } elseif {[regexp {_(buf|dlygate)} $cell]} {
        set kind buffers
    } elseif {[regexp {_tie(hi|lo)$} $cell]} {
        set kind ties
    } else {
        set kind logic
    }
    lassign [dict get $counts $kind] total_count total_area
    dict set counts $kind [list [expr {$total_count + $count}] [expr {$total_area + $area}]]
}
close $report
set summary [open $out_dir/synth_summary.txt w]
set all_count 0
set all_area 0.0
dict for {kind figures} $counts {
    lassign $figures count area
    puts $summary [format "%-8s %7d cells %12.1f um2" $kind $count $area]
    if {$kind ne "macros"} {
        incr all_count $count
        set all_area [expr {$all_area + $area}]
    }
}
puts $summary [format "%-8s %7d cells %12.1f um2" "standard" $all_count $all_area]
close $summary
