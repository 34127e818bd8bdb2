proc fail {message} {
    puts "power: FAIL $message"
    exit 1
}

proc milliwatts {watts} {
    return [format %.3f [expr {$watts * 1e3}]]
}

proc share {part whole} {
    if {$whole == 0} {
        return "-"
    }
    return [format %.1f%% [expr {100.0 * $part / $whole}]]
}

# Rows of one table: a header list, then one list a row. Columns are as wide
# as their longest entry, the first one left aligned.
proc table {header rows} {
    set all [linsert $rows 0 $header]
    set widths {}
    foreach row $all {
        for {set k 0} {$k < [llength $row]} {incr k} {
            set width [string length [lindex $row $k]]
            if {$k >= [llength $widths]} {
                lappend widths $width
            } elseif {$width > [lindex $widths $k]} {
                lset widths $k $width
            }
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set text "$rule\n"
    foreach row $all {
        set cells {}
        for {set k 0} {$k < [llength $row]} {incr k} {
            set format [expr {$k == 0 ? "%-[lindex $widths $k]s" : "%[lindex $widths $k]s"}]
            lappend cells [format $format [lindex $row $k]]
        }
        append text "[string trimright [join $cells "  "]]\n"
        if {$row eq $header} {
            append text "$rule\n"
        }
    }
    append text "$rule\n"
    return $text
}

# DESIGN
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach macro_lef $::env(MACRO_LEFS) {
    read_lef $macro_lef
}
read_liberty $::env(POWER_LIB)
foreach macro_lib $::env(POWER_MACRO_LIBS) {
    read_liberty $macro_lib
}
read_def $::env(POWER_DEF)
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]
set scene [sta::cmd_scene]

# PARASITICS
# Without SPEF the wires of a placed layout are estimated from the kit's layer
# RC, as the flow's stages do.
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set parasitics "extracted, $::env(POWER_SPEF)"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ACTIVITY
if {[catch {read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)} message]} {
    fail "read_saif: $message"
}

# CELL CLASSES
# The clock tree is every buffer and inverter that a clock port reaches through
# buffers, inverters and clock gates.
proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    return $nets
}

set clock_tree {}
set gates {}
set clock_nets {}
set clock_periods {}
set frontier {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            fail "clock [get_name $clock] has no port net"
        }
        lappend frontier [$bterm getNet]
        dict set clock_periods [[$bterm getNet] getName] [get_property $clock period]
    }
}
set seen {}
while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        lappend clock_nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                dict set clock_tree [$inst getName] $inst
            } elseif {$master eq $::env(CLOCK_GATE_CELL) && [[$iterm getMTerm] getName] eq "CLK"} {
                dict set gates [$inst getName] $inst
            } else {
                continue
            }
            lappend next {*}[output_nets $inst]
        }
    }
    set frontier $next
}

set registers {}
set macros {}
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master getType] eq "CORE_SPACER" || [dict exists $clock_tree $name] || [dict exists $gates $name]} {
        continue
    }
    if {[$master getType] eq "BLOCK"} {
        dict set macros $name $inst
    } elseif {[regexp {^sg13g2_s?df} [$master getName]]} {
        dict set registers $name $inst
    } else {
        dict set logic $name $inst
    }
}
puts "power: [dict size $registers] registers, [dict size $macros] macros, [dict size $gates] clock gates,\
    [dict size $clock_tree] clock tree cells, [dict size $logic] other cells"
if {[dict size $registers] == 0 || [dict size $clock_tree] + [dict size $gates] == 0} {
    fail "no register or no clock network in $::env(POWER_DEF)"
}

