source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach macro_lef $::env(MACRO_LEFS) {
    read_lef $macro_lef
}
read_def $::env(CASE_INPUT)
set block [ord::get_db_block]

# Move every clock gate's test enable pin onto the test_mode net.
set test_mode [[$block findBTerm test_mode] getNet]
set changed [list $test_mode]
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
        continue
    }
    set pin [$inst findITerm $scan_enable_pin]
    set net [$pin getNet]
    if {$net ne "NULL"} {
        lappend changed $net
        $pin disconnect
    }
    $pin connect $test_mode
    incr count
}
if {$count == 0} {
    error "case: no $::env(CLOCK_GATE_CELL) in $::env(CASE_INPUT)"
}

# Their old wires no longer fit the nets that lost or gained a pin.
set unrouted 0
foreach net [lsort -unique $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
    }
}
puts "case: $count test enable pins moved onto test_mode, $unrouted nets unrouted"
write_def $::env(CASE_OUTPUT)
