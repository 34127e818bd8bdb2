read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach macro_lef $::env(MACRO_LEFS) {
    read_lef $macro_lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# TARGET
set hold_area_limit 8.0                   ;# percent of the standard-cell area
set repair_name {(^|[/.])(eco_)?hold[0-9]+$} ;# cells that hold repair inserts, in the ECO too
set delay_cells {sg13g2_dlygate*}         ;# synthesis never uses these

# Standard cells are every core cell but fill and decap. A cell counts as a hold
# cell when the repair named it, or when it is a delay cell under any name, such
# as those placed by script in front of the SRAM inputs.
set cell_area 0.0
set kinds [dict create repair {0 0.0} delay {0 0.0}]
set masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master isFiller]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp $repair_name [$inst getName]]} {
        set kind repair
    } elseif {[string match $delay_cells [$master getName]]} {
        set kind delay
    } else {
        continue
    }
    lassign [dict get $kinds $kind] count total
    dict set kinds $kind [list [incr count] [expr {$total + $area}]]
    dict incr masters [$master getName]
}

lassign [dict get $kinds repair] repair_count repair_area
lassign [dict get $kinds delay] delay_count delay_area
set hold_area [expr {$repair_area + $delay_area}]
set share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 100.0}]
puts [format "hold cells: %d named by repair (%.0f um2), %d other delay cells (%.0f um2)" \
    $repair_count $repair_area $delay_count $delay_area]
dict for {name count} $masters {
    puts [format "  %-24s %6d" $name $count]
}
set ok [expr {$cell_area > 0 && $share < $hold_area_limit}]
puts [format "%-4s %-12s %.2f%% of %.0f um2 standard-cell area (%.0f um2), under %.0f%% needed" \
    [expr {$ok ? "pass" : "FAIL"}] hold-cells $share $cell_area $hold_area $hold_area_limit]
exit [expr {!$ok}]
