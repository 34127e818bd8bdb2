# Usage: tclsh prepare_netlist.tcl NETLIST CLOCK_GATE_CELL OUTPUT_FOLDER
lassign $argv netlist_path gate_cell output_folder

proc fail {message} {
    puts stderr "prepare_netlist: $message"
    exit 1
}

# The scan flops and the clock gates take the bench's own models, numbered in
# netlist order. Cells without function (fill, decap, antenna diodes) are left
# out to speed up the simulation. Any other sequential cell would run on a model
# without deposit or readout, so it stops the run.
# The SRAM macros are left out too, so their read data nets float and read as
# unknown in every capture. A model would keep read data from one run to the
# next and give the fault-free and faulty runs different histories.
set flops {}
set gates {}
set macros 0
set input [open $netlist_path]
set output [open [file join $output_folder netlist.v] w]
set skipping 0
while {[gets $input line] >= 0} {
    if {$skipping} {
        if {[string match {*);} $line]} {
            set skipping 0
        }
        continue
    }
    if {![regexp {^ (\S+) (\\\S+ |\S+) ?\(} $line -> cell name]} {
        puts $output $line
        continue
    }
    set name [string trim [string trimleft $name \\]]
    if {[regexp {^sg13g2_(fill|decap|antenna)} $cell]} {
        set skipping [expr {![string match {*);} $line]}]
    } elseif {[regexp {^sg13g2_sdfrbpq_\d+$} $cell]} {
        regsub "^ $cell " $line " capture_scan_flop #(.INDEX([llength $flops])) " line
        lappend flops $name
        puts $output $line
    } elseif {$cell eq $gate_cell} {
        regsub "^ $cell " $line " capture_clock_gate #(.INDEX([llength $gates])) " line
        lappend gates $name
        puts $output $line
    } elseif {[regexp {^sg13g2_(sdf|df|dlh|dll|sighold|lgcp|slgcp)} $cell]} {
        fail "$name is a $cell, which the capture bench does not model"
    } elseif {![string match sg13g2_* $cell]} {
        set skipping [expr {![string match {*);} $line]}]
        incr macros
    } else {
        puts $output $line
    }
}
close $input
close $output

if {[llength $flops] == 0} {
    fail "no scan flops in $netlist_path"
}
if {[llength $gates] == 0} {
    fail "no $gate_cell in $netlist_path"
}

# DESIGN PACKAGE
set file [open [file join $output_folder capture_design.sv] w]
puts $file "`timescale 1ns/1ps"
puts $file "package capture_design;"
puts $file "  localparam int FLOPS = [llength $flops];"
puts $file "  localparam int GATES = [llength $gates];"
puts $file "  localparam string GATE_NAMES \[GATES\] = '\{"
puts $file "    \"[join $gates "\",\n    \""]\""
puts $file "  \};"
puts $file "endpackage"
close $file

set file [open [file join $output_folder flops.txt] w]
set index 0
foreach name $flops {
    puts $file "$index $name"
    incr index
}
close $file
puts "prepare_netlist: [llength $flops] scan flops, [llength $gates] clock gates ($gate_cell), $macros macros left out"
