source [file join [file dirname [info script]] .. flow settings.tcl]
read_db $::env(VIEW_DB)

# NETLIST
# Fill has no function, so the netlist leaves it out.
write_verilog -remove_cells $fill_cells $::env(VIEW_NETLIST)

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
