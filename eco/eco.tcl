source [file join [file dirname [info script]] load.tcl]

set stage_dir $::env(STAGE_DIR)
set start_seconds [clock seconds]

# BEFORE
# The session's own figures judge each repair step. The figure sessions of the
# unchanged layout, one mode and corner each, judge the routed result.
set session_before [eco_figures]
print_figures before $session_before
set scenes {}
foreach mode $eco_modes {
    foreach corner $eco_corners {
        lappend scenes ${mode}_$corner
    }
}
set before [dict create]
foreach scene $scenes {
    dict set before $scene [read_figures [file join $::env(ECO_BEFORE_DIR) $scene.txt]]
}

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

# A step must not take setup slack at the slow corner in either mode, neither
# over all paths nor on the SRAM and transpose groups, so it is checked against
# the figures before the ECO and taken back if it does. Slacks count to a tenth
# of a picosecond.
proc setup_lost {figures} {
    global session_before
    set lost {}
    dict for {key value} $session_before {
        if {[string match setup_* $key] && [dict get $figures $key] < $value - 1e-4} {
            lappend lost [format "%s %.4f ns from %.4f ns" $key [dict get $figures $key] $value]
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

# Each added or resized cell keeps the step that changed it.
set purposes [dict create]
proc note_purpose {known step} {
    global purposes
    lassign $known known_added known_resized
    lassign [eco_changes] added resized
    foreach name [concat $added $resized] {
        if {$name ni $known_added && $name ni $known_resized} {
            dict set purposes $name $step
        }
    }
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
    note_purpose $known $step
    return 1
}

# LEGALIZATION
# Only new cells and cells resized since the last settled step may move, so
# every other placed cell is locked while the placer legalizes and unlocked
# after it.
set settled {}
proc legalize {} {
    global block masters places settled
    lassign [eco_changes] added resized
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && ($name ni $resized || $name in $settled)} {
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

# Resized cells that the placer moved to legalize, which the revision must not
# do to a cell of the commercial layout.
proc resized_moved {} {
    global block places
    lassign [eco_changes] added resized
    set moved {}
    foreach name $resized {
        if {[[$block findInst $name] getLocation] ne [dict get $places $name]} {
            lappend moved $name
        }
    }
    return $moved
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

# A size that the placer cannot keep in place is taken back, its cell goes back
# to its place and keeps its size, and the repair runs again, so that it
# buffers that net instead.
if {[dict get $session_before slew_pins]} {
    checked_step transition [list without_case_analysis [list repair_design -slew_margin $slew_margin_eco]]
    set tries 0
    while {[legalize; llength [set moved [resized_moved]]]} {
        if {[incr tries] > 3} {
            error "eco: resized cells still move to legalize: $moved"
        }
        puts "eco: [llength $moved] resized cells would move and keep their size: [join $moved { }]"
        foreach name $moved {
            set inst [$block findInst $name]
            $inst swapMaster [$db findMaster [dict get $masters $name]]
            $inst setLocation {*}[dict get $places $name]
            $inst setDoNotTouch 1
            dict unset purposes $name
        }
        checked_step transition [list without_case_analysis [list repair_design -slew_margin $slew_margin_eco]]
    }
    set settled [lindex [eco_changes] 1]
}

# Hold is repaired to 20 ps over the 60 ps uncertainty, which covers the
# difference between the placement estimate of new wires and their extraction.
if {[dict get $session_before hold_near]} {
    if {![checked_step hold [list repair_timing -hold -hold_margin $eco_hold_aim {*}$hold_repair_options]]} {
        error "eco: hold repair refused, it loses setup"
    }
}

set figures [eco_figures]
print_figures "after repair" $figures
if {[dict get $figures hold_violations] || [dict get $figures slew_pins]} {
    error "eco: repair leaves [dict get $figures hold_violations] hold endpoints and [dict get $figures slew_pins] pins over a slew limit"
}

# ROUTING
# Nets on a new, resized or moved cell lose their wires and are routed again.
set touched [dict create]
proc unchanged_pins {net} {
    global masters places
    if {![llength [$net getGuides]]} {
        return 0
    }
    foreach term [$net getITerms] {
        set inst [$term getInst]
        set name [$inst getName]
        if {![dict exists $masters $name] || [$inst getLocation] ne [dict get $places $name]} {
            return 0
        }
    }
    return 1
}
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
    # A net whose cells are all of the commercial layout and in their old places
    # keeps the routing guides of the commercial layout, so that its new wires
    # follow the old ones and leave the neighbouring nets' coupling as it was.
    set kept [dict create]
    dict for {name net} $nets {
        if {[unchanged_pins $net]} {
            dict set kept $name [lmap guide [$net getGuides] {
                set box [$guide getBox]
                list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                    [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]
            }]
        }
    }
    # The other nets take new routes. They keep twice the layer's spacing, so
    # that a new wire does not run on the next track beside an unchanged net:
    # the first ECO on release 1.4's layout put 3 ps of coupling on a clock net
    # of the inverse transform's entries that way (run 037).
    if {[$block findNonDefaultRule eco_spacing] eq "NULL"} {
        create_ndr -name eco_spacing -spacing *2
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        if {![dict exists $kept $name]} {
            assign_ndr -ndr eco_spacing -net $name
        }
        dict set touched $name 1
    }
    puts "eco: [dict size $nets] nets routed again, [dict size $kept] of them in their old guides"
    global_route -end_incremental
    dict for {name guides} $kept {
        set net [$block findNet $name]
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        foreach entry $guides {
            lassign $entry layer via_layer x_min y_min x_max y_max congested jumper connected
            set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] $congested]
            $guide setIsJumper $jumper
            $guide setIsConnectedToTerm $connected
        }
    }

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
    dict set purposes $prefix$name [dict get $purposes $name]
    dict unset purposes $name
}

# ROUTED SETUP
# A rerouted wire adds load to the untouched nets beside it, which no estimate
# before routing shows. So the routed layout is extracted and timed by the
# record's own figure sessions, and where a mode has lost setup at the slow
# corner, over all paths or on a group, gates on the late paths are made larger
# and their nets are routed again.
proc corner_figures {layout spef_dir log_dir} {
    global scenes
    set jobs {}
    foreach scene $scenes {
        lassign [split $scene _] mode corner
        lappend jobs "FIGURES_MODE=$mode FIGURES_CORNER=$corner FIGURES_DB=$layout FIGURES_SPEF_DIR=$spef_dir\
            FIGURES_OUT=$log_dir/$scene.txt $::env(ECO_FIGURES) > $log_dir/$scene.log 2>&1 & pids=\"\$pids \$!\""
    }
    exec sh -c "pids=; [join $jobs {; }]; status=0; for pid in \$pids; do wait \$pid || status=1; done; exit \$status"
    set figures [dict create]
    foreach scene $scenes {
        dict set figures $scene [read_figures $log_dir/$scene.txt]
    }
    return $figures
}

proc routed_figures {round} {
    global stage_dir corner_libs
    set layout [file join $stage_dir routed_$round]
    write_db $layout.odb
    write_def $layout.def
    set spef_dir [file join $stage_dir spef_$round]
    file mkdir $spef_dir
    exec env EXTRACT_DEF=$layout.def EXTRACT_OUT_DIR=$spef_dir sh -c $::env(ECO_EXTRACT) \
        > [file join $stage_dir extract_$round.log] 2>@1
    set figures_dir [file join $stage_dir figures_$round]
    file mkdir $figures_dir
    set figures [corner_figures $layout.odb $spef_dir $figures_dir]

    # The unrouted scenes stay, for the stage delays before routing.
    read_spef -name slow_routed_$round [file join $spef_dir slow.spef]
    foreach mode {func shift} {
        define_scene ${mode}_slow_routed_$round -mode $mode -liberty $corner_libs(slow) -spef slow_routed_$round
    }
    return $figures
}

# Setup figures at the slow corner that fell below their value before the ECO,
# as a list of mode, group (empty for all paths) and text. Routed figures are
# compared to the picosecond, the resolution of the record: every wire routed
# again moves the coupling of the unchanged nets beside it, clock nets among
# them, by a fraction of a picosecond that no sizing can aim at.
set setup_resolution 0.001
proc routed_loss {figures} {
    global before eco_modes setup_resolution
    set lost {}
    foreach mode $eco_modes {
        dict for {key value} [dict get $before ${mode}_slow] {
            if {![regexp {^setup_(wns|tns)(_(\w+))?$} $key -> kind - group]} {
                continue
            }
            set routed [dict get $figures ${mode}_slow $key]
            if {$routed <= $value - $setup_resolution} {
                lappend lost [list $mode $group [format "%s %s %.4f ns from %.4f ns" $mode $key $routed $value]]
            }
        }
    }
    return $lost
}

proc routed_misses {figures} {
    set hold 0
    set slew 0
    dict for {scene values} $figures {
        incr hold [dict get $values hold_violations]
        incr slew [dict get $values slew_pins]
    }
    list $hold $slew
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

# For each endpoint under the figure that it lost, the gates of its worst path
# are tried one size larger in the routed scene, and the swap that gains most is
# kept, as long as no setup figure of the mode falls by it. An endpoint gets up
# to three swaps, until it is 2 ps over its old figure.
set sizing_headroom 0.002
proc mode_figures {scene} {
    global setup_groups
    set figures [list all [worst_slack max $scene]]
    dict for {group selection} $setup_groups {
        lappend figures $group [worst_slack max $scene {*}$selection]
    }
    return $figures
}

# A group's endpoint is timed on the group's own paths: its worst path over all
# startpoints may be another one, and sizing that one leaves the group's figure
# as it was.
proc endpoint_slack {scene endpoint {from {}}} {
    get_property [lindex [find_timing_paths -path_delay max -scenes $scene {*}$from -to $endpoint \
        -group_path_count 1] 0] slack
}

proc group_from {selection} {
    set index [lsearch -exact $selection -from]
    expr {$index < 0 ? {} : [lrange $selection $index [expr {$index + 1}]]}
}

# A larger cell that fits at its own origin, on free sites of its row, stays in
# place. Others would be moved by the placer to legalize, so they are not taken.
proc fits_in_place {inst master} {
    global block
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [expr {$x0 + [$master getWidth]}]
    set y1 [expr {$y0 + [$master getHeight]}]
    set inside 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] == $y0 && [$row_box xMin] <= $x0 && $x1 <= [$row_box xMax]} {
            set inside 1
        }
    }
    if {!$inside} {
        return 0
    }
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {$other ne $inst && [$other_box xMin] < $x1 && $x0 < [$other_box xMax]
            && [$other_box yMin] < $y1 && $y0 < [$other_box yMax]} {
            return 0
        }
    }
    return 1
}

