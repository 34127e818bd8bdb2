read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach macro_lef $::env(MACRO_LEFS) {
    read_lef $macro_lef
}
read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_OUT)
