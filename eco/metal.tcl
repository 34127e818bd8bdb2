source [file join [file dirname [info script]] .. flow settings.tcl]

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)

proc driver_term {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

proc input_terms {inst} {
    set terms {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            lappend terms $term
        }
    }
    return $terms
}

proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    regexp {^sg13g2_(inv|clkinv)_} [[$inst getMaster] getName]
}

# The cell behind a net's buffers and inverters, and whether they invert.
proc source_of {net} {
    set inverted 0
    while 1 {
        set term [driver_term $net]
        if {$term eq ""} {
            return [list "" $net $inverted]
        }
        set inst [$term getInst]
        if {![is_repeater $inst]} {
            return [list $inst $net $inverted]
        }
        set inverted [expr {$inverted ^ [is_inverter $inst]}]
        set net [[lindex [input_terms $inst] 0] getNet]
    }
}

# TEST ENABLE SOURCE
# Every clock gate's test enable must come from one OR cell through buffers
# and inverters that do not invert.
set gates 0
set roots [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
        continue
    }
    incr gates
    lassign [source_of [[$inst findITerm $scan_enable_pin] getNet]] root net inverted
    if {$root eq "" || $inverted} {
        error "metal: the test enable of [$inst getName] does not come from a cell without inversion"
    }
    dict set roots [$root getName] $root
}
if {[dict size $roots] != 1} {
    error "metal: the test enables of $gates clock gates come from [dict size $roots] cells: [dict keys $roots]"
}
set or_cell [lindex [dict values $roots] 0]
set or_master [[$or_cell getMaster] getName]
if {![regexp {^sg13g2_or2_} $or_master]} {
    error "metal: the test enable comes from [$or_cell getName] ($or_master), not a two-input OR"
}
puts "metal: $gates clock gates take their test enable from [$or_cell getName] ($or_master)"

# The OR's test_mode input is the port's own net, and its other input must be
# scan_en through buffers that do not invert.
set test_net [[$block findBTerm test_mode] getNet]
set scan_port_net [[$block findBTerm scan_en] getNet]
set test_term ""
set scan_term ""
foreach term [input_terms $or_cell] {
    if {[$term getNet] eq $test_net} {
        set test_term $term
    } else {
        set scan_term $term
    }
}
if {$test_term eq "" || $scan_term eq ""} {
    error "metal: [$or_cell getName] has no input on test_mode beside another input"
}
set scan_net [$scan_term getNet]
lassign [source_of $scan_net] scan_root scan_source inverted
if {$scan_root ne "" || $scan_source ne $scan_port_net || $inverted} {
    error "metal: [$or_cell getName]/[[$scan_term getMTerm] getName] is not on the scan_en tree"
}

# RECONNECTION
# The OR's test_mode pin joins its scan_en pin, so the cell passes scan_en.
set test_pin [[$test_term getMTerm] getName]
set scan_pin [[$scan_term getMTerm] getName]
global_route -start_incremental
$test_term disconnect
$test_term connect $scan_net
puts "metal: [$or_cell getName]/$test_pin moved from [$test_net getName] to [$scan_net getName], beside $scan_pin"

# ROUTING
# Only the two nets whose pins changed lose their wires.
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
foreach net [list $test_net $scan_net] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# The router moves wires of other nets to make way unless they are named as
# its first nets, which give way last.
set held {}
foreach net [$block getNets] {
    if {$net ne $test_net && $net ne $scan_net && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        lappend held [$net getName]
    }
}
puts "metal: [llength $held] other routed nets held"

set layers [split $signal_layers -]
set_thread_count $::env(ECO_ROUTE_THREADS)
detailed_route -bottom_routing_layer [lindex $layers 0] -top_routing_layer [lindex $layers 1] \
    -first_nets $held -output_drc [file join $stage_dir route_drc.rpt] -verbose 1

# CHECKS
set drc_file [file join $stage_dir route_check.rpt]
detailed_route -check_only -output_drc $drc_file
set file [open $drc_file]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
set antennas [check_antennas -report_file [file join $stage_dir antenna.rpt]]
puts "metal: $markers router violations, $antennas antenna violations"
if {$markers || $antennas} {
    error "metal: violations left after routing"
}

write_db [file join $stage_dir metal.odb]
write_def [file join $stage_dir metal.def]