# A layout without a clock tree (placed only) keeps ideal clocks, since its
# clock nets are not yet buffered. Its register clock pins are not split off.
set tree_built [expr {[dict size $clock_tree] > 0}]
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# ANNOTATION
# OpenSTA counts every pin that the SAIF names as annotated, but it uses the
# SDC clock on the ungated clock tree and knows no activity at the macros'
# read data outputs and the pins that they drive. The pins are counted by the
# activity in use, and the SDC clock counts as annotated once the SAIF's clock
# agrees with it (below).
set origins {}
foreach pin [get_pins -hierarchical *] {
    dict incr origins [lindex [get_property $pin activity] 2]
}
set pins [tcl::mathop::+ {*}[dict values $origins]]
set annotated 0
foreach origin {saif clock} {
    if {[dict exists $origins $origin]} {
        incr annotated [dict get $origins $origin]
    }
}
set unannotated [expr {$pins - $annotated}]
set annotated_share [expr {$pins == 0 ? 0.0 : 100.0 * $annotated / $pins}]
puts [format "power: %d of %d pins annotated (%.2f%%), %d not annotated, by origin: %s" $annotated $pins \
    $annotated_share $unannotated $origins]
if {$annotated_share < 99.0} {
    fail "the SAIF annotates [format %.2f $annotated_share]% of the pins, under 99%"
}

# CLOCK ACTIVITY
# OpenSTA gives the ungated part of a clock tree the activity of its SDC
# clock, whatever the SAIF says, so the SAIF itself is read here. The first
# pins of each clock tree must toggle there twice a period of the SDC, or the
# activity is not the workload's at this clock.
proc pin_density {pin} {
    return [lindex [get_property $pin activity] 0]
}

set file [open $::env(POWER_SAIF)]
set saif [read $file]
close $file
if {![regexp {\(DURATION (\d+)\)} $saif -> duration] || ![regexp {\(TIMESCALE (\d+)(ps|ns)\)} $saif -> step unit]} {
    fail "no duration or time scale in $::env(POWER_SAIF)"
}
set duration_ns [expr {$duration * $step * ($unit eq "ps" ? 1e-3 : 1.0)}]
set core_period [tcl::mathfunc::min {*}[dict values $clock_periods]]

dict for {net_name period} $clock_periods {
    set loads 0
    foreach iterm [[$block findNet $net_name] getITerms] {
        set inst [[$iterm getInst] getName]
        set pin [[$iterm getMTerm] getName]
        set scope [string first "(INSTANCE [string map {\\[ [ \\] ]} $inst]\n" $saif]
        set next [string first "(INSTANCE " $saif [expr {$scope + 1}]]
        if {$next < 0} {
            set next [string length $saif]
        }
        set pattern "\\($pin \\(T0 \\d+\\) \\(T1 \\d+\\) \\(TZ 0\\) \\(TX 0\\) \\(TB 0\\) \\(TC (\\d+)\\)\\)"
        if {$scope < 0 || ![regexp -indices -start $scope $pattern $saif where count] || [lindex $where 0] > $next} {
            fail "clock $net_name: no pin $inst/$pin in $::env(POWER_SAIF)"
        }
        set toggles [string range $saif {*}$count]
        set per_period [expr {$toggles * $period / $duration_ns}]
        if {abs($per_period - 2.0) > 0.02} {
            fail "clock $net_name toggles [format %.3f $per_period] times a period at $inst/$pin in the SAIF, expected 2"
        }
        incr loads
    }
    if {$loads == 0} {
        fail "clock $net_name drives no cell"
    }
    puts "power: clock $net_name toggles twice every [format %.3f $period] ns at its $loads tree inputs in the SAIF"
}
unset saif

# POWER AS ANNOTATED
proc instance_figures {name} {
    return [sta::instance_power [sta::find_instance $name] $::scene]
}

set power {}
foreach class {clock_tree gates registers macros logic} {
    foreach name [dict keys [set $class]] {
        dict set power $name [instance_figures $name]
    }
}
set design [sta::design_power $scene]
set design_total [lindex $design 3]
if {![string is double -strict $design_total] || $design_total <= 0.0} {
    fail "no total power"
}

