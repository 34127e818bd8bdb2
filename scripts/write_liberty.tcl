# One corner a session, because with several corners loaded the timing model of
# a faster corner takes the slow corner's clock-to-output.
set corner_name [string toupper $::env(VIEW_CORNER)]
foreach lib [concat $::env(${corner_name}_LIB) $::env(${corner_name}_MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The mode's written constraints without set_driving_cell, because the model
# would count the clock port's driver into every arc.
set file [open $::env(VIEW_SDC)]
set lines [split [string map [list "\\\n" " "] [read $file]] "\n"]
close $file
set model_sdc $::env(VIEW_MODEL_SDC)
set file [open $model_sdc w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $file
read_sdc $model_sdc

source $::env(VIEW_HOOK)
write_timing_model -library_name $::env(VIEW_LIBRARY) $::env(VIEW_OUT)
