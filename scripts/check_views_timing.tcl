# One corner a session, so that the delays come from this corner's libraries alone.
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach macro_lef $::env(MACRO_LEFS) {
    read_lef $macro_lef
}
read_def $::env(CHECK_DEF)
read_spef $::env(CHECK_SPEF)

# CONSTRAINTS
# The view's functional constraints without set_driving_cell, as the timing
# model was written from them.
set file [open $::env(CHECK_SDC)]
set lines [split [string map [list "\\\n" " "] [read $file]] "\n"]
close $file
set file [open $::env(CHECK_MODEL_SDC) w]
puts $file [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
close $file
read_sdc $::env(CHECK_MODEL_SDC)

# SIDE INPUTS
# The model times each input with every other input at the design's max
# transition, so that its arcs hold for any driver within the limit, and the
# own timing does the same. The input under test stays at 0 ns, the model's
# first table point.
set max_transition {}
foreach line $lines {
    regexp {^\s*set_max_transition\s+(\S+)\s+\[current_design\]} $line -> max_transition
}
if {$max_transition eq {}} {
    error "no max transition on the design in $::env(CHECK_SDC)"
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
        lappend data_inputs $port
    }
}
if {[llength $clock_ports] == 0 || [llength $data_inputs] == [llength [all_inputs]]} {
    error "no clock port found among the inputs"
}
set_input_transition $max_transition $data_inputs

set loads {}
foreach line $lines {
    if {[regexp {^\s*set_load\s+-pin_load\s+(\S+)\s+\[get_ports\s+\{?([^\s\}]+)\}?\]} $line -> load port]} {
        dict set loads $port $load
    }
}

set table [open $::env(CHECK_TIMING) w]
set report_file $::env(CHECK_REPORT)
close [open $report_file w]

# Reads one path from report_checks into a dict: start and end, the clock
# edges, the pins of the launch and capture sections with their times, the
# data arrival and the library check. It is empty where no path exists.
proc path_figures {args} {
    set file $::env(CHECK_REPORT).path
    report_checks {*}$args -format full_clock_expanded -digits 6 -no_line_splits > $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    set log [open $::env(CHECK_REPORT) a]
    puts $log "# report_checks $args"
    puts $log $text
    close $log

    set figures {}
    if {[regexp {No paths found} $text]} {
        return $figures
    }
    regexp -line {^Startpoint: (\S+)} $text -> start
    regexp -line {^Endpoint: (\S+)} $text -> end
    dict set figures startpoint $start
    dict set figures endpoint $end
    set section launch
    set number {(-?[0-9]+\.[0-9]+)}
    foreach line [split $text "\n"] {
        if {[regexp "^\\s*$number\\s+$number\\s+clock (\\S+) \\((rise|fall) edge\\)" $line -> delay time clock edge]} {
            if {![dict exists $figures ${section}_edge]} {
                dict set figures ${section}_edge $time
            }
        } elseif {[regexp "^\\s*$number\\s+$number\\s+(\\^|v) (\\S+) \\(\\S+\\)" $line -> delay time transition pin]} {
            dict lappend figures ${section}_pins $pin $time
        } elseif {[regexp "^\\s*$number\\s+data arrival time" $line -> time] && $section eq "launch"} {
            dict set figures arrival $time
            set section capture
        } elseif {[regexp "^\\s*$number\\s+$number\\s+library (setup|hold) time" $line -> delay time role]} {
            dict set figures library [expr {$role eq "setup" ? -$delay : $delay}]
        }
    }
    return $figures
}

proc figure {value} {
    format %.6f $value
}

# INPUT CHECKS
# The model's setup and hold arcs carry the constraints' derates, because a
# parent applies none to a check. Setup is the data path to the register plus
# its setup time less the capture clock path, hold the capture clock path plus
# the hold time less the data path.
foreach port $::env(CHECK_INPUTS) {
    set found 0
    set_input_transition 0 [get_ports $port]
    foreach clock [all_clocks] {
        set clock_pin [get_full_name [get_property $clock sources]]
        foreach check {setup hold} delay {max min} {
            foreach edge {rise fall} {
                set figures [path_figures -${edge}_from [get_ports $port] -to $clock -path_delay $delay]
                if {$figures eq {}} {
                    continue
                }
                set found 1
                set data [expr {[dict get $figures arrival] - [dict get [dict get $figures launch_pins] $port]}]
                set latency [expr {[lindex [dict get $figures capture_pins] end] - [dict get $figures capture_edge]}]
                set library [dict get $figures library]
                if {$check eq "setup"} {
                    set value [expr {$data + $library - $latency}]
                } else {
                    set value [expr {$latency + $library - $data}]
                }
                set slew [get_property [get_ports $port] slew_${delay}_${edge}]
                set clock_slew [get_property [get_ports $clock_pin] slew_[expr {$check eq "setup" ? "min" : "max"}]_rise]
                puts $table "arc port=$port clock_pin=$clock_pin check=$check edge=$edge value=[figure $value]\
                    data=[figure $data] clock=[figure $latency] library=[figure $library]\
                    slew=[figure $slew] clock_slew=[figure $clock_slew] endpoint=[dict get $figures endpoint]"
            }
        }
    }
    if {!$found} {
        puts $table "missing port=$port"
    }
    set_input_transition $max_transition [get_ports $port]
}

# OUTPUT DELAYS
# The model's clock-to-output arcs carry no derate, since a parent derates
# them as it does any cell arc. They are read once with the constraints'
# derates and once without, and the model is held to the second.
proc output_delays {label} {
    foreach port $::env(CHECK_OUTPUTS) {
        set found 0
        foreach clock [all_clocks] {
            set clock_pin [get_full_name [get_property $clock sources]]
            foreach delay {max min} {
                foreach edge {rise fall} {
                    set figures [path_figures -from $clock -${edge}_to [get_ports $port] -path_delay $delay]
                    if {$figures eq {}} {
                        continue
                    }
                    set found 1
                    set value [expr {[dict get $figures arrival] - [dict get $figures launch_edge]}]
                    set clock_slew [get_property [get_ports $clock_pin] slew_${delay}_rise]
                    set load [dict get [dict merge [list $port 0.0] $::loads] $port]
                    puts $::table "$label port=$port clock_pin=$clock_pin check=$delay edge=$edge value=[figure $value]\
                        clock_slew=[figure $clock_slew] load=[figure $load] startpoint=[dict get $figures startpoint]"
                }
            }
        }
        if {!$found && $label eq "arc"} {
            puts $::table "missing port=$port"
        }
    }
}

# Derates on single cells or nets would stay in place, so they stop the check.
if {[lsearch -regexp $lines {^\s*set_timing_derate\s.*\[}] >= 0} {
    error "derates on objects in $::env(CHECK_SDC) cannot be set aside"
}
output_delays derated
foreach type {{} -cell_check} {
    set_timing_derate {*}$type -early 1.0
    set_timing_derate {*}$type -late 1.0
}
output_delays arc

close $table
file delete $report_file.path