# REGISTER CLOCK PINS
# OpenSTA keeps the activity of its SDC clock on the ungated part of each
# tree, and no activity set on those pins changes it. The clocks are therefore
# deleted for two more computations, and the tree then takes the SAIF's
# activity, which toggles as the clock does (checked above). The first must
# give the annotated total again. The second sets every register clock pin to
# no toggles. Only the pins' own internal power depends on that, so what each
# register loses is the power at its clock pin. The macros keep their clock
# pins, because the kit's model puts each access's array energy on them.
set register_clock_pin {}
set clock_pin_total 0.0
set macro_clock_total ""
foreach name [dict keys $registers] {
    dict set register_clock_pin $name 0.0
}
if {$tree_built} {
    delete_clock [all_clocks]
    set unclocked_total [lindex [sta::design_power $scene] 3]
    if {abs($unclocked_total - $design_total) > 2e-3 * $design_total} {
        fail "the SAIF's clock gives [milliwatts $unclocked_total] mW against [milliwatts $design_total] mW for the SDC's"
    }
    set unclocked {}
    foreach name [dict keys $registers] {
        dict set unclocked $name [lindex [instance_figures $name] 0]
    }

    set clock_pins {}
    foreach name [dict keys $registers] {
        lappend clock_pins [sta::find_pin "$name/CLK"]
    }
    set_power_activity -pins $clock_pins -density 0.0 -duty 0.5
    foreach name [dict keys $registers] {
        set pin_watts [expr {[dict get $unclocked $name] - [lindex [instance_figures $name] 0]}]
        dict set register_clock_pin $name $pin_watts
        set clock_pin_total [expr {$clock_pin_total + $pin_watts}]
    }
    set stopped_total [lindex [sta::design_power $scene] 3]
    if {abs(($unclocked_total - $stopped_total) - $clock_pin_total) > 1e-3 * $design_total} {
        fail "stopping the register clock pins changed more than the registers' own power"
    }
    puts [format "power: %s mW with the SDC's clocks, %s mW with the SAIF's, %s mW at the register clock pins" \
        [milliwatts $design_total] [milliwatts $unclocked_total] [milliwatts $clock_pin_total]]

    # The same for the macros' clock pins, only to set OpenSTA's access energy
    # against the accesses that the simulation counted.
    set macro_clock_pins {}
    set macro_before 0.0
    foreach {name inst} $macros {
        foreach iterm [$inst getITerms] {
            if {[regexp {CLK$} [[$iterm getMTerm] getName]]} {
                lappend macro_clock_pins [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
            }
        }
        set macro_before [expr {$macro_before + [lindex [instance_figures $name] 0]}]
    }
    set_power_activity -pins $macro_clock_pins -density 0.0 -duty 0.5
    set macro_clock_total $macro_before
    foreach name [dict keys $macros] {
        set macro_clock_total [expr {$macro_clock_total - [lindex [instance_figures $name] 0]}]
    }
}

# GROUPS
proc sum {names column} {
    set total 0.0
    foreach name $names {
        set total [expr {$total + [lindex [dict get $::power $name] $column]}]
    }
    return $total
}

set tree_internal [sum [dict keys $clock_tree] 0]
set tree_switching [sum [dict keys $clock_tree] 1]
set gate_internal [sum [dict keys $gates] 0]
set gate_switching [sum [dict keys $gates] 1]
set register_internal [expr {[sum [dict keys $registers] 0] - $clock_pin_total}]
set register_switching [sum [dict keys $registers] 1]
set logic_power [expr {[sum [dict keys $logic] 0] + [sum [dict keys $logic] 1]}]
set macro_power [expr {[sum [dict keys $macros] 0] + [sum [dict keys $macros] 1]}]
set leakage 0.0
foreach class {clock_tree gates registers macros logic} {
    set leakage [expr {$leakage + [sum [dict keys [set $class]] 2]}]
}
set clock_network [expr {$tree_internal + $tree_switching + $gate_internal + $gate_switching + $clock_pin_total}]
set total [expr {$clock_network + $register_internal + $register_switching + $logic_power + $macro_power + $leakage}]
if {abs($total - $design_total) > 1e-3 * $design_total} {
    fail "the groups add up to [milliwatts $total] mW against [milliwatts $design_total] mW for the design"
}

set rows {}
lappend rows [list "clock tree buffers and inverters" [milliwatts [expr {$tree_internal + $tree_switching}]] \
    [share [expr {$tree_internal + $tree_switching}] $total]]
lappend rows [list "clock gates" [milliwatts [expr {$gate_internal + $gate_switching}]] \
    [share [expr {$gate_internal + $gate_switching}] $total]]
if {$tree_built} {
    lappend rows [list "register clock pins (internal)" [milliwatts $clock_pin_total] [share $clock_pin_total $total]]
} else {
    lappend rows [list "register clock pins (internal)" "not split" ""]
}
lappend rows [list "clock network" [milliwatts $clock_network] [share $clock_network $total]]
lappend rows [list "registers, rest of internal" [milliwatts $register_internal] [share $register_internal $total]]
lappend rows [list "register outputs (switching)" [milliwatts $register_switching] [share $register_switching $total]]
lappend rows [list "combinational logic" [milliwatts $logic_power] [share $logic_power $total]]
lappend rows [list "SRAM macros" [milliwatts $macro_power] [share $macro_power $total]]
lappend rows [list "leakage, all cells" [milliwatts $leakage] [share $leakage $total]]
lappend rows [list "total" [milliwatts $total] 100.0%]
set group_table [table {group mW share} $rows]

set rows {}
foreach {label offset} {total 0 sequential 4 combinational 8 clock 12 macro 16} {
    lappend rows [list $label [milliwatts [lindex $design [expr {$offset + 0}]]] \
        [milliwatts [lindex $design [expr {$offset + 1}]]] [milliwatts [lindex $design [expr {$offset + 2}]]] \
        [milliwatts [lindex $design [expr {$offset + 3}]]]]
}
set tool_table [table {"group (OpenSTA)" internal switching leakage total} $rows]

# UNITS
# Registers, macros, clock gates and tie cells carry their unit in their name.
# Any other cell takes the unit of the named cell that its output reaches
# through the fewest cells. Cells that reach none (port buffers) take the unit
# of the named cell that drives them through the fewest cells.
proc unit_of_name {name} {
    if {[regexp {^([^.]+)\.} $name -> unit]} {
        return $unit
    }
    return ""
}

set unit {}
foreach class {registers macros gates} {
    foreach name [dict keys [set $class]] {
        set prefix [unit_of_name $name]
        dict set unit $name [expr {$prefix eq "" ? "top" : $prefix}]
    }
}
set units [lsort -unique [dict values $unit]]
foreach name [dict keys $logic] {
    set prefix [unit_of_name $name]
    if {$prefix in $units} {
        dict set unit $name $prefix
    }
}

set driver {}
set readers {}
set inputs {}
foreach class {registers macros gates logic} {
    foreach {name inst} [set $class] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                dict set driver [$net getName] $name
            } elseif {[$iterm isInputSignal]} {
                dict lappend readers [$net getName] $name
                dict lappend inputs $name [$net getName]
            }
        }
    }
}

