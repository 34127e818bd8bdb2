read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach macro_lef $::env(MACRO_LEFS) {
    read_lef $macro_lef
}
read_def $::env(CASE_INPUT)
set block [ord::get_db_block]

# The source SRAM's clock pins move onto the leaf clock net of one of its own
# capture registers, so the macro is clocked with its registers and not ahead.
set macro [$block findInst u_orig_ram.u_macro]
set leaf NULL
foreach term [[[$macro findITerm {B_DOUT[0]}] getNet] getITerms] {
    set clock [[$term getInst] findITerm CLK]
    if {$clock ne "NULL" && [$term isInputSignal]} {
        set leaf [$clock getNet]
        break
    }
}
foreach pin {A_CLK B_CLK} {
    set term [$macro findITerm $pin]
    $term disconnect
    $term connect $leaf
}
puts "case: u_orig_ram clock pins on [$leaf getName]"
write_def $::env(CASE_OUTPUT)
