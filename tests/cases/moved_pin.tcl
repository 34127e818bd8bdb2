read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach macro_lef $::env(MACRO_LEFS) {
    read_lef $macro_lef
}
read_def $::env(CASE_INPUT)
set block [ord::get_db_block]

# Move the east-edge pin lvl_last to the west edge, at the same height and layer.
set die [$block getDieArea]
set bterm [$block findBTerm lvl_last]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set y0 [$box yMin]
set y1 [$box yMax]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer [$die xMin] $y0 [expr {[$die xMin] + $width}] $y1
$pin setPlacementStatus PLACED
puts "case: lvl_last moved to the west edge"
write_def $::env(CASE_OUTPUT)
