source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach macro_lef $::env(MACRO_LEFS) {
    read_lef $macro_lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# TARGETS
set target_utilization 52.0
set utilization_tolerance 2.0
set target_aspect 1.3
set target_keepout 260.0
set target_channel 80.0
set channel_tolerance 10.0
set target_openings 270.0
set edge_tolerance 10.0
set top_signal_layer Metal5
set top_supply_layer TopMetal1
set target_chains 8
set north_row {{u_pred_ord_ram u_pred_bd_ram} {u_coef_ord_ram0 u_coef_ord_ram1}}
set south_row {{u_orig_ram u_bg_ram} {u_coef_bd_ram0 u_coef_bd_ram1}}
set synchronizers {u_core_reset_sync u_axil_reset_sync}

set failed 0
proc verdict {name ok detail} {
    puts [format "%-4s %-12s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
    if {!$ok} {
        set ::failed 1
    }
}
proc um {value} {
    expr {double($value) / $::dbu}
}
proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set keepout [list [expr {[$die xMax] - round($target_keepout * $dbu)}] [$die yMin] [$die xMax] [expr {[$die yMin] + round($target_keepout * $dbu)}]]
lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1

# SETTINGS
verdict settings [expr {abs($floorplan_utilization * 100 - $target_utilization) < 0.01 && abs($floorplan_aspect - $target_aspect) < 0.001 && abs($keepout_size - $target_keepout) < 0.01 && $scan_chain_count == $target_chains}] \
    "utilization $floorplan_utilization, aspect $floorplan_aspect, keep-out $keepout_size um, $scan_chain_count chains"

# OUTLINE AND UTILIZATION
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict aspect [expr {abs($aspect - $target_aspect) < 0.01}] [format "die %.2f x %.2f um, %.3f:1" [um [$die dx]] [um [$die dy]] $aspect]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && ![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set keepout_in_core [expr {max(0, min($keep_x1, [$core xMax]) - max($keep_x0, [$core xMin])) * max(0, min($keep_y1, [$core yMax]) - max($keep_y0, [$core yMin]))}]
set free [expr {[um [$core dx]] * [um [$core dy]] - [um [um $keepout_in_core]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $free}]
verdict utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.2f%% (cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2)" $utilization $cell_area $macro_area $free]

# KEEP-OUT
set found {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] {*}$keepout]} {
        lappend found "instance [$inst getName]"
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[overlaps $box {*}$keepout]} {
                lappend found "pin [$bterm getName]"
            }
        }
    }
}
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$keepout]} {
        lappend found "row [$row getName]"
    }
}
# Signal wires are kept out by the routing obstructions checked below, and the
# final GDS is searched shape by shape in its own check.
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps $box {*}$keepout]} {
                lappend found "strap of [$net getName]"
            }
        }
    }
}
set blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= max($keep_x0, [$core xMin]) && [$box yMin] <= max($keep_y0, [$core yMin])
        && [$box xMax] >= min($keep_x1, [$core xMax]) && [$box yMax] >= min($keep_y1, [$core yMax])} {
        set blocked 1
    }
}
set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $keep_x0 && [$box yMin] <= $keep_y0 && [$box xMax] >= $keep_x1 && [$box yMax] >= $keep_y1} {
        lappend obstructed [[$box getTechLayer] getName]
    }
}
set routing_layers [lmap layer [[ord::get_db_tech] getLayers] {
    expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}
}]
set unobstructed [lmap layer $routing_layers { expr {$layer in $obstructed ? [continue] : $layer} }]
verdict keep-out [expr {[llength $found] == 0 && $blocked && [llength $unobstructed] == 0}] \
    [format "%.0f um square at the south-east corner: %d objects inside%s, placement blockage %s, %s" \
        $target_keepout [llength $found] [expr {[llength $found] ? " ([lindex $found 0])" : ""}] \
        [expr {$blocked ? "present" : "missing"}] \
        [expr {[llength $unobstructed] ? "no obstruction on [join $unobstructed { }]" : "obstructions on all [llength $routing_layers] routing layers"}]]

