set flow_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
flow_hook cts

set db [ord::get_db]
proc um {value} {
    expr {double($value) / $::dbu}
}
proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Midway between the early and late arrival of the rising clock edge at a pin.
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 5 $pin]
    foreach line [split $text "\n"] {
        if {[regexp {^\(\S+ \^\) r ([-\d.]+):([-\d.]+)} [string trim $line] -> early late]} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    return ""
}

# SRAM CLOCK PINS
# The macros' clock pins leave the net before the tree is built, so that the tree
# balances the registers alone. Each macro gets its own branch below.
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    foreach pin $sram_clock_pins {
        set term [$inst findITerm $pin]
        set sram_clock_net [$term getNet]
        $term disconnect
    }
}
puts "cts: clock pins of [llength $macros] macros taken off [$sram_clock_net getName]"

# TREE
# A buffer distance was tried (160 um, the least that the tree builder takes): it
# strung repeaters from the south pin up the die, 36 levels and 2.9 ns of latency
# at slow. Without it the tree has 10 levels.
estimate_parasitics -placement
set tree_options [list -sink_clustering_size $cts_cluster_size]
if {[info exists cts_max_slew]} {
    lappend tree_options -max_slew $cts_max_slew
}
clock_tree_synthesis {*}$tree_options

# Port delays count from the mean register arrival once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 3

# CLOCK ARRIVALS AT THE REGISTERS
set register_clocks [dict create]
foreach pin [get_pins [all_registers -rise_clock core_clk -edge_triggered -clock_pins]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $::env(CLOCK_GATE_CELL)} {
        continue
    }
    dict set register_clocks [get_full_name $pin] $pin
}

# The registers that launch into a macro or capture from it.
proc macro_registers {inst} {
    global register_clocks
    set cell [get_cells [$inst getName]]
    set found {}
    foreach pin [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only] {
        set name [get_full_name $pin]
        if {[dict exists $register_clocks $name]} {
            lappend found $name
        }
    }
    foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only] {
        set name "[file dirname [get_full_name $pin]]/CLK"
        if {[dict exists $register_clocks $name]} {
            lappend found $name
        }
    }
    lsort -unique $found
}

# SRAM CLOCK BRANCHES
# Candidate taps are the clock port's net and the nets of the core clock's tree
# ahead of any clock gate, with the arrival and place of their driver.
set port [$block findBTerm [get_full_name [get_ports -of_objects [get_nets [$sram_clock_net getName]]]]]
set taps [list [list $sram_clock_net [center [[lindex [$port getBPins] 0] getBBox]] 0.0]]
set nets [list $sram_clock_net]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![$term isInputSignal] || ![string match sg13g2_buf* [[$inst getMaster] getName]]} {
            continue
        }
        set out [$inst findITerm X]
        if {[$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
            lappend taps [list [$out getNet] [center [$inst getBBox]] [clock_arrival [get_pins "[$inst getName]/X"] slow]]
        }
    }
}
puts "cts: [llength $taps] tree nets ahead of the clock gates"

# A tap takes one more load, and the kit's fanout limit of 8 holds on clock
# nets too, so a full tree net is passed over.
set max_clock_fanout 8
proc net_loads {net} {
    set loads 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal] || [$term isClocked]} {
            incr loads
        }
    }
    return $loads
}

set buffer_master [$db findMaster $sram_clock_buffer]
proc place_near {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# A branch is a buffer at the tap's driver, a wire to a buffer in front of the
# clock pins, and the clock pins. A tap within 50 um feeds the second buffer alone.
proc branch_point {inst} {
    global sram_clock_pins dbu
    set box [$inst getBBox]
    set pins [lmap pin $sram_clock_pins { $inst findITerm $pin }]
    lassign [center [[lindex $pins 0] getBBox]] x0 pin_y
    lassign [center [[lindex $pins end] getBBox]] x1
    set step [expr {round(4.0 * $dbu)}]
    list [expr {($x0 + $x1) / 2}] [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y ? [$box yMin] - $step : [$box yMax] + $step}]
}
proc build_branch {inst tap} {
    global block buffer_master sram_clock_pins dbu
    lassign $tap net tap_point
    lassign $tap_point tap_x tap_y
    lassign [branch_point $inst] x y
    regexp {^[^./]+} [$inst getName] name
    set cells {}
    set branch_nets {}
    set source $net
    if {abs($tap_x - $x) + abs($tap_y - $y) > round(50.0 * $dbu)} {
        set tap_buffer [odb::dbInst_create $block $buffer_master "${name}_clock_tap_buffer"]
        set tap_net [odb::dbNet_create $block "${name}_clock_tap"]
        [$tap_buffer findITerm A] connect $net
        [$tap_buffer findITerm X] connect $tap_net
        place_near $tap_buffer $tap_x $tap_y
        lappend cells $tap_buffer
        lappend branch_nets $tap_net
        set source $tap_net
    }
    set pin_buffer [odb::dbInst_create $block $buffer_master "${name}_clock_pin_buffer"]
    set pin_net [odb::dbNet_create $block "${name}_clock"]
    [$pin_buffer findITerm A] connect $source
    [$pin_buffer findITerm X] connect $pin_net
    place_near $pin_buffer $x $y
    foreach pin $sram_clock_pins {
        [$inst findITerm $pin] connect $pin_net
    }
    lappend cells $pin_buffer
    lappend branch_nets $pin_net
    list $cells $branch_nets
}
proc remove_branch {inst branch} {
    global sram_clock_pins
    lassign $branch cells nets
    foreach pin $sram_clock_pins {
        [$inst findITerm $pin] disconnect
    }
    foreach cell $cells {
        odb::dbInst_destroy $cell
    }
    foreach net $nets {
        odb::dbNet_destroy $net
    }
}
proc lead_of {inst registers corner} {
    global sram_clock_pins
    set sum 0.0
    foreach name $registers {
        set sum [expr {$sum + [clock_arrival [dict get $::register_clocks $name] $corner]}]
    }
    set sram [clock_arrival [get_pins "[$inst getName]/[lindex $sram_clock_pins 0]"] $corner]
    expr {$sum / [llength $registers] - $sram}
}