set frontier [dict keys $unit]
while {[llength $frontier] > 0} {
    set next {}
    foreach name $frontier {
        if {![dict exists $inputs $name]} {
            continue
        }
        foreach net [dict get $inputs $name] {
            if {![dict exists $driver $net]} {
                continue
            }
            set source [dict get $driver $net]
            if {![dict exists $unit $source]} {
                dict set unit $source [dict get $unit $name]
                lappend next $source
            }
        }
    }
    set frontier $next
}
set outputs {}
dict for {net name} $driver {
    dict lappend outputs $name $net
}
set frontier [dict keys $unit]
while {[llength $frontier] > 0} {
    set next {}
    foreach name $frontier {
        if {![dict exists $outputs $name]} {
            continue
        }
        foreach net [dict get $outputs $name] {
            if {![dict exists $readers $net]} {
                continue
            }
            foreach reader [dict get $readers $net] {
                if {![dict exists $unit $reader]} {
                    dict set unit $reader [dict get $unit $name]
                    lappend next $reader
                }
            }
        }
    }
    set frontier $next
}

set by_unit {}
proc add_to_unit {unit column watts} {
    set key "$unit,$column"
    dict incr ::by_unit_count $unit 0
    if {![dict exists $::by_unit $key]} {
        dict set ::by_unit $key 0.0
    }
    dict set ::by_unit $key [expr {[dict get $::by_unit $key] + $watts}]
}
set by_unit_count {}
foreach {class column} {registers registers macros sram gates gates logic logic} {
    foreach name [dict keys [set $class]] {
        set owner [expr {[dict exists $unit $name] ? [dict get $unit $name] : "unassigned"}]
        set figures [dict get $power $name]
        add_to_unit $owner $column [expr {[lindex $figures 0] + [lindex $figures 1]}]
        add_to_unit $owner leakage [lindex $figures 2]
        dict incr by_unit_count $owner
    }
}
foreach name [dict keys $clock_tree] {
    set figures [dict get $power $name]
    add_to_unit "clock tree" logic [expr {[lindex $figures 0] + [lindex $figures 1]}]
    add_to_unit "clock tree" leakage [lindex $figures 2]
    dict incr by_unit_count "clock tree"
}

