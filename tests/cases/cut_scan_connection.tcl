# Usage: tclsh cut_scan_connection.tcl NETLIST OUTPUT
# Leaves the scan data pin of the middle flop among those not fed by a port open.
lassign $argv input_path output_path

set file [open $input_path]
set lines [split [read $file] \n]
close $file

set candidates {}
set index 0
foreach line $lines {
    if {[regexp {^\s*\.SCD\(([^)]*)\)} $line -> net] && ![string match scan_in* $net]} {
        lappend candidates $index
    }
    incr index
}
if {[llength $candidates] == 0} {
    puts stderr "cut: no scan data connection found in $input_path"
    exit 1
}

set target [lindex $candidates [expr {[llength $candidates] / 2}]]
set line [lindex $lines $target]
regexp {\.SCD\(([^)]*)\)} $line -> net
lset lines $target [regsub {\.SCD\([^)]*\)} $line {.SCD()}]

set file [open $output_path w]
puts -nonewline $file [join $lines \n]
close $file
puts "cut: scan data pin on net $net left open, line [expr {$target + 1}]"
