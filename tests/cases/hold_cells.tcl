read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach macro_lef $::env(MACRO_LEFS) {
    read_lef $macro_lef
}
read_def $::env(CASE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

# Add hold cells worth 12% of the standard-cell area, half as buffers under the
# repair's names and half as delay cells under names of their own.
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![$master isFiller]} {
        incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
    }
}
set buffer [$db findMaster sg13g2_buf_2]
set delay [$db findMaster sg13g2_dlygate4sd3_1]
set added 0
set count 0
while {$added < 0.12 * $cell_area} {
    if {$count % 2} {
        odb::dbInst_create $block $delay "case_sram_delay_$count"
        incr added [expr {[$delay getWidth] * [$delay getHeight]}]
    } else {
        odb::dbInst_create $block $buffer "hold[expr {900000 + $count}]"
        incr added [expr {[$buffer getWidth] * [$buffer getHeight]}]
    }
    incr count
}
puts "case: $count hold cells added"
write_def $::env(CASE_OUTPUT)