set rows {}
set order {}
foreach owner [dict keys $by_unit_count] {
    set owner_total 0.0
    foreach column {registers logic gates sram leakage} {
        if {[dict exists $by_unit "$owner,$column"]} {
            set owner_total [expr {$owner_total + [dict get $by_unit "$owner,$column"]}]
        }
    }
    lappend order [list $owner $owner_total]
}
foreach entry [lsort -real -decreasing -index 1 $order] {
    lassign $entry owner owner_total
    set row [list $owner [dict get $by_unit_count $owner]]
    foreach column {registers logic gates sram leakage} {
        set watts [expr {[dict exists $by_unit "$owner,$column"] ? [dict get $by_unit "$owner,$column"] : 0.0}]
        lappend row [milliwatts $watts]
    }
    lappend row [milliwatts $owner_total] [share $owner_total $total]
    lappend rows $row
}
set unit_table [table {unit cells registers logic "clock gates" SRAM leakage total share} $rows]
set unassigned [expr {[dict exists $by_unit_count unassigned] ? [dict get $by_unit_count unassigned] : 0}]

# GATED GROUPS
# Each gate's registers are the clock pins that its output reaches through tree
# buffers. The share is the gated clock's toggles against the gate's clock.
proc tree_registers {net} {
    set found {}
    set frontier [list $net]
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set name [[$iterm getInst] getName]
                if {[dict exists $::registers $name]} {
                    lappend found $name
                } elseif {[dict exists $::clock_tree $name]} {
                    lappend next {*}[output_nets [$iterm getInst]]
                }
            }
        }
        set frontier $next
    }
    return $found
}

set gated_registers {}
set rows {}
set gate_order {}
dict for {name inst} $gates {
    set clock_density [pin_density [sta::find_pin "$name/CLK"]]
    set gated_density [pin_density [sta::find_pin "$name/GCLK"]]
    set open [expr {$clock_density == 0 ? 0.0 : $gated_density / $clock_density}]
    set gated [tree_registers [lindex [output_nets $inst] 0]]
    set pin_watts 0.0
    set register_watts 0.0
    foreach register $gated {
        dict set gated_registers $register 1
        set pin_watts [expr {$pin_watts + [dict get $register_clock_pin $register]}]
        set figures [dict get $power $register]
        set register_watts [expr {$register_watts + [lindex $figures 0] + [lindex $figures 1]}]
    }
    lappend gate_order [list $name $open [llength $gated] $pin_watts $register_watts]
}
foreach entry [lsort -real -decreasing -index 4 $gate_order] {
    lassign $entry name open count pin_watts register_watts
    set pin_text [if {$tree_built} {milliwatts $pin_watts} else {string cat -}]
    lappend rows [list $name [format %.1f%% [expr {100.0 * $open}]] $count $pin_text [milliwatts $register_watts]]
}
set ungated_pins 0.0
set ungated_watts 0.0
set ungated_count 0
foreach name [dict keys $registers] {
    if {![dict exists $gated_registers $name]} {
        incr ungated_count
        set ungated_pins [expr {$ungated_pins + [dict get $register_clock_pin $name]}]
        set figures [dict get $power $name]
        set ungated_watts [expr {$ungated_watts + [lindex $figures 0] + [lindex $figures 1]}]
    }
}
set pin_text [if {$tree_built} {milliwatts $ungated_pins} else {string cat -}]
lappend rows [list "(no gate)" 100.0% $ungated_count $pin_text [milliwatts $ungated_watts]]
set gate_table [table {"clock gate" "clock open" registers "clock pins mW" "registers mW"} $rows]