# MACROS
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^([^./]+)[./]} [$inst getName] -> wrapper]} {
        dict set macros $wrapper $inst
    }
}
set bad {}
dict for {name inst} $macros {
    if {[$inst getOrient] ni {R0 MX}} {
        lappend bad "$name [$inst getOrient]"
    }
}
verdict orientation [expr {[llength $bad] == 0}] "[dict size $macros] macros, R0 or MX only[expr {[llength $bad] ? ": [join $bad {, }]" : ""}]"

# The macro pins lie on the bottom edge in R0 and on the top edge in MX.
proc faces_up {inst} {
    expr {[$inst getOrient] eq "MX"}
}
proc check_pair {macros pair row} {
    global die dbu target_channel channel_tolerance edge_tolerance
    lassign $pair outer_name inner_name
    if {![dict exists $macros $outer_name] || ![dict exists $macros $inner_name]} {
        verdict pair 0 "$outer_name and $inner_name: missing"
        return
    }
    set outer [dict get $macros $outer_name]
    set inner [dict get $macros $inner_name]
    set a [$outer getBBox]
    set b [$inner getBBox]
    if {$row eq "north"} {
        set edge_gap [um [expr {[$die yMax] - [$a yMax]}]]
        set channel [um [expr {[$a yMin] - [$b yMax]}]]
        set facing [expr {![faces_up $outer] && [faces_up $inner]}]
    } else {
        set edge_gap [um [expr {[$a yMin] - [$die yMin]}]]
        set channel [um [expr {[$b yMin] - [$a yMax]}]]
        set facing [expr {[faces_up $outer] && ![faces_up $inner]}]
    }
    set aligned [expr {[$a xMin] == [$b xMin] && [$a xMax] == [$b xMax]}]
    set ok [expr {$edge_gap <= $edge_tolerance && abs($channel - $target_channel) <= $channel_tolerance && $facing && $aligned}]
    verdict pair $ok [format "%s/%s on the %s edge: %.2f um from the die edge, channel %.2f um, %s, %s" \
        $outer_name $inner_name $row $edge_gap $channel [expr {$facing ? "pins facing" : "pins not facing"}] \
        [expr {$aligned ? "aligned" : "not aligned"}]]
}
foreach pair $north_row {
    check_pair $macros $pair north
}
set island [expr {[[[dict get $macros [lindex $south_row 1 0]] getBBox] yMin] >= $keep_y1}]
if {$island} {
    check_pair $macros [lindex $south_row 0] south
    puts "note background-difference coefficient pair stands as an island above the keep-out"
} else {
    foreach pair $south_row {
        check_pair $macros $pair south
    }
}

# Rows run west to east in the listed order.
proc pair_span {macros pair} {
    set boxes [lmap name $pair { dict get $macros $name }]
    list [tcl::mathfunc::min {*}[lmap inst $boxes { [$inst getBBox] xMin }]] [tcl::mathfunc::max {*}[lmap inst $boxes { [$inst getBBox] xMax }]]
}
set north_spans [lmap pair $north_row { pair_span $macros $pair }]
verdict north-order [expr {[lindex $north_spans 0 1] <= [lindex $north_spans 1 0]}] "prediction pair west of the ordinary coefficient pair"

# SOUTH ROW OPENINGS
set source_span [pair_span $macros [lindex $south_row 0]]
if {$island} {
    set openings [list [expr {[lindex $source_span 0] - [$die xMin]}] [expr {$keep_x0 - [lindex $source_span 1]}]]
} else {
    set coefficient_span [pair_span $macros [lindex $south_row 1]]
    set openings [list [expr {[lindex $source_span 0] - [$die xMin]}] \
        [expr {[lindex $coefficient_span 0] - [lindex $source_span 1]}] \
        [expr {$keep_x0 - [lindex $coefficient_span 1]}]]
}
set total [um [tcl::mathop::+ {*}$openings]]
verdict openings [expr {$total >= $target_openings && [tcl::mathfunc::min {*}$openings] > 0}] \
    [format "%s um, %.2f um together (%.0f needed)" [join [lmap opening $openings { format %.2f [um $opening] }] " + "] $total $target_openings]

