source [file join [file dirname [info script]] load.tcl]
flow_hook check

set failures {}
proc verdict {name problems} {
    if {[llength $problems]} {
        puts "check $name: FAIL"
        foreach problem [lrange $problems 0 19] {
            puts "  $problem"
        }
        if {[llength $problems] > 20} {
            puts "  ... [expr {[llength $problems] - 20}] more"
        }
        lappend ::failures $name
    } else {
        puts "check $name: pass"
    }
}
puts "check: [file tail $sdc] on [file tail $::env(STAGE_INPUT)]"

# CONSTRAINTS THAT MATCH NOTHING
set problems {}
foreach line [split $sdc_messages "\n"] {
    if {[regexp -nocase {not found|no .* matched|matches nothing} $line]} {
        lappend problems [string trim $line]
    }
}
verdict constraints $problems

# UNCONSTRAINED ENDPOINTS
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set problems {}
set listing 0
foreach line [split $text "\n"] {
    if {[regexp {unconstrained endpoints} $line]} {
        set listing 1
        lappend problems [string trim $line]
    } elseif {$listing && [regexp {^\s+\S} $line]} {
        lappend problems [string trim $line]
    } else {
        set listing 0
    }
}
verdict endpoints $problems

# MACROS
set problems {}
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend problems "$name lies outside the die"
    }
    if {$x % $grid || $y % $grid} {
        lappend problems "$name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    foreach other [lrange $macros [expr {$i + 1}] end] {
        set b [$other getBBox]
        if {min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin]) && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
            lappend problems "[[lindex $macros $i] getName] overlaps [$other getName]"
        }
    }
}
verdict macros $problems

# SUPPLIES
set problems {}
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend problems "[$inst getName]/[[$term getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
            lappend problems "[$net getName]: $message"
        }
    }
}
verdict supplies $problems

if {[llength $failures]} {
    puts "check: failed ([join $failures {, }])"
    exit 1
}
puts "check: all passed"