# NETS
# Toggles a cycle at the driver against the net's capacitance, pins and wire,
# outside the clock network, which has its own table.
set voltage 1.2
set file [open $::env(POWER_LIB)]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*nom_voltage\s*:\s*([0-9.]+)} $line -> voltage]} {
        break
    }
}
close $file

set clock_net_names {}
foreach net $clock_nets {
    dict set clock_net_names [$net getName] 1
}
set net_order {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $clock_net_names [$net getName]]} {
        continue
    }
    set source ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver_name [[$iterm getInst] getName]
            set source "$driver_name/[[$iterm getMTerm] getName]"
            break
        }
    }
    if {$source eq ""} {
        continue
    }
    set density [pin_density [sta::find_pin $source]]
    set sta_net [sta::find_net [$net getName]]
    set pin_cap [$sta_net pin_capacitance $scene max]
    set wire_cap [$sta_net wire_capacitance $scene max]
    set owner [expr {[dict exists $unit $driver_name] ? [dict get $unit $driver_name] : "unassigned"}]
    lappend net_order [list [$net getName] $density $pin_cap $wire_cap \
        [expr {0.5 * ($pin_cap + $wire_cap) * $voltage * $voltage * $density}] $owner [llength [$net getITerms]]]
}
set net_order [lsort -real -decreasing -index 4 $net_order]
set rows {}
foreach entry [lrange $net_order 0 19] {
    lassign $entry name density pin_cap wire_cap watts owner terms
    lappend rows [list $name $owner [expr {$terms - 1}] [format %.3f [expr {$density * $core_period * 1e-9}]] \
        [format %.1f [expr {($pin_cap + $wire_cap) * 1e15}]] [format %.1f [expr {$wire_cap * 1e15}]] [milliwatts $watts]]
}
set net_table [table {net "driver's unit" loads "toggles a cycle" "cap fF" "wire fF" mW} $rows]

# CLOCK TREE
set sizes {}
dict for {name inst} $clock_tree {
    dict incr sizes [[$inst getMaster] getName]
}
set rows {}
foreach size [lsort -dictionary [dict keys $sizes]] {
    lappend rows [list $size [dict get $sizes $size]]
}
set size_table [table {cell count} $rows]

set tree_wire 0.0
set tree_pins 0.0
foreach class {clock_tree gates} {
    dict for {name inst} [set $class] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set density [pin_density [sta::find_pin "$name/[[$iterm getMTerm] getName]"]]
            set sta_net [sta::find_net [[$iterm getNet] getName]]
            set factor [expr {0.5 * $voltage * $voltage * $density}]
            set tree_wire [expr {$tree_wire + $factor * [$sta_net wire_capacitance $scene max]}]
            set tree_pins [expr {$tree_pins + $factor * [$sta_net pin_capacitance $scene max]}]
        }
    }
}
set rows {}
lappend rows [list "tree cells, internal" [milliwatts $tree_internal]]
lappend rows [list "clock gates, internal" [milliwatts $gate_internal]]
lappend rows [list "tree and gate outputs, wire" [milliwatts $tree_wire]]
lappend rows [list "tree and gate outputs, pins" [milliwatts $tree_pins]]
if {$tree_built} {
    lappend rows [list "register clock pins, internal" [milliwatts $clock_pin_total]]
}
set tree_table [table {"clock network part" mW} $rows]

# SRAM PORTS
# Accesses come from the simulation, which counts them at each port's clock
# edge in the window. The energy of an access is the kit's at the clock pin.
set energies {}
set file [open [lindex $::env(POWER_MACRO_LIBS) 0]]
set text [read $file]
close $file
foreach port {A B} {
    set start [string first "pin(${port}_CLK)" $text]
    set end [string first "bus(${port}_DIN)" $text $start]
    if {$start < 0 || $end < 0} {
        fail "no pin ${port}_CLK in the macro Liberty"
    }
    foreach {-> condition value} [regexp -all -inline \
            {when\s*:\s*"([^"]+)";\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([0-9.]+)\)} \
            [string range $text $start $end]] {
        dict set energies $port [string map {" " ""} $condition] $value
    }
}