# PINS
proc side_of {block name} {
    global die
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    return inside
}
set north_east [lindex $north_spans 1 1]
if {$island} {
    set clock_span [list [lindex $source_span 1] $keep_x0]
    set test_span $clock_span
} else {
    set clock_span [list [lindex $source_span 1] [lindex $coefficient_span 0]]
    set test_span [list [lindex $coefficient_span 1] $keep_x0]
}
set groups [list \
    west {src_* cand_* rec_*} {} \
    east {lvl_*} {} \
    north {s_axil_*} [list $north_east [$die xMax]] \
    south {clk axil_clk} $clock_span \
    south {rst_n axil_rst_n test_mode scan_*} $test_span]
foreach {side patterns span} $groups {
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[llength [lmap pattern $patterns { expr {[string match $pattern $name] ? 1 : [continue]} }]] == 0} {
            continue
        }
        incr count
        if {[llength [$bterm getBPins]] == 0} {
            lappend wrong "$name unplaced"
            continue
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        if {[side_of $block $name] ne $side} {
            lappend wrong "$name on the [side_of $block $name] edge"
        } elseif {[llength $span] && ([$box xMin] < [lindex $span 0] || [$box xMax] > [lindex $span 1])} {
            lappend wrong [format "%s at x %.2f, outside %.2f-%.2f" $name [um [$box xMin]] [um [lindex $span 0]] [um [lindex $span 1]]]
        }
    }
    verdict pins [expr {$count > 0 && [llength $wrong] == 0}] \
        "[join $patterns { }]: $count on the $side edge[expr {[llength $span] ? [format " between %.2f and %.2f um" [um [lindex $span 0]] [um [lindex $span 1]]] : ""}][expr {[llength $wrong] ? ": [lindex $wrong 0]" : ""}]"
}

# ROUTING LAYERS
set layer_order [dict create]
set level 0
foreach layer $routing_layers {
    dict set layer_order $layer [incr level]
}
set top_setting [lindex [split $signal_layers -] 1]
set high {}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    set limit [dict get $layer_order [expr {$supply ? $top_supply_layer : $top_signal_layer}]]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING" && [dict get $layer_order [$layer getName]] > $limit} {
                lappend high "[$net getName] on [$layer getName]"
            }
        }
    }
}

# Routed signal wires are read from the DEF's NETS section, where every wire
# and via names its layer.
set above [lmap layer $routing_layers {
    expr {[dict get $layer_order $layer] > [dict get $layer_order $top_signal_layer] ? $layer : [continue]}
}]
set def_file [open $::env(CHECK_DEF)]
set in_nets 0
while {[gets $def_file line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        break
    } elseif {$in_nets} {
        foreach layer $above {
            if {[string first " $layer " $line] >= 0} {
                lappend high "signal wire on $layer: [string trim $line]"
            }
        }
    }
}
close $def_file
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    set limit [dict get $layer_order [expr {$supply ? $top_supply_layer : $top_signal_layer}]]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[dict get $layer_order [[$box getTechLayer] getName]] > $limit} {
                lappend high "pin [$bterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
verdict layers [expr {$top_setting eq $top_signal_layer && [llength $high] == 0}] \
    "signal layers $signal_layers, supplies up to $top_supply_layer[expr {[llength $high] ? ": [lindex $high 0]" : ""}]"

# SCAN CHAINS
# The input port behind a pin, back through buffers and, for clocks, through the
# clock pins of clock gates.
proc port_behind {term through_gates} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$term getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inputs [lmap input [$driver getITerms] { expr {[$input isInputSignal] ? $input : [continue]} }]
        if {$through_gates && [$driver findITerm CLK] ne "NULL" && [$driver findITerm GCLK] ne "NULL"} {
            set term [$driver findITerm CLK]
        } elseif {[llength $inputs] == 1} {
            set term [lindex $inputs 0]
        } else {
            return ""
        }
    }
    return ""
}

