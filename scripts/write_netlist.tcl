read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)

# FUNCTIONAL COPY
# The RTL ties these outputs low and layout drives them from the chains, so the
# copy for the equivalence check leaves them out. Their nets stay as inner wires.
set block [ord::get_db_block]
set removed {}
foreach bterm [$block getBTerms] {
    regsub {\[\d+\]$} [$bterm getName] "" port
    if {$port in $::env(NETLIST_REMOVED_PORTS)} {
        lappend removed $bterm
    }
}
if {[llength $removed] == 0} {
    error "netlist: no port named $::env(NETLIST_REMOVED_PORTS)"
}
foreach bterm $removed {
    odb::dbBTerm_destroy $bterm
}
puts "netlist: [llength $removed] ports left out of the functional copy"
write_verilog $::env(NETLIST_FUNCTIONAL_OUT)
