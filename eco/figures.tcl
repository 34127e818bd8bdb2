source [file join [file dirname [info script]] load.tcl]

set figures [eco_figures]
print_figures $::env(FIGURES_LABEL) $figures
write_figures $::env(FIGURES_OUT) $figures