# The next scan flop or scan output behind a net, through buffers that repair put in.
proc chain_step {net scan_data_pin} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach port [$net getBTerms] {
            if {[string match "scan_out*" [$port getName]]} {
                return [list "" [$port getName]]
            }
        }
        foreach term [$net getITerms] {
            if {[$term isInputSignal] && [[$term getMTerm] getName] eq $scan_data_pin} {
                return [list [$term getInst] ""]
            }
        }
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {![$term isInputSignal] || ![[$inst getMaster] isCore]} {
                continue
            }
            set inputs [lmap t [$inst getITerms] { expr {[$t isInputSignal] ? $t : [continue]} }]
            set outputs [lmap t [$inst getITerms] { expr {[$t isOutputSignal] && [$t getNet] ne "NULL" ? $t : [continue]} }]
            if {[llength $inputs] == 1 && [llength $outputs] == 1} {
                lappend nets [[lindex $outputs 0] getNet]
            }
        }
    }
    return {"" ""}
}

set scan_flops {}
set plain_flops {}
set stitched 0
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm $scan_data_pin]
    if {$scan_data ne "NULL" && [$inst findITerm CLK] ne "NULL"} {
        lappend scan_flops $inst
        if {[$scan_data getNet] ne "NULL"} {
            set stitched 1
        }
    } elseif {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
        lappend plain_flops $inst
    }
}
if {!$stitched} {
    puts "note scan chains are not stitched yet ([llength $scan_flops] scan flops)"
} else {
    set seen [dict create]
    set chains {}
    set problems {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
            continue
        }
        set net [$bterm getNet]
        set flops {}
        set ended ""
        while {$net ne "NULL"} {
            lassign [chain_step $net $scan_data_pin] next ended
            if {$next eq ""} {
                break
            }
            if {[dict exists $seen $next]} {
                lappend problems "[$next getName] is in two chains"
                break
            }
            dict set seen $next 1
            lappend flops $next
            set net [[$next findITerm Q] getNet]
        }
        if {$ended ne "scan_out\[$index\]"} {
            lappend problems "scan_in\[$index\] does not reach scan_out\[$index\]"
        }
        set domains [lsort -unique [lmap flop $flops { port_behind [$flop findITerm CLK] 1 }]]
        set last [lindex $flops end]
        foreach synchronizer $synchronizers {
            if {$last ne "" && [string match "$synchronizer*" [$last getName]] && [port_behind [$last findITerm D] 0] ne ""} {
                lappend problems "chain $index ends on the first stage of $synchronizer"
            }
        }
        lappend chains [list $index [llength $flops] $domains]
    }
    if {[llength $plain_flops]} {
        lappend problems "[llength $plain_flops] flops are no scan flops, such as [[lindex $plain_flops 0] getName]"
    }
    set missing [expr {[llength $scan_flops] - [dict size $seen]}]
    if {$missing} {
        lappend problems "$missing scan flops are in no chain"
    }
    set axil_chains [lmap chain $chains { expr {"axil_clk" in [lindex $chain 2] ? [lindex $chain 0] : [continue]} }]
    set mixed [lmap chain $chains { expr {[llength [lindex $chain 2]] > 1 ? [lindex $chain 0] : [continue]} }]
    if {[llength $axil_chains] != 1 || [llength $mixed]} {
        lappend problems "AXI-domain registers in chains {$axil_chains}, chains of two clocks {$mixed}"
    }
    set detail "[llength $chains] chains of [join [lmap chain $chains { lindex $chain 1 }] {, }] flops, AXI-domain chain [join $axil_chains]"
    if {[llength $problems]} {
        append detail ": [lindex $problems 0]"
    }
    verdict chains [expr {[llength $chains] == $target_chains && [llength $problems] == 0}] $detail
}

if {$failed} {
    puts "floorplan check failed"
    exit 1
}
puts "floorplan check passed"
