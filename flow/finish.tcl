set flow_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
flow_hook final

# FILL
# Plain fill cells only, because the kit's decap cells break rule M1.b.
filler_placement $fill_cells
check_placement -verbose

# SUPPLIES
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

flow_save final
