# Usage: tclsh report.tcl SECONDS EXCEPTIONS SOLVER_RESULTS SLICE_LOG...
# SECONDS holds the time of each stage: the random run, then the solver and the
# run with the targeted patterns, if they ran.
set logs [lassign $argv seconds exceptions_path results_path]

proc fail {message} {
    puts "capture: $message"
    puts "CAPTURE FAIL"
    exit 1
}

# SLICES
# Every slice must end with its summary line, and together they must report
# every fault exactly once.
set observed 0
set unobserved {}
set reported [dict create]
set slices_seen [dict create]
set patterns ""
set gates ""
set most_unknown 0
foreach log $logs {
    set summary 0
    set file [open $log]
    while {[gets $file line] >= 0} {
        if {[regexp {^capture: observed (\S+ stuck-at-[01]) by pattern \d+$} $line -> fault]} {
            incr observed
            dict incr reported $fault
        } elseif {[regexp {^capture: unobserved (\S+ stuck-at-[01])$} $line -> fault]} {
            lappend unobserved $fault
            dict incr reported $fault
        } elseif {[regexp {^capture: slice (\d+) of (\d+), (\d+ patterns \(\d+ random, \d+ targeted\)), \d+ flops, (\d+) clock gates, at most (\d+) flops} \
                       $line -> slice slices patterns gates unknown]} {
            set summary 1
            dict set slices_seen $slice $slices
            set most_unknown [expr {max($most_unknown, $unknown)}]
        } elseif {[regexp {^capture:|rror|ERROR|atal} $line]} {
            fail "unexpected line in $log: $line"
        }
    }
    close $file
    if {!$summary} {
        fail "$log has no summary line"
    }
}
if {[dict size $slices_seen] != [llength $logs] || [lsort -unique [dict values $slices_seen]] ne [llength $logs]} {
    fail "[llength $logs] logs do not hold one slice each of [llength $logs]"
}
set faults [expr {2 * $gates}]
if {[dict size $reported] != $faults || [lsort -unique [dict values $reported]] ne 1} {
    fail "[dict size $reported] distinct faults reported, $faults expected, each once"
}

# EXCEPTIONS
# A listed fault is excepted only while its proof holds on this netlist, and a
# fault that the simulation observes cannot be one.
set results [dict create]
set file [open $results_path]
while {[gets $file line] >= 0} {
    if {[regexp {^(search|proof) (\S+ stuck-at-[01]) (\S+)$} $line -> kind fault result]} {
        dict set results $kind $fault $result
    } else {
        fail "unexpected line in $results_path: $line"
    }
}
close $file
set excepted {}
set file [open $exceptions_path]
while {[gets $file line] >= 0} {
    if {[string trim $line] eq "" || [string match #* $line]} {
        continue
    }
    if {![regexp {^(\S+ stuck-at-[01])\s+\S} $line -> fault]} {
        fail "an exception needs a fault and its reason: $line"
    }
    if {![dict exists $reported $fault]} {
        fail "exception $fault is not a fault of this netlist"
    }
    if {![dict exists $results proof $fault] || [dict get $results proof $fault] ne "holds"} {
        fail "the proof of exception $fault does not hold"
    }
    if {$fault ni $unobserved} {
        fail "exception $fault is observed"
    }
    lappend excepted $fault
}
close $file

# RESULT
set stages [lmap name {random solver targeted} time $seconds {expr {$time eq "" ? [continue] : "$name $time s"}}]
puts "capture: $observed of $faults faults observed ($gates clock gates), $patterns, [tcl::mathop::+ {*}$seconds] s\
    ([join $stages {, }])"
puts "capture: at most $most_unknown flops unknown after a fault-free capture"
foreach fault [lsort $excepted] {
    puts "capture: excepted $fault, proved unobservable"
}
set failed 0
foreach fault [lsort $unobserved] {
    if {$fault in $excepted} {
        continue
    }
    set note ""
    if {[dict exists $results search $fault]} {
        set note [expr {[dict get $results search $fault] eq "found" ? " (targeted pattern not observed)" \
            : " (no pattern with the SRAM read data unknown)"}]
    }
    puts "capture: unobserved $fault$note"
    incr failed
}
if {$failed > 0} {
    puts "CAPTURE FAIL"
    exit 1
}
puts "CAPTURE PASS"