proc size_late_gates {round losses} {
    global session_before setup_groups block sizing_headroom setup_resolution
    set sized {}
    foreach loss $losses {
        lassign $loss mode group
        set scene ${mode}_slow_routed_$round
        set selection [expr {$group eq "" ? {} : [dict get $setup_groups $group]}]
        set from [group_from $selection]
        set aim [dict get $session_before [expr {$group eq "" ? "setup_wns_$mode" : "setup_wns_${mode}_$group"}]]
        foreach path [find_timing_paths -path_delay max -scenes $scene {*}$selection -slack_max [expr {$aim - $setup_resolution}] \
            -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set endpoint [get_property $path endpoint]
            set end_name [get_full_name $endpoint]
            for {set swap 0} {$swap < 3} {incr swap} {
                set slack [endpoint_slack $scene $endpoint $from]
                if {$slack >= $aim + $sizing_headroom} {
                    break
                }
                set figures [mode_figures $scene]
                set best ""
                set best_gain 0.0
                set worst_path [lindex [find_timing_paths -path_delay max -scenes $scene {*}$from -to $endpoint \
                    -group_path_count 1] 0]
                foreach point [get_property $worst_path points] {
                    set pin [get_property $point pin]
                    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
                        continue
                    }
                    set inst [$block findInst [get_full_name [get_property $pin instance]]]
                    if {$inst eq "NULL" || ![sizeable $inst] || [set larger [larger_master [$inst getMaster]]] eq ""} {
                        continue
                    }
                    set master [$inst getMaster]
                    $inst swapMaster $larger
                    set gain [expr {[endpoint_slack $scene $endpoint $from] - $slack}]
                    set fits [fits_in_place $inst $larger]
                    if {$fits && $gain > $best_gain + 1e-5 && $gain > 1e-5} {
                        set fell 0
                        foreach {name value} [mode_figures $scene] {
                            if {$value < [dict get $figures $name] - 1e-5 && $value < $aim} {
                                set fell 1
                            }
                        }
                        if {!$fell} {
                            set best [list $inst $larger]
                            set best_gain $gain
                        }
                    }
                    $inst swapMaster $master
                }
                if {$best eq ""} {
                    puts "eco: no gate to size on the path to $end_name ($mode)"
                    break
                }
                lassign $best inst larger
                puts [format "eco: %s (%s) from %s to %s gains %.1f ps on the path to %s" [$inst getName] $mode \
                    [[$inst getMaster] getName] [$larger getName] [expr {1000 * $best_gain}] $end_name]
                $inst swapMaster $larger
                lappend sized [$inst getName]
            }
        }
    }
    lsort -unique $sized
}

