# Usage: tclsh test_enable_scan_en_only.tcl NETLIST CLOCK_GATE_CELL OUTPUT
# Writes a copy of a routed netlist whose clock gates take scan_en alone on their
# test enable: the or2 that joins scan_en and test_mode gets its test_mode input
# moved onto its scan_en net, as the metal-only change of release 1.2 does.
lassign $argv netlist_path gate_cell output_path

proc fail {message} {
    puts stderr "test_enable_scan_en_only: $message"
    exit 1
}

# CELLS AND NETS
set file [open $netlist_path]
set text [read $file]
close $file

set drivers [dict create]
set sce_nets {}
foreach {statement cell name pins} [regexp -all -inline {\n (sg13g2_\w+) (\\\S+ |\S+) ?\(([^;]*)\);} $text] {
    set connections [dict create]
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
        dict set connections $pin [string trim $net]
    }
    if {$cell eq $gate_cell} {
        lappend sce_nets [dict get $connections SCE]
    }
    foreach output {X Y} {
        if {[dict exists $connections $output]} {
            dict set drivers [dict get $connections $output] [list $cell [string trim $name] $connections]
        }
    }
}
if {[llength $sce_nets] == 0} {
    fail "no $gate_cell in $netlist_path"
}

# Follows a net back through buffers and inverters to the cell that drives it.
proc source_cell {net} {
    global drivers
    while {[dict exists $drivers $net]} {
        lassign [dict get $drivers $net] cell name connections
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
            return [list $cell $name $connections]
        }
        set net [dict get $connections A]
    }
    return [list port $net {}]
}

# TEST ENABLE
set or_cells [dict create]
foreach net [lsort -unique $sce_nets] {
    lassign [source_cell $net] cell name connections
    if {![string match sg13g2_or2_* $cell]} {
        fail "the test enable net $net comes from $cell $name, not an or2"
    }
    dict set or_cells $name [list $cell $connections]
}
if {[dict size $or_cells] != 1} {
    fail "the test enables come from [dict size $or_cells] or2 cells: [dict keys $or_cells]"
}
lassign [lindex [dict values $or_cells] 0] cell connections
set name [lindex [dict keys $or_cells] 0]
set inputs [dict create]
foreach pin {A B} {
    lassign [source_cell [dict get $connections $pin]] source port
    if {$source ne "port"} {
        fail "input $pin of $name comes from $source $port, not a port"
    }
    dict set inputs $port $pin
}
if {![dict exists $inputs scan_en] || ![dict exists $inputs test_mode]} {
    fail "the inputs of $name come from [dict keys $inputs], not scan_en and test_mode"
}
set scan_pin [dict get $inputs scan_en]
set test_pin [dict get $inputs test_mode]
set scan_net [dict get $connections $scan_pin]
set test_net [dict get $connections $test_pin]

# EDIT
set pattern "\n $cell [string map {\\ \\\\ . \\. $ \\$ [ \\[ ] \\]} $name]\\s*\\(\[^;\]*\\);"
if {![regexp -indices $pattern $text range]} {
    fail "cannot find $name again"
}
set statement [string range $text {*}$range]
set edited [string map [list ".$test_pin\($test_net\)" ".$test_pin\($scan_net\)"] $statement]
if {$edited eq $statement} {
    fail "cannot move pin $test_pin of $name"
}
set file [open $output_path w]
puts -nonewline $file [string replace $text {*}$range $edited]
close $file
puts "test_enable_scan_en_only: $name ($cell) pin $test_pin moved from $test_net to $scan_net"
