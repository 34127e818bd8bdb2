source [file join [file dirname [info script]] load.tcl]
flow_hook scan

# SCAN ENABLE
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
}

# FLOPS TO SCAN FLOPS
# The scan twin keeps every pin of the flop and adds the scan data and scan enable
# pins. The scan data pins stay open until the chains are stitched after placement.
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $scan_twins [$master getName]]} {
        continue
    }
    set twin [$db findMaster [dict get $scan_twins [$master getName]]]
    set name [$inst getName]
    set connections {}
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} {
            lappend connections [[$term getMTerm] getName] [$term getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm $scan_enable_pin] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops replaced by scan flops"

# A flop type without a twin in the list would stay out of the chains.
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [$inst findITerm $scan_data_pin] eq "NULL"
        && [$master findMTerm GCLK] eq "NULL"} {
        lappend left [$master getName]
    }
}
if {[llength $left]} {
    error "scan: [llength $left] flops have no scan twin: [lsort -unique $left]"
}

# The scan enable gets its own buffer tree once the chains are stitched. Until then
# no repair may buffer it.
$scan_enable setDoNotTouch 1

flow_save scan
