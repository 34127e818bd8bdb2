source [file join [file dirname [info script]] load.tcl]

set stage_dir $::env(STAGE_DIR)
set start_seconds [clock seconds]

# BEFORE
set before [eco_figures]
print_figures before $before
write_figures [file join $stage_dir before.txt] $before

# The unchanged design, cell by cell, without fill.
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        continue
    }
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
}
set instances [dict size $masters]
set cell_share 0.02                      ;# of the instances, added and resized together
set cell_limit [expr {int(floor($cell_share * $instances))}]
puts "eco: $instances instances, at most $cell_limit cells added or resized"

# Cells added and resized since the start, as two lists of names.
proc eco_changes {} {
    global block masters
    set added {}
    set resized {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} {
            continue
        }
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            lappend added $name
        } elseif {[dict get $masters $name] ne [$master getName]} {
            lappend resized $name
        }
    }
    list $added $resized
}

# A step must not take setup slack at the slow corner in either mode, so it is
# checked against the figures before the ECO and taken back if it does. Slacks
# count to a tenth of a picosecond.
proc setup_lost {figures} {
    global before eco_modes
    set lost {}
    foreach mode $eco_modes {
        foreach key [list setup_wns_$mode setup_tns_$mode] {
            if {[dict get $figures $key] < [dict get $before $key] - 1e-4} {
                lappend lost [format "%s %.4f ns from %.4f ns" $key [dict get $figures $key] [dict get $before $key]]
            }
        }
    }
    return $lost
}

proc take_back {step known} {
    global block db masters
    lassign $known known_added known_resized
    lassign [eco_changes] added resized
    set new_cells {}
    foreach name $added {
        if {$name ni $known_added} {
            lappend new_cells $name
        }
    }
    if {[llength $new_cells]} {
        remove_buffers {*}$new_cells
    }
    foreach name $resized {
        if {$name ni $known_resized} {
            [$block findInst $name] swapMaster [$db findMaster [dict get $masters $name]]
        }
    }
    lassign [eco_changes] added resized
    puts "eco: $step taken back, [llength $added] cells added and [llength $resized] resized remain"
}

proc checked_step {step command} {
    set known [eco_changes]
    uplevel #0 $command
    set figures [eco_figures]
    print_figures "after $step" $figures
    set lost [setup_lost $figures]
    if {[llength $lost]} {
        puts "eco: $step loses setup: [join $lost {, }]"
        take_back $step $known
        return 0
    }
    return 1
}

# REPAIR
# Filler comes out so that new and larger cells find room, and goes back at the end.
remove_fillers
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Slew is repaired with 5% in hand, because rerouted nets and the neighbours
# that make way for them move the extracted slew by a few percent.
set slew_margin_eco 5
if {[dict get $before slew_violations]} {
    checked_step transition [list repair_design -slew_margin $slew_margin_eco]
}

# Hold is repaired to 20 ps over the 60 ps uncertainty, which covers the
# difference between the placement estimate of new wires and their extraction.
if {[dict get $before hold_near]} {
    if {![checked_step hold [list repair_timing -hold -hold_margin $eco_hold_aim {*}$hold_repair_options]]} {
        error "eco: hold repair refused, it loses setup"
    }
}

# BUDGET
lassign [eco_changes] added resized
set changed [expr {[llength $added] + [llength $resized]}]
puts [format "eco: %d cells added, %d resized, %.2f%% of %d instances" [llength $added] [llength $resized] \
    [expr {100.0 * $changed / $instances}] $instances]
if {$changed > $cell_limit} {
    error "eco: $changed cells changed, over the limit of $cell_limit"
}

set figures [eco_figures]
print_figures "after repair" $figures
if {[dict get $figures hold_violations] || [dict get $figures slew_violations]} {
    error "eco: repair leaves [dict get $figures hold_violations] hold endpoints and [dict get $figures slew_violations] nets over a slew limit"
}

# LEGALIZATION
# Only new and resized cells may move, so every other placed cell is locked while
# the placer legalizes and unlocked after it.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && $name ni $resized} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved {}
foreach name $resized {
    if {[[$block findInst $name] getLocation] ne [dict get $places $name]} {
        lappend moved $name
    }
}
foreach inst $locked {
    if {[$inst getLocation] ne [dict get $places [$inst getName]]} {
        error "eco: locked cell [$inst getName] moved"
    }
}
puts "eco: [llength $moved] resized cells moved to legalize"

# ROUTING
# Nets on a new, resized or moved cell lose their wires and are routed again.
set touched [dict create]
foreach name [concat $added $resized] {
    foreach term [[$block findInst $name] getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

set layers [split $signal_layers -]
if {[info exists ::env(ECO_ROUTE_THREADS)]} {
    set_thread_count $::env(ECO_ROUTE_THREADS)
}
detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
    -output_drc [file join $stage_dir route_drc.rpt] -verbose 1
set_thread_count $::env(FLOW_THREADS)

set drc_file [file join $stage_dir route_check.rpt]
detailed_route -check_only -output_drc $drc_file
set file [open $drc_file]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
set antennas [check_antennas -report_file [file join $stage_dir antenna.rpt]]
puts "eco: $markers router violations, $antennas antenna violations"
if {$markers || $antennas} {
    error "eco: violations left after routing"
}

# FILL AND SUPPLIES
filler_placement $fill_cells
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# NAMES
# New cells take a prefix, so that the record and the netlist tell them from
# the commercial revision's own.
set prefix eco_
set renamed {}
foreach name $added {
    set inst [$block findInst $name]
    $inst rename $prefix$name
    lappend renamed $prefix$name
}

# CHANGE LIST
set file [open [file join $stage_dir changes.txt] w]
puts $file "instances $instances"
foreach name $renamed {
    set inst [$block findInst $name]
    puts $file "added $name [[$inst getMaster] getName]"
}
foreach name $resized {
    puts $file "resized $name [dict get $masters $name] [[[$block findInst $name] getMaster] getName]"
}
foreach name $moved {
    puts $file "moved $name"
}
puts $file "nets [dict size $touched]"
puts $file "router_violations $markers"
puts $file "seconds [expr {[clock seconds] - $start_seconds}]"
close $file

write_db [file join $stage_dir eco.odb]
write_def [file join $stage_dir eco.def]
puts "eco: done in [expr {[clock seconds] - $start_seconds}] s"
