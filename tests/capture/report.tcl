# Usage: tclsh report.tcl SECONDS SLICE_LOG...
set seconds [lindex $argv 0]
set logs [lrange $argv 1 end]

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
        } elseif {[regexp {^capture: slice (\d+) of (\d+), (\d+) patterns, \d+ flops, (\d+) clock gates, at most (\d+) flops} \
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

# RESULT
puts "capture: $observed of $faults faults observed ($gates clock gates), $patterns patterns, $seconds s"
puts "capture: at most $most_unknown flops unknown after a fault-free capture"
foreach fault [lsort $unobserved] {
    puts "capture: unobserved $fault"
}
if {[llength $unobserved] > 0} {
    puts "CAPTURE FAIL"
    exit 1
}
puts "CAPTURE PASS"
