source [file join [file dirname [info script]] .. flow settings.tcl]

set corners {slow fast}
define_corners {*}$corners
foreach corner $corners {
    set corner_name [string toupper $corner]
    foreach lib [concat $::env(${corner_name}_LIB) $::env(${corner_name}_MACRO_LIBS)] {
        read_liberty -corner $corner $lib
    }
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach macro_lef $::env(MACRO_LEFS) {
    read_lef $macro_lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# PARASITICS
# Sign-off's extracted parasitics where a run left them, else the placement's estimate.
source $::env(PLATFORM_DIR)/setRC.tcl
set source "placement estimate"
if {[info exists ::env(CHECK_SPEF_DIR)] && [file isdirectory $::env(CHECK_SPEF_DIR)]} {
    set source "extracted parasitics"
    foreach corner $corners {
        set files [glob -nocomplain [file join $::env(CHECK_SPEF_DIR) "*${corner}*.spef"]]
        if {[llength $files] != 1} {
            puts "FAIL parasitics: [llength $files] SPEF files for the $corner corner in $::env(CHECK_SPEF_DIR)"
            exit 1
        }
        read_spef -corner $corner [lindex $files 0]
    }

    # Parasitics of another layout leave most drivers partly unannotated.
    with_output_to_variable annotation { report_parasitic_annotation }
    if {![regexp {Found (\d+) partially unannotated} $annotation -> partial] || $partial > 0} {
        puts "FAIL parasitics: the SPEF files do not fit [file tail $::env(CHECK_DEF)]"
        puts [string trim $annotation]
        exit 1
    }
} else {
    estimate_parasitics -placement
}
puts "lead: [file tail $::env(CHECK_DEF)], $source"

# Midway between the early and late arrival of the rising clock edge at a pin.
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 5 $pin]
    foreach line [split $text "\n"] {
        if {[regexp {^\(\S+ \^\) r ([-\d.]+):([-\d.]+)} [string trim $line] -> early late]} {
            return [expr {($early + $late) / 2.0}]
        }
    }
    return ""
}

# REGISTERS OF THE CORE CLOCK
set register_clocks [dict create]
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell ref_name] eq $::env(CLOCK_GATE_CELL)} {
        continue
    }
    dict set register_clocks [get_full_name $pin] $pin
}

# LEAD AT EACH MACRO
# The lead is the mean clock arrival at the registers that launch into a macro or
# capture from it, less the arrival at each of the macro's clock pins. It is a
# design setting aimed at the slow corner and reported here at both corners; the
# setup and hold that it serves are timed by sign-off.
set failed 0
set count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr count
    set cell [get_cells [$inst getName]]
    set registers {}
    foreach pin [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -flat] {
        if {[dict exists $register_clocks [get_full_name $pin]]} {
            lappend registers [get_full_name $pin]
        }
    }
    foreach pin [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only -flat] {
        set name "[file dirname [get_full_name $pin]]/CLK"
        if {[dict exists $register_clocks $name]} {
            lappend registers $name
        }
    }
    set registers [lsort -unique $registers]
    if {[llength $registers] == 0} {
        puts "FAIL [$inst getName]: no register of core_clk exchanges data with it"
        set failed 1
        continue
    }
    foreach corner $corners {
        set arrivals {}
        foreach name $registers {
            set arrival [clock_arrival [dict get $register_clocks $name] $corner]
            if {$arrival eq ""} {
                puts "FAIL $name at $corner: no clock arrives"
                set failed 1
                continue
            }
            lappend arrivals $arrival
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / max(1, [llength $arrivals])}]
        foreach clock_pin $sram_clock_pins {
            set arrival [clock_arrival [sta::find_pin "[$inst getName]/$clock_pin"] $corner]
            if {$arrival eq ""} {
                puts "FAIL [$inst getName]/$clock_pin at $corner: no clock arrives"
                set failed 1
                continue
            }
            set lead [expr {$mean - $arrival}]
            puts [format "lead %-26s %-5s %-4s %6.3f ns (registers %6.3f ns over %d, pin %6.3f ns)" \
                [$inst getName] $clock_pin $corner $lead $mean [llength $arrivals] $arrival]
        }
    }
}
if {$count == 0} {
    puts "FAIL no SRAM macro in the design"
    exit 1
}
if {$failed} {
    puts "lead: FAIL, the lead could not be measured at every macro"
    exit 1
}
puts "lead: measured at all $count macros at both corners"