# Each macro tries the taps whose arrival, with the branch delay foreseen for
# their distance, comes nearest the aim, and keeps the best. The foresight is a
# fixed part and a part per millimetre of wire, and the fixed part is corrected
# by each try.
set branches {}
foreach inst $macros {
    set name [$inst getName]
    set registers [macro_registers $inst]
    set register_mean 0.0
    foreach pin $registers {
        set register_mean [expr {$register_mean + [clock_arrival [dict get $register_clocks $pin] slow]}]
    }
    set register_mean [expr {$register_mean / [llength $registers]}]
    set aim [expr {$register_mean - $sram_clock_lead_aim}]
    lassign [branch_point $inst] pin_x pin_y
    set fixed_delay 0.15
    set best ""
    set tried {}
    for {set attempt 0} {$attempt < 10} {incr attempt} {
        set ranked {}
        foreach tap $taps {
            if {[lindex $tap 0] in $tried || [net_loads [lindex $tap 0]] >= $max_clock_fanout} {
                continue
            }
            lassign [lindex $tap 1] x y
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu / 1000.0}]
            set foreseen [expr {[lindex $tap 2] + $fixed_delay + $sram_wire_delay * $distance}]
            lappend ranked [list [expr {abs($foreseen - $aim) + 0.02 * $distance}] $distance $tap]
        }
        lassign [lindex [lsort -real -index 0 $ranked] 0] cost distance tap
        lappend tried [lindex $tap 0]
        set branch [build_branch $inst $tap]
        estimate_parasitics -placement
        set lead [lead_of $inst $registers slow]
        set fixed_delay [expr {$register_mean - $lead - [lindex $tap 2] - $sram_wire_delay * $distance}]
        puts [format "cts: %s tap %s at %.3f ns, %.0f um away: lead %.3f ns at slow" \
            $name [[lindex $tap 0] getName] [lindex $tap 2] [expr {$distance * 1000.0}] $lead]
        if {$best eq "" || abs($lead - $sram_clock_lead_aim) < abs([lindex $best 0] - $sram_clock_lead_aim)} {
            set best [list $lead $tap]
        }
        remove_branch $inst $branch
        if {abs($lead - $sram_clock_lead_aim) < 0.02} {
            break
        }
    }
    set branch [build_branch $inst [lindex $best 1]]
    dict set branches $name [list $inst $registers $branch]
}

# The branches are set by hand, so no repair may size or rebuild them.
detailed_placement
dict for {name entry} $branches {
    lassign $entry inst registers branch
    lassign $branch cells nets
    foreach cell $cells {
        set_dont_touch [get_cells [$cell getName]]
    }
    foreach net $nets {
        set_dont_touch [get_nets [$net getName]]
    }
}
estimate_parasitics -placement
proc report_leads {branches label} {
    dict for {name entry} $branches {
        lassign $entry inst registers
        puts [format "cts: %s lead %s: %.3f ns slow, %.3f ns fast, %d registers" $name $label \
            [lead_of $inst $registers slow] [lead_of $inst $registers fast] [llength $registers]]
    }
}
report_leads $branches "after the tree"

# SETUP AND HOLD REPAIR
# Both corners are loaded, so setup is repaired at slow and hold at both.
repair_timing -setup {*}[expr {$setup_margin > 0 ? [list -setup_margin $setup_margin] : {}}]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin
buffer_port_loads cts
detailed_placement
check_placement -verbose

# HOLD BUFFERS
set hold_area 0.0
set hold_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {![dict exists $before [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
puts [format "cts: hold repair added %d cells, %.0f um2, %.2f%% of %.0f um2 of cells (limit %.1f%%)" \
    $hold_count $hold_area $hold_share $cell_area $hold_buffer_limit]
if {$hold_share > $hold_buffer_limit} {
    error "cts: hold cells take [format %.2f $hold_share]% of the cell area"
}

estimate_parasitics -placement
report_leads $branches "after repair"
report_corners cts
report_clock_latency -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect
flow_save cts
