lassign $argv before_dir after_dir changes_path record_path
source [file join [file dirname [info script]] timing.tcl]

set modes {func shift}
set corners {slow typ fast}
set groups {
    sram_in "into the SRAMs"
    sram_out "out of the SRAMs"
    transpose_in "into the transpose arrays"
    transpose_out "out of the transpose arrays"
}
set hold_uncertainty 60
set slew_limit 0.9

foreach mode $modes {
    foreach corner $corners {
        set before(${mode}_$corner) [read_figures [file join $before_dir ${mode}_$corner.txt]]
        set after(${mode}_$corner) [read_figures [file join $after_dir ${mode}_$corner.txt]]
    }
}

# CHANGES
set added {}
set resized {}
set moved {}
set file [open $changes_path]
foreach line [split [read $file] "\n"] {
    switch -- [lindex $line 0] {
        added { lappend added [lrange $line 1 end] }
        resized { lappend resized [lrange $line 1 end] }
        moved { lappend moved [lrange $line 1 end] }
        "" {}
        default { set change([lindex $line 0]) [lindex $line 1] }
    }
}
close $file
foreach key {instances nets router_violations routing_rounds} {
    if {![info exists change($key)]} {
        error "record: no $key in $changes_path"
    }
}
set share [expr {100.0 * ([llength $added] + [llength $resized]) / $change(instances)}]

# VERDICT
# After the ECO no hold end or slew limit may be missed in any mode or corner,
# and no setup figure at the slow corner may fall, over all paths or on a group.
set faults {}
foreach scene [array names after] {
    foreach {key text} {hold_violations "hold endpoints missed" slew_pins "pins over a slew limit"} {
        if {[dict get $after($scene) $key] > 0} {
            lappend faults "[dict get $after($scene) $key] $text in $scene"
        }
    }
}
# Setup is compared to the picosecond, and smaller changes are listed.
set resolution 0.001
set small {}
foreach mode $modes {
    dict for {key value} $before(${mode}_slow) {
        if {![string match setup_?ns* $key]} {
            continue
        }
        set now [dict get $after(${mode}_slow) $key]
        if {$now <= $value - $resolution} {
            lappend faults [format "%s %s fell from %.4f to %.4f ns" $mode $key $value $now]
        } elseif {$now < $value} {
            lappend small [format "%s %s %.4f to %.4f ns" $mode $key $value $now]
        }
    }
}
if {$share > 2.0} {
    lappend faults [format "%.2f%% of the instances changed" $share]
}

