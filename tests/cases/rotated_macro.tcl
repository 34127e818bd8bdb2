read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach macro_lef $::env(MACRO_LEFS) {
    read_lef $macro_lef
}
read_def $::env(CASE_INPUT)

# Turn the first SRAM a quarter turn, which no pair of the floorplan allows.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        $inst setPlacementStatus FIRM
        puts "case: [$inst getName] turned to R90"
        break
    }
}
write_def $::env(CASE_OUTPUT)
