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
# that make way for them move the extracted slew by a few percent. The held
# inputs' nets are repaired with the rest, with their case analysis lifted.
set slew_margin_eco 5
if {[dict get $before slew_pins]} {
    checked_step transition [list without_case_analysis [list repair_design -slew_margin $slew_margin_eco]]
}

# Hold is repaired to 20 ps over the 60 ps uncertainty, which covers the
# difference between the placement estimate of new wires and their extraction.
if {[dict get $before hold_near]} {
    if {![checked_step hold [list repair_timing -hold -hold_margin $eco_hold_aim {*}$hold_repair_options]]} {
        error "eco: hold repair refused, it loses setup"
    }
}

set figures [eco_figures]
print_figures "after repair" $figures
if {[dict get $figures hold_violations] || [dict get $figures slew_pins]} {
    error "eco: repair leaves [dict get $figures hold_violations] hold endpoints and [dict get $figures slew_pins] pins over a slew limit"
}

# LEGALIZATION
# Only new and resized cells may move, so every other placed cell is locked while
# the placer legalizes and unlocked after it.
proc legalize {} {
    global block masters places
    lassign [eco_changes] added resized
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
    foreach inst $locked {
        if {[$inst getLocation] ne [dict get $places [$inst getName]]} {
            error "eco: locked cell [$inst getName] moved"
        }
    }
}