# TABLES
proc table {rows} {
    set widths {}
    foreach row $rows {
        for {set i 0} {$i < [llength $row]} {incr i} {
            set length [string length [lindex $row $i]]
            if {$i >= [llength $widths]} {
                lappend widths $length
            } elseif {$length > [lindex $widths $i]} {
                lset widths $i $length
            }
        }
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set lines [list $rule]
    set first 1
    foreach row $rows {
        set cells {}
        for {set i 0} {$i < [llength $widths]} {incr i} {
            lappend cells [format "%-*s" [lindex $widths $i] [lindex $row $i]]
        }
        lappend lines [string trimright [join $cells "  "]]
        if {$first} {
            lappend lines $rule
            set first 0
        }
    }
    lappend lines $rule
    join $lines "\n"
}

proc pair {scene key {format %.3f}} {
    global before after
    list [format $format [dict get $before($scene) $key]] [format $format [dict get $after($scene) $key]]
}

proc literal {name} {
    return "``[string map {\\ {}} $name]``"
}

# Paragraphs are wrapped at 90 columns.
proc wrap {text} {
    set lines {}
    set line ""
    foreach word [split [regsub -all {\s+} [string trim $text] " "] " "] {
        if {$line ne "" && [string length "$line $word"] > 90} {
            lappend lines $line
            set line $word
        } else {
            set line [string trim "$line $word"]
        }
    }
    lappend lines $line
    join $lines "\n"
}

set hold_rows [list {mode corner "WNS before" "WNS after" "TNS before" "TNS after" "under 20 ps before" "under 20 ps after"}]
set slew_rows [list {mode corner "worst before" "worst after" "pins over before" "pins over after"}]
set setup_rows [list {mode corner "WNS before" "WNS after" "TNS before" "TNS after"}]
foreach mode $modes {
    foreach corner $corners {
        set scene ${mode}_$corner
        lassign [pair $scene hold_wns] wns_before wns_after
        lassign [pair $scene hold_tns] tns_before tns_after
        lassign [pair $scene hold_near %d] near_before near_after
        lappend hold_rows [list $mode $corner $wns_before $wns_after $tns_before $tns_after $near_before $near_after]
        lassign [pair $scene slew_worst] worst_before worst_after
        lassign [pair $scene slew_pins %d] pins_before pins_after
        lappend slew_rows [list $mode $corner $worst_before $worst_after $pins_before $pins_after]
        lassign [pair $scene setup_wns] wns_before wns_after
        lassign [pair $scene setup_tns] tns_before tns_after
        lappend setup_rows [list $mode $corner $wns_before $wns_after $tns_before $tns_after]
    }
}
set group_rows [list {mode paths "WNS before" "WNS after" "TNS before" "TNS after"}]
foreach mode $modes {
    foreach {group label} $groups {
        lassign [pair ${mode}_slow setup_wns_$group] wns_before wns_after
        lassign [pair ${mode}_slow setup_tns_$group] tns_before tns_after
        lappend group_rows [list $mode $label $wns_before $wns_after $tns_before $tns_after]
    }
}

set added_rows [list {cell master "x (um)" "y (um)" "net served" "for"}]
foreach entry $added {
    lassign $entry name master x y net purpose
    lappend added_rows [list [literal $name] $master $x $y [literal $net] $purpose]
}
set resized_rows [list {cell from to for}]
foreach entry $resized {
    lassign $entry name from to purpose
    lappend resized_rows [list [literal $name] $from $to $purpose]
}
set moved_rows [list {cell "distance (um)"}]
foreach entry $moved {
    lassign $entry name distance
    lappend moved_rows [list [literal $name] $distance]
}

# RECORD
set lines [list \
    ".. Written by eco/record.tcl (make eco-record) from the ECO stage's change list and figures." \
    "" \
    "ECO record" \
    "==========" \
    "" \
    [wrap "This record is generated by ``eco/record.tcl`` from the ECO stage's change list and from\
        timing sessions of one mode and one corner each, read in the order that sign-off reads them.\
        Both columns are timed under the industrial constraints ($hold_uncertainty ps hold uncertainty,\
        $slew_limit ns transition), before on the commercial layout and after on the ECO's layout,\
        each on its own extraction."] \
    "" \
    [wrap [format "The ECO added %d cells and resized %d of %d instances (%.2f%%, against 2%%). %s, and\
        routed %d nets again in %d rounds with %d router violations left." \
        [llength $added] [llength $resized] $change(instances) $share \
        [expr {[llength $moved] ? "It moved no existing cell but [llength $moved] of the resized ones, to legalize them"
            : "It moved no existing cell"}] \
        $change(nets) $change(routing_rounds) $change(router_violations)]] \
    "" \
    "Cells added" \
    "-----------" \
    ""]
if {[llength $added]} {
    lappend lines [table $added_rows] ""
} else {
    lappend lines "None." ""
}
lappend lines "Cells resized" "-------------" ""
if {[llength $resized]} {
    lappend lines [table $resized_rows] ""
} else {
    lappend lines "None." ""
}
lappend lines "Cells moved" "-----------" ""
if {[llength $moved]} {
    lappend lines "Resized cells that the placer moved to legalize:" "" [table $moved_rows] ""
} else {
    lappend lines "None. Every existing cell stayed where it was, resized ones included." ""
}
lappend lines "Hold" "----" "" \
    "Slack in ns under $hold_uncertainty ps of uncertainty, with the endpoints under 20 ps." "" \
    [table $hold_rows] "" \
    "Transition" "----------" "" "Worst slew in ns, and pins over their limit ($slew_limit ns on core nets)." "" \
    [table $slew_rows] "" \
    "Setup" "-----" "" "Slack in ns." "" [table $setup_rows] "" \
    "Setup on the SRAM and transpose paths" "-------------------------------------" "" \
    [wrap "Slack in ns at the slow corner, on paths into and out of the eight SRAMs and the transpose\
        arrays of the forward and inverse transforms (``u_fwd_ord`` and ``u_fwd_bd`` lines,\
        ``u_inv_transform`` array entries)."] "" \
    [table $group_rows] "" \
    [wrap "Setup figures are compared to the picosecond. Every wire routed again changes the coupling\
        of the unchanged nets beside it, clock nets among them, so a few figures move by a fraction\
        of a picosecond either way. [expr {[llength $small] ? "These fell by less than 1 ps:\
        [join $small {, }]." : "None fell."}]"] "" \
    "Verdict" "-------" "" \
    [wrap [expr {[llength $faults] ? "Failed: [join $faults {; }]." : "No hold end or slew limit is missed in any\
        mode or corner, and no setup figure at the slow corner fell by 1 ps or more, over all paths or on any\
        group."}]]

set file [open $record_path w]
puts $file [join $lines "\n"]
close $file

puts "record: $record_path"
foreach fault $faults {
    puts "FAIL eco-record: $fault"
}
exit [expr {[llength $faults] > 0}]