set recovery_rounds 3
set round 1
set figures [routed_figures $round]
while {[llength [set losses [routed_loss $figures]]]} {
    puts "eco: routed layout loses setup: [join [lmap loss $losses {lindex $loss 2}] {, }]"
    if {$round > $recovery_rounds} {
        error "eco: setup still lost after $recovery_rounds rounds of sizing"
    }
    remove_fillers
    global_route -start_incremental
    set known [eco_changes]
    set sized [size_late_gates $round $losses]
    if {![llength $sized]} {
        error "eco: setup lost and no driver left to size"
    }
    note_purpose $known "setup after routing"
    legalize
    incr round
    incr markers [route_cells $sized $round]
    fill_and_connect
    set figures [routed_figures $round]
}
lassign [routed_misses $figures] hold_misses slew_misses
if {$hold_misses || $slew_misses} {
    error "eco: routed layout misses hold at $hold_misses endpoints and slew at $slew_misses pins, over all scenes"
}
file delete -force [file join $stage_dir after]
file copy [file join $stage_dir figures_$round] [file join $stage_dir after]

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
# An added cell is given with its place in um and the net that it buffers, the
# net on its input.
set dbu [[$db getTech] getDbUnitsPerMicron]
proc microns {location} {
    global dbu
    lmap value $location { format %.2f [expr {double($value) / $dbu}] }
}
set file [open [file join $stage_dir changes.txt] w]
puts $file [list instances $instances]
foreach name $added {
    set inst [$block findInst $name]
    set served ""
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            set served [[$term getNet] getName]
        }
    }
    puts $file [list added $name [[$inst getMaster] getName] {*}[microns [$inst getLocation]] $served \
        [dict get $purposes $name]]
}
foreach name $resized {
    puts $file [list resized $name [dict get $masters $name] [[[$block findInst $name] getMaster] getName] \
        [dict get $purposes $name]]
}
foreach name $moved {
    lassign [dict get $places $name] x y
    lassign [[$block findInst $name] getLocation] new_x new_y
    puts $file [list moved $name [format %.2f [expr {hypot($new_x - $x, $new_y - $y) / $dbu}]]]
}
puts $file [list nets [dict size $touched]]
puts $file [list router_violations $markers]
puts $file [list routing_rounds $round]
puts $file [list seconds [expr {[clock seconds] - $start_seconds}]]
close $file

write_db [file join $stage_dir eco.odb]
write_def [file join $stage_dir eco.def]
puts "eco: done in [expr {[clock seconds] - $start_seconds}] s"