set cycles ""
set accesses {}
set file [open $::env(POWER_SIMULATION_LOG)]
while {[gets $file line] >= 0} {
    if {[regexp {^power: window of (\d+) core cycles} $line -> cycles]} {
        continue
    }
    if {[regexp {^power: sram (\S+) port ([AB]) reads (\d+) writes (\d+) both (\d+)} $line -> path port reads writes both]} {
        regexp {dut\.(.*)\.sram_count$} $path -> path
        dict set accesses "$path $port" [list $reads $writes $both]
    }
}
close $file
if {$cycles eq "" || $cycles == 0 || [dict size $accesses] != 2 * [dict size $macros]} {
    fail "no window or no access counts of every macro port in $::env(POWER_SIMULATION_LOG)"
}
set window_ns [expr {$cycles * $core_period}]
set rows {}
set access_total 0.0
foreach key [lsort [dict keys $accesses]] {
    lassign $key path port
    lassign [dict get $accesses $key] reads writes both
    set read_energy [dict get $energies $port "${port}_MEN&!${port}_WEN&${port}_REN"]
    set write_energy [dict get $energies $port "${port}_MEN&${port}_WEN&!${port}_REN"]
    set both_energy [dict get $energies $port "${port}_MEN&${port}_WEN&${port}_REN"]
    set picojoules [expr {$reads * $read_energy + $writes * $write_energy + $both * $both_energy}]
    set watts [expr {$picojoules / $window_ns * 1e-3}]
    set access_total [expr {$access_total + $watts}]
    lappend rows [list "$path $port" [format %.3f [expr {double($reads) / $cycles}]] \
        [format %.3f [expr {double($writes + $both) / $cycles}]] $read_energy $write_energy [milliwatts $watts]]
}
lappend rows [list "all ports" "" "" "" "" [milliwatts $access_total]]
set sram_table [table {"macro port" "reads a cycle" "writes a cycle" "read pJ" "write pJ" mW} $rows]

# REPORT
set report [open $::env(POWER_REPORT) w]
puts $report "Workload power by group and by unit, typical corner"
puts $report ""
puts $report "layout      $::env(POWER_DEF)"
puts $report "parasitics  $parasitics"
puts $report "activity    $::env(POWER_SAIF), [format %.1f $duration_ns] ns ($cycles core cycles)"
puts $report "annotated   $annotated of $pins pins, $unannotated not annotated (by origin: $origins)"
if {!$tree_built} {
    puts $report "clocks      ideal, since the layout has no clock tree, and the register clock pins are not split"
}
puts $report "unassigned  $unassigned cells"
puts $report ""
puts $report "By group"
puts $report $group_table
puts $report "OpenSTA's own groups"
puts $report $tool_table
puts $report "By unit (cells other than registers, macros and gates take a unit by their output)"
puts $report $unit_table
puts $report "Gated groups, by the power of their registers"
puts $report $gate_table
puts $report "Signal nets by switching power (the 20 largest, clock network left out)"
puts $report $net_table
puts $report "Clock tree cells"
puts $report $size_table
puts $report "Clock network, internal against wire"
puts $report $tree_table
puts $report "SRAM ports (accesses counted in the simulation, energy from the macro Liberty)"
puts $report $sram_table
if {$macro_clock_total ne ""} {
    puts $report "OpenSTA puts [milliwatts $macro_clock_total] mW of the SRAM group on the macro clock pins, where"
    puts $report "it weighs each access energy by the product of the enable duties, and the rest on the other"
    puts $report "macro pins."
}
close $report

puts -nonewline $group_table
puts [format "power: total %s mW (%s), SRAM accesses %s mW by count against %s mW in the total" \
    [milliwatts $total] $parasitics [milliwatts $access_total] [milliwatts $macro_power]]