# ROUTING
# Nets on a new, resized or moved cell lose their wires and are routed again.
set touched [dict create]
proc route_cells {cells round} {
    global block touched signal_layers stage_dir
    set nets [dict create]
    foreach name $cells {
        foreach term [[$block findInst $name] getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set touched $name 1
    }
    puts "eco: [dict size $nets] nets routed again"
    global_route -end_incremental

    set layers [split $signal_layers -]
    if {[info exists ::env(ECO_ROUTE_THREADS)]} {
        set_thread_count $::env(ECO_ROUTE_THREADS)
    }
    detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
        -output_drc [file join $stage_dir route_drc_$round.rpt] -verbose 1
    set_thread_count $::env(FLOW_THREADS)

    set drc_file [file join $stage_dir route_check_$round.rpt]
    detailed_route -check_only -output_drc $drc_file
    set file [open $drc_file]
    set markers [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    set antennas [check_antennas -report_file [file join $stage_dir antenna_$round.rpt]]
    puts "eco: $markers router violations, $antennas antenna violations"
    if {$markers || $antennas} {
        error "eco: violations left after routing"
    }
    return $markers
}

# FILL AND SUPPLIES
proc fill_and_connect {} {
    global fill_cells
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    check_power_grid -net VDD
    check_power_grid -net VSS
}

lassign [eco_changes] added resized
legalize
set markers [route_cells [concat $added $resized] 1]
fill_and_connect

# NAMES
# New cells take a prefix, so that the record and the netlist tell them from
# the commercial revision's own.
set prefix eco_
foreach name $added {
    [$block findInst $name] rename $prefix$name
}

# ROUTED SETUP
# A rerouted wire adds load to the untouched nets beside it, which no estimate
# before routing shows. So the routed layout is extracted and timed as the record
# does, and where a mode has lost setup, the driver on each late path whose stage
# delay rose most is made one size larger and its nets are routed again.
proc routed_figures {round} {
    global stage_dir eco_modes eco_corners corner_libs
    set layout [file join $stage_dir routed_$round]
    write_db $layout.odb
    write_def $layout.def
    set spef_dir [file join $stage_dir spef_$round]
    file mkdir $spef_dir
    exec env EXTRACT_DEF=$layout.def EXTRACT_OUT_DIR=$spef_dir sh -c $::env(ECO_EXTRACT) \
        > [file join $stage_dir extract_$round.log] 2>@1
    exec env STAGE_INPUT=$layout.odb ECO_SPEF_DIR=$spef_dir FIGURES_LABEL=routed_$round \
        FIGURES_OUT=$layout.txt sh -c $::env(ECO_FIGURES) > [file join $stage_dir figures_$round.log] 2>@1
    set file [open $layout.txt]
    set figures [dict create]
    foreach line [split [read $file] "\n"] {
        if {[llength $line] == 2} {
            dict set figures {*}$line
        }
    }
    close $file
    print_figures "routed $round" $figures

    # The unrouted scenes stay, for the stage delays before routing.
    foreach corner $eco_corners {
        read_spef -name ${corner}_routed_$round [file join $spef_dir $corner.spef]
    }
    foreach mode $eco_modes {
        foreach corner $eco_corners {
            define_scene ${mode}_${corner}_routed_$round -mode $mode -liberty $corner_libs($corner) \
                -spef ${corner}_routed_$round
        }
    }
    return $figures
}

proc point_arrivals {path} {
    set arrivals {}
    foreach point [get_property $path points] {
        lappend arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    return $arrivals
}

# The next drive strength of the same cell, or nothing.
proc larger_master {master} {
    global db
    if {![regexp {^(.*_)(\d+)$} [$master getName] -> family drive]} {
        return ""
    }
    set best ""
    foreach lib [$db getLibs] {
        foreach candidate [$lib getMasters] {
            if {[regexp {^(.*_)(\d+)$} [$candidate getName] -> other size] && $other eq $family
                && $size > $drive && ($best eq "" || $size < [lindex $best 1])} {
                set best [list $candidate $size]
            }
        }
    }
    lindex $best 0
}

proc sizeable {inst} {
    if {[$inst isDoNotTouch] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        return 0
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

proc size_late_drivers {round} {
    global before eco_modes block
    set sized {}
    foreach mode $eco_modes {
        set aim [dict get $before setup_wns_$mode]
        set ends [find_timing_paths -path_delay max -scenes ${mode}_slow_routed_$round -slack_max [expr {$aim - 1e-4}] \
            -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach path $ends {
            set endpoint [get_property $path endpoint]
            set routed [point_arrivals $path]
            set unrouted {}
            set before_paths [find_timing_paths -path_delay max -scenes ${mode}_slow -to $endpoint \
                -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
            if {[llength $before_paths]} {
                set unrouted [point_arrivals [lindex $before_paths 0]]
            }
            set choices {}
            for {set i 1} {$i < [llength $routed] / 2 - 1} {incr i} {
                set pin_name [lindex $routed [expr {2 * $i}]]
                set pin [get_pins -quiet $pin_name]
                if {$pin eq "" || [get_property $pin direction] ne "output"} {
                    continue
                }
                set name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
                set input [lindex $routed [expr {2 * $i - 2}]]
                set load [lindex $routed [expr {2 * $i + 2}]]
                if {![dict exists $unrouted $input] || ![dict exists $unrouted $load]} {
                    continue
                }
                set rise [expr {([lindex $routed [expr {2 * $i + 3}]] - [dict get $unrouted $load])
                    - ([lindex $routed [expr {2 * $i - 1}]] - [dict get $unrouted $input])}]
                lappend choices [list $name $rise]
            }
            set choice ""
            foreach entry [lsort -real -decreasing -index 1 $choices] {
                lassign $entry name rise
                set inst [$block findInst $name]
                if {$inst eq "NULL"} {
                    continue
                }
                if {$name in $sized || [sizeable $inst] && [larger_master [$inst getMaster]] ne ""} {
                    set choice $name
                    break
                }
            }
            if {$choice eq ""} {
                puts "eco: no driver to size on the path to [get_full_name $endpoint] ($mode)"
                continue
            }
            if {$choice ni $sized} {
                set inst [$block findInst $choice]
                set master [larger_master [$inst getMaster]]
                puts [format "eco: %s (%s) from %s to %s, its stage %.1f ps slower after routing, on the path to %s" \
                    $choice $mode [[$inst getMaster] getName] [$master getName] [expr {1000 * $rise}] \
                    [get_full_name $endpoint]]
                $inst swapMaster $master
                lappend sized $choice
            }
        }
    }
    return $sized
}

set recovery_rounds 3
set round 1
set figures [routed_figures $round]
while {[llength [set lost [setup_lost $figures]]]} {
    puts "eco: routed layout loses setup: [join $lost {, }]"
    if {$round > $recovery_rounds} {
        error "eco: setup still lost after $recovery_rounds rounds of sizing"
    }
    remove_fillers
    global_route -start_incremental
    set sized [size_late_drivers $round]
    if {![llength $sized]} {
        error "eco: setup lost and no driver left to size"
    }
    legalize
    incr round
    incr markers [route_cells $sized $round]
    fill_and_connect
    set figures [routed_figures $round]
}
if {[dict get $figures hold_violations] || [dict get $figures slew_pins]} {
    error "eco: routed layout misses [dict get $figures hold_violations] hold endpoints and [dict get $figures slew_pins] pins over a slew limit"
}

# BUDGET
lassign [eco_changes] added resized
set changed [expr {[llength $added] + [llength $resized]}]
puts [format "eco: %d cells added, %d resized, %.2f%% of %d instances" [llength $added] [llength $resized] \
    [expr {100.0 * $changed / $instances}] $instances]
if {$changed > $cell_limit} {
    error "eco: $changed cells changed, over the limit of $cell_limit"
}
set moved {}
foreach name $resized {
    if {[[$block findInst $name] getLocation] ne [dict get $places $name]} {
        lappend moved $name
    }
}
puts "eco: [llength $moved] resized cells moved to legalize"

# CHANGE LIST
set file [open [file join $stage_dir changes.txt] w]
puts $file "instances $instances"
foreach name $added {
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
puts $file "routing_rounds $round"
puts $file "seconds [expr {[clock seconds] - $start_seconds}]"
close $file

write_db [file join $stage_dir eco.odb]
write_def [file join $stage_dir eco.def]
puts "eco: done in [expr {[clock seconds] - $start_seconds}] s"
