# The committed constraints take the port delays from a procedure of the sign-off installation and read the
# commercial file, so the view is written out from a timing session, with the
# port delays resolved against the built clock tree and its extracted wires.
read_liberty $::env(SLOW_LIB)
foreach macro_lib $::env(SLOW_MACRO_LIBS) {
    read_liberty $macro_lib
}
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(VIEW_OUT)
