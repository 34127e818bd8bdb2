source [file join [file dirname [info script]] load.tcl]
flow_hook place

proc is_register {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    expr {[[$inst getMaster] isSequential]}
}

# The cells that a net feeds, followed on through buffers, up to the registers.
proc registers_fed_by {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {[is_register $inst]} {
                lappend found $inst
            } elseif {[string match "*buf*" [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

# The cells behind a net, back to the registers that drive it, at most depth cells deep.
proc cone_of {net depth} {
    set found {}
    foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
            continue
        }
        set inst [$term getInst]
        if {![[$inst getMaster] isCore]} {
            continue
        }
        lappend found $inst
        if {[is_register $inst] || $depth <= 1} {
            continue
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ni {POWER GROUND}} {
                lappend found {*}[cone_of [$input getNet] [expr {$depth - 1}]]
            }
        }
    }
    return $found
}

# Those of the cells whose outputs reach nothing but the macro and each other.
proc serving_only {macro cells} {
    set kept {}
    foreach cell $cells {
        set own 1
        foreach out [$cell getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
                continue
            }
            foreach load [[$out getNet] getITerms] {
                if {[$load isInputSignal] && [$load getInst] ne $macro && [$load getInst] ni $cells} {
                    set own 0
                }
            }
        }
        if {$own} {
            lappend kept $cell
        }
    }
    return $kept
}

# SRAM PORT REGISTERS
# The read data leaves the macro 5.3 ns after the clock at the slow corner, and the
# enables have a setup of their own, so the capture registers and the logic that
# drives the enables are moved in front of their pins before legalization.
set gap [expr {round(($macro_halo + 1.0) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set box [$macro getBBox]
    foreach term [$macro getITerms] {
        if {[$term getNet] eq "NULL" || ![$term isInputSignal] && ![$term isOutputSignal]} {
            continue
        }
        set pin_name [[$term getMTerm] getName]
        if {[$term isOutputSignal]} {
            set cells [registers_fed_by [$term getNet]]
        } elseif {[llength [lmap pattern $sram_enable_pins { expr {[string match $pattern $pin_name] ? 1 : [continue]} }]]} {
            set cells [serving_only $macro [cone_of [$term getNet] $sram_logic_depth]]
        } else {
            continue
        }
        set pin_box [$term getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax]} {
            set y [expr {[$box yMin] - $gap}]
            set step [expr {-$row_height}]
        } else {
            set y [expr {[$box yMax] + $gap}]
            set step $row_height
        }
        foreach cell [lsort -unique $cells] {
            if {[$cell getPlacementStatus] in {FIRM LOCKED COVER}} {
                continue
            }
            set height [[$cell getMaster] getHeight]
            $cell setLocation [expr {$x - [[$cell getMaster] getWidth] / 2}] [expr {$step < 0 ? $y - $height : $y}]
            lappend moved [list $cell $x $pin_y]
            set y [expr {$y + $step}]
        }
    }
}
puts "place: [llength $moved] cells moved in front of SRAM pins"

# ELECTRICAL REPAIR
repair_design

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

set worst 0
foreach entry $moved {
    lassign $entry cell x y
    set box [$cell getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    set worst [expr {max($worst, $distance)}]
}
puts [format "place: SRAM port cells within %.1f um of their pins" [expr {double($worst) / $dbu}]]

global_connect
flow_save place
