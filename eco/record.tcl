lassign $argv before_path after_path changes_path record_path

proc read_pairs {path} {
    set file [open $path]
    set pairs [dict create]
    foreach line [split [read $file] "\n"] {
        if {[llength $line] >= 2} {
            dict lappend pairs [lindex $line 0] [lrange $line 1 end]
        }
    }
    close $file
    return $pairs
}
proc figure {pairs key} {
    lindex [dict get $pairs $key] 0 0
}

set before [read_pairs $before_path]
set after [read_pairs $after_path]
set changes [read_pairs $changes_path]
set added [expr {[dict exists $changes added] ? [dict get $changes added] : {}}]
set resized [expr {[dict exists $changes resized] ? [dict get $changes resized] : {}}]
set moved [expr {[dict exists $changes moved] ? [dict get $changes moved] : {}}]
set instances [figure $changes instances]
set share [expr {100.0 * ([llength $added] + [llength $resized]) / $instances}]

# VERDICT
# After the ECO no hold end or slew limit may be missed, and setup at the slow
# corner may not fall in either mode.
set faults {}
if {[figure $after hold_violations] > 0} {
    lappend faults "[figure $after hold_violations] hold endpoints missed"
}
if {[figure $after slew_pins] > 0} {
    lappend faults "[figure $after slew_pins] pins over a slew limit"
}
foreach key {setup_wns_func setup_tns_func setup_wns_shift setup_tns_shift} {
    if {[figure $after $key] < [figure $before $key] - 1e-4} {
        lappend faults [format "%s fell from %.4f to %.4f ns" $key [figure $before $key] [figure $after $key]]
    }
}
if {$share > 2.0} {
    lappend faults [format "%.2f%% of the instances changed" $share]
}

# TABLE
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

set rows [list {figure before after}]
foreach {label key} {
    "setup WNS, func, slow (ns)" setup_wns_func
    "setup TNS, func, slow (ns)" setup_tns_func
    "setup WNS, shift, slow (ns)" setup_wns_shift
    "setup TNS, shift, slow (ns)" setup_tns_shift
    "hold WNS, both modes and corners (ns)" hold_wns
    "worst transition (ns)" slew_worst
} {
    lappend rows [list $label [format %.3f [figure $before $key]] [format %.3f [figure $after $key]]]
}
foreach {label key} {
    "hold endpoints missed" hold_violations
    "hold endpoints under 20 ps" hold_near
    "pins over a slew limit" slew_pins
} {
    lappend rows [list $label [figure $before $key] [figure $after $key]]
}

set cells [list {cell change master}]
foreach entry $added {
    lappend cells [list [lindex $entry 0] added [lindex $entry 1]]
}
foreach entry $resized {
    lappend cells [list [lindex $entry 0] resized "[lindex $entry 1] to [lindex $entry 2]"]
}
foreach entry $moved {
    lappend cells [list [lindex $entry 0] moved ""]
}

set file [open $record_path w]
puts $file "ECO record\n==========\n"
puts $file [format "The ECO added %d cells and resized %d of %d instances (%.2f%%, limit 2%%), and moved %d to legalize." \
    [llength $added] [llength $resized] $instances $share [llength $moved]]
puts $file [format "It routed %d nets again, with %d router violations left, in %d s." \
    [figure $changes nets] [figure $changes router_violations] [figure $changes seconds]]
puts $file "Both columns are timed under the industrial constraints, each on its own layout's extraction.\n"
puts $file [table $rows]
puts $file ""
if {[llength $cells] > 1} {
    puts $file [table $cells]
    puts $file ""
}
puts $file [expr {[llength $faults] ? "Failed: [join $faults {; }]." : "No hold, slew or setup figure is worse than allowed."}]
close $file

puts "record: $record_path"
foreach fault $faults {
    puts "FAIL eco-record: $fault"
}
exit [expr {[llength $faults] > 0}]
