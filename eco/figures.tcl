# One mode at one corner a session, read in the order that sign-off reads them:
# libraries, layout, parasitics, then the constraints. The port budgets take the
# register nearest the mean clock arrival as their reference, and with several
# corners loaded that register differs from the one that a single corner gives.
source [file join [file dirname [info script]] timing.tcl]

set mode $::env(FIGURES_MODE)
set corner $::env(FIGURES_CORNER)
set corner_name [string toupper $corner]
foreach lib [concat $::env(${corner_name}_LIB) $::env(${corner_name}_MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(FIGURES_DB)
read_spef [file join $::env(FIGURES_SPEF_DIR) $corner.spef]

set ::clock_tree_built 1
read_sdc $::env(SDC_ECO_[string toupper $mode])
set_propagated_clock [all_clocks]
set_thread_count $::env(FLOW_THREADS)
set held_inputs [held_inputs {""}]

# FIGURES
# Setup by group at the slow corner only, where it binds.
set groups [expr {$corner eq "slow" ? [setup_groups] : {}}]
set figures [scene_figures "" $groups]
set figures [dict merge $figures [slew_figures ""]]
foreach {delay key} {max setup min hold} {
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
    dict set figures ${key}_worst_from [get_full_name [get_property $path startpoint]]
    dict set figures ${key}_worst_to [get_full_name [get_property $path endpoint]]
}

write_figures $::env(FIGURES_OUT) $figures
puts "figures: $mode $corner [dict get $figures setup_wns] setup, [dict get $figures hold_wns] hold,\
    [dict get $figures slew_worst] slew, $::env(FIGURES_OUT)"
