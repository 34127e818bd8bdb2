lassign $argv commercial_11 commercial_12 industrial_11 industrial_12 metal_log mask_report test_enable_dir \
    capture_11 capture_commercial capture_industrial record_path
source [file join [file dirname [info script]] timing.tcl]

set modes {func shift}
set corners {slow typ fast}
set layouts {commercial_11 commercial_12 industrial_11 industrial_12}

proc read_text {path} {
    if {![file exists $path]} {
        error "metal record: no $path"
    }
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# FIGURES
# One mode and corner a session, for each revision before and after.
foreach layout $layouts {
    foreach mode $modes {
        foreach corner $corners {
            set figures($layout,${mode}_$corner) [read_figures [file join [set $layout] ${mode}_$corner.txt]]
        }
    }
}

# CHANGE
set change ""
foreach line [split [read_text $metal_log] "\n"] {
    if {[regexp {^metal: (\S+)/(\S+) moved from (\S+) to (\S+), beside (\S+)$} $line -> cell pin from to other]} {
        set change [list $cell $pin $from $to $other]
    }
    regexp {^metal: (\d+) clock gates take their test enable from (\S+) \((\S+)\)$} $line -> gates - or_master
}
if {$change eq "" || ![info exists gates]} {
    error "metal record: no change found in $metal_log"
}
lassign $change cell pin from to other

# MASKS
set mask_text [read_text $mask_report]
if {![regexp -line {^PASS mask-diff: only metal and via layers differ: (.*)$} $mask_text -> mask_layers]} {
    error "metal record: $mask_report does not pass"
}
if {![regexp -line {^nets: (\d+) rerouted, (\d+) reconnected, \d+ added, \d+ removed of (\d+)$} $mask_text \
        -> rerouted reconnected nets]} {
    error "metal record: no net count in $mask_report"
}
regexp -line {^  rerouted: (.*)$} $mask_text -> rerouted_names
if {![regexp -line {^components: 0 added, 0 removed, 0 changed of (\d+)$} $mask_text -> components]} {
    error "metal record: $mask_report has changed components"
}

# TEST ENABLE TIMING
set test_enable_rows {}
foreach revision {commercial industrial} {
    foreach corner {slow fast} {
        set text [read_text [file join $test_enable_dir ${revision}_$corner.log]]
        foreach check {setup hold} {
            if {![regexp -line "^test enable: $check at $corner, worst slack (\\S+) ns at \\S+$" $text -> slack]} {
                error "metal record: no $check figure in ${revision}_$corner.log"
            }
            set test_enable($revision,$corner,$check) $slack
        }
        if {![regexp -line "^test enable: transition at $corner, worst (\\S+) ns at \\S+$" $text -> slew]} {
            error "metal record: no transition figure in ${revision}_$corner.log"
        }
        set test_enable($revision,$corner,slew) $slew
    }
}

# CAPTURE TEST
foreach {run path} [list release_11 $capture_11 commercial $capture_commercial industrial $capture_industrial] {
    set summaries [regexp -all -inline -line \
        {^capture: (\d+) of (\d+) faults observed \(\d+ clock gates\), (\d+) patterns \((\d+) random, (\d+) targeted\), (\d+) s\M} \
        [read_text $path]]
    if {![llength $summaries]} {
        error "metal record: no capture figures in $path"
    }
    lassign [lrange $summaries end-6 end] - observed faults patterns random targeted seconds
    set capture($run) [list $observed $faults "$random + $targeted" $seconds]
}

# RECORD
proc wrap {text} {
    set lines {}
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne "" && [string length "$line $word"] > 95} {
            lappend lines $line
            set line $word
        } else {
            set line [string trim "$line $word"]
        }
    }
    lappend lines $line
    join $lines "\n"
}

