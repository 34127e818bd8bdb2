read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach macro_lef $::env(MACRO_LEFS) {
    read_lef $macro_lef
}
read_def $::env(CASE_INPUT)
set block [ord::get_db_block]

# Add buffers worth 5% of the core area, which no utilization within 2% of the
# target can absorb.
set core [$block getCoreArea]
set master [[ord::get_db] findMaster sg13g2_buf_8]
set area [expr {[$master getWidth] * [$master getHeight]}]
set count [expr {int(ceil(0.05 * [$core dx] * [$core dy] / $area))}]
for {set i 0} {$i < $count} {incr i} {
    odb::dbInst_create $block $master "case_extra_$i"
}
puts "case: $count sg13g2_buf_8 added"
write_def $::env(CASE_OUTPUT)