set out [open $record_path w]
puts $out ".. Written by eco/metal_record.tcl (make eco-record) from the metal-only ECO's log, the mask"
puts $out "   comparison, the test enable reports, the capture tests and the figure sessions."
puts $out ""
puts $out "Metal-only ECO of release 1.2"
puts $out "============================="
puts $out ""
puts $out [wrap "The commercial revision of release 1.2 is the routed commercial layout of release 1.1\
    with the clock gates' test enable taken from ``scan_en`` alone. The $gates clock gates take their\
    test enable from ``$cell`` ($or_master). Its pin ``$pin`` moved from ``$from`` to ``$to``, the net\
    of its pin ``$other``. No cell was added, removed, resized or moved ($components components\
    compared), and $rerouted of $nets nets were routed again:\
    [join [lmap name $rerouted_names {format ``%s`` $name}] {, }]."]
puts $out ""
puts $out [wrap "The masks made again are those of the layers that differ between the two GDS files:\
    $mask_layers. Every other layer is the same."]
puts $out ""
puts $out "The industrial revision of release 1.2 is the industrial ECO run again on that layout, and"
puts $out "needs a full mask set, as in release 1.1."
puts $out ""
puts $out "Timing before and after"
puts $out "-----------------------"
puts $out ""
puts $out "Worst setup and hold slack and the worst transition, in ns, from one timing session for each"
puts $out "mode and corner. The commercial revision is timed under its own constraints and the"
puts $out "industrial one under the industrial constraints, each layout on its own extraction."
puts $out ""
set rule "==========  =====  ======  ========  ========  ========  ========  ========  ========"
puts $out $rule
puts $out "revision    mode   corner  setup     setup     hold      hold      slew      slew"
puts $out "                           1.1       1.2       1.1       1.2       1.1       1.2"
puts $out $rule
foreach revision {commercial industrial} {
    foreach mode $modes {
        foreach corner $corners {
            set before $figures(${revision}_11,${mode}_$corner)
            set after $figures(${revision}_12,${mode}_$corner)
            puts $out [format "%-10s  %-5s  %-6s  %-8.3f  %-8.3f  %-8.3f  %-8.3f  %-8.3f  %.3f" $revision $mode $corner \
                [dict get $before setup_wns] [dict get $after setup_wns] [dict get $before hold_wns] \
                [dict get $after hold_wns] [dict get $before slew_worst] [dict get $after slew_worst]]
        }
    }
}
puts $out $rule
puts $out ""
puts $out "In release 1.1 the test enables were constant in both modes and had no setup or hold check. In"
puts $out "release 1.2 the shift constraints time them from ``scan_en``, with these worst figures over"
puts $out "the $gates test enable pins (ns):"
puts $out ""
set rule "==========  ======  ======  ======  =========="
puts $out $rule
puts $out "revision    corner  setup   hold    transition"
puts $out $rule
foreach revision {commercial industrial} {
    foreach corner {slow fast} {
        puts $out [format "%-10s  %-6s  %-6.3f  %-6.3f  %.3f" $revision $corner $test_enable($revision,$corner,setup) \
            $test_enable($revision,$corner,hold) $test_enable($revision,$corner,slew)]
    }
}
puts $out $rule
puts $out ""
puts $out "Capture test"
puts $out "------------"
puts $out ""
puts $out "Stuck-at 0 and stuck-at 1 faults on every clock gate's enable pin, observed in the unloaded"
puts $out "chains after one capture edge (``make capture-test``):"
puts $out ""
set rule "==================  ========  ======  ==================  ========"
puts $out $rule
puts $out "layout              observed  faults  random + targeted   time (s)"
puts $out $rule
foreach {run label} {release_11 "release 1.1" commercial "commercial 1.2" industrial "industrial 1.2"} {
    lassign $capture($run) observed faults patterns seconds
    puts $out [format "%-18s  %-8s  %-6s  %-18s  %s" $label $observed $faults $patterns $seconds]
}
puts $out $rule
close $out
puts "metal record: $record_path"
