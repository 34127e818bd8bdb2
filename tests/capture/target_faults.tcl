# Usage: tclsh target_faults.tcl NETLIST CLOCK_GATE_CELL MODEL_FOLDER BENCH FAULTS EXCEPTIONS LIBERTY SLICES OUTPUT_FOLDER
lassign $argv netlist_path gate_cell model_folder bench_path faults_path exceptions_path liberty slices output_folder

proc fail {message} {
    puts stderr "target_faults: $message"
    exit 1
}

proc read_file {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# Faults as the bench and the exceptions file name them.
proc read_faults {path} {
    set faults {}
    foreach line [split [read_file $path] \n] {
        set line [string trim $line]
        if {$line eq "" || [string match #* $line]} {
            continue
        }
        if {![regexp {^(\S+)/GATE stuck-at-([01])(\s|$)} $line -> gate value]} {
            fail "cannot read a fault in \"$line\" ($path)"
        }
        lappend faults [list $gate $value]
    }
    return $faults
}

# FLOPS AND INPUTS OF THE BENCH
# The flop numbers are those of the bench model, and the input bits follow the
# concatenation that the bench assigns from its pattern.
set flop_index [dict create]
foreach line [split [string trim [read_file [file join $model_folder flops.txt]]] \n] {
    lassign $line index name
    dict set flop_index $name $index
}
set flop_count [dict size $flop_index]

set bench [read_file $bench_path]
if {![regexp {localparam int INPUT_BITS = (\d+);} $bench -> input_bits]} {
    fail "no INPUT_BITS in $bench_path"
}
if {![regexp {assign \{([^\}]*)\} = inputs;} $bench -> input_list]} {
    fail "no assignment from the pattern's inputs in $bench_path"
}
set input_ports [regexp -all -inline {\w+} $input_list]

# CELLS AND NETS
set text [read_file $netlist_path]
if {![regexp {\nmodule (\w+) } "\n$text" -> top]} {
    fail "no module in $netlist_path"
}
set cells [dict create]
set drivers [dict create]
set loads [dict create]
foreach {- cell name pins} [regexp -all -inline {\n (sg13g2_\w+) (\\\S+ |\S+) ?\(([^;]*)\);} $text] {
    if {[regexp {^sg13g2_(fill|decap|antenna)} $cell]} {
        continue
    }
    set name [string trim [string trimleft $name \\]]
    set connections [dict create]
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
        set net [string trim $net]
        dict set connections $pin $net
        if {$pin in {X Y Q GCLK L_HI L_LO}} {
            dict set drivers $net $name
        } elseif {$net ne ""} {
            dict lappend loads $net [list $name $pin]
        }
    }
    dict set cells $name [list $cell $connections]
}

set ports [dict create]
set port_lines {}
foreach {line direction width port} [regexp -all -inline {\n (input|output) (\[\d+:0\] )?(\w+);} $text] {
    dict set ports $port [expr {$width eq "" ? 1 : [lindex [split [string trim $width {[] }] :] 0] + 1}]
    lappend port_lines [expr {$direction eq "input" ? [string trim $line] : "wire $width$port;"}]
}
set width 0
foreach port $input_ports {
    if {![dict exists $ports $port]} {
        fail "bench input $port is not a port of $netlist_path"
    }
    incr width [dict get $ports $port]
}
if {$width != $input_bits} {
    fail "the bench's inputs hold $width bits, not INPUT_BITS ($input_bits)"
}

proc type {name} {
    global cells
    return [lindex [dict get $cells $name] 0]
}

proc pin {name pin} {
    global cells
    return [dict get [lindex [dict get $cells $name] 1] $pin]
}

# Verilog form of a net, with the space that ends an escaped name.
proc net {name} {
    if {[string index $name 0] eq "\\"} {
        return "$name "
    }
    return $name
}

proc is_flop {name} {
    return [regexp {^sg13g2_sdfrbpq_\d+$} [type $name]]
}

# CLOCK TREE
# A gate's clock comes through buffers from a port or from an upstream gate's
# output. Its registers are the flops reached from its output through buffers,
# directly or through downstream gates, each of which must also be open.
proc upstream_gates {gate} {
    global drivers gate_cell
    set gates {}
    set net [pin $gate CLK]
    while {[dict exists $drivers $net]} {
        set name [dict get $drivers $net]
        if {[type $name] eq $gate_cell} {
            lappend gates $name
            set net [pin $name CLK]
        } elseif {[regexp {^sg13g2_(buf|inv)_} [type $name]]} {
            set net [pin $name A]
        } else {
            fail "the clock of $gate comes from [type $name] $name"
        }
    }
    return $gates
}

proc registers {net through} {
    global cells loads gate_cell
    set found {}
    if {![dict exists $loads $net]} {
        return $found
    }
    foreach load [dict get $loads $net] {
        lassign $load name pin
        if {[regexp {^sg13g2_(buf|inv)_} [type $name]]} {
            foreach output {X Y} {
                if {[dict exists [lindex [dict get $cells $name] 1] $output]} {
                    lappend found {*}[registers [pin $name $output] $through]
                }
            }
        } elseif {[type $name] eq $gate_cell && $pin eq "CLK"} {
            lappend found {*}[registers [pin $name GCLK] [concat $through [list $name]]]
        } elseif {[is_flop $name] && $pin eq "CLK"} {
            lappend found [list $name $through]
        } else {
            fail "the clock net $net reaches pin $pin of [type $name] $name"
        }
    }
    return $found
}

# TARGET MODULES
# Each fault gets a module that holds only the logic in front of its target,
# because the solver is slow on the whole netlist. The flops are cut, and their
# outputs come from one input word, numbered as in the bench model. The clock
# gates and the SRAM macros are left out, so their outputs are undriven.
# The target is 1 where the fault is active and some register behind the gate
# would change on the capture edge. The fault is active when the gate's test
# enable is 0 and its enable is 1 (stuck-at 0) or 0 (stuck-at 1), and every
# gate upstream of it is open.
proc open_term {gate} {
    return "([net [pin $gate GATE]] | [net [pin $gate SCE]])"
}

proc target_module {module gate value} {
    global cells drivers ports port_lines input_ports input_bits flop_index flop_count gate_cell
    set assigns {}
    set changes {}
    set pending {}
    foreach register [registers [pin $gate GCLK] {}] {
        lassign $register flop through
        set index [dict get $flop_index $flop]
        set next "[net [pin $flop SCE]] ? [net [pin $flop SCD]] : [net [pin $flop D]]"
        set change "capture_change_$index"
        lappend assigns [list $change "[net [pin $flop RESET_B]] & (($next) ^ capture_state\[$index\])"]
        foreach pin {SCE SCD D RESET_B} {
            lappend pending [pin $flop $pin]
        }
        foreach downstream $through {
            append change " & [open_term $downstream]"
            lappend pending [pin $downstream GATE] [pin $downstream SCE]
        }
        lappend changes $change
    }
    if {[llength $changes] == 0} {
        fail "no register behind $gate"
    }
    set terms [list "~[net [pin $gate SCE]]" [expr {$value ? "~[net [pin $gate GATE]]" : [net [pin $gate GATE]]}]]
    lappend pending [pin $gate GATE] [pin $gate SCE]
    set upstream_gates [upstream_gates $gate]
    foreach upstream $upstream_gates {
        lappend terms [open_term $upstream]
        lappend pending [pin $upstream GATE] [pin $upstream SCE]
    }

    # Cone of the target
    set nets [dict create]
    set cone [dict create]
    set cut {}
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {[dict exists $nets $net] || [regexp {^capture_} $net]} {
            continue
        }
        dict set nets $net 1
        if {![dict exists $drivers $net]} {
            continue
        }
        set name [dict get $drivers $net]
        if {[dict exists $cone $name]} {
            continue
        }
        if {[is_flop $name]} {
            lappend cut [list $net [dict get $flop_index $name]]
        } elseif {[type $name] ne $gate_cell} {
            dict set cone $name 1
            dict for {pin input} [lindex [dict get $cells $name] 1] {
                if {$input ne ""} {
                    lappend pending $input
                }
            }
        }
    }

    set inputs [lmap line $port_lines {expr {[regexp {^input (\[\d+:0\] )?(\w+);$} $line -> - port] ? $port : [continue]}}]
    set lines [list "module $module (capture_state, [join $inputs {, }]);"]
    lappend lines " input \[[expr {$flop_count - 1}]:0\] capture_state;"
    foreach line $port_lines {
        lappend lines " $line"
    }
    dict for {net -} $nets {
        if {![dict exists $ports $net] && ![regexp {^(\w+)\[\d+\]$} $net] && ![regexp {^\d+'b[01]+$} $net]} {
            lappend lines " wire [net $net];"
        }
    }
    foreach item $cut {
        lassign $item net index
        lappend lines " assign [net $net] = capture_state\[$index\];"
    }
    set number 0
    dict for {name -} $cone {
        set connections [lmap {pin input} [lindex [dict get $cells $name] 1] {string cat ".$pin\([net $input]\)"}]
        lappend lines " [type $name] cell_[incr number] ([join $connections {, }]);"
    }
    foreach item $assigns {
        lassign $item wire expression
        lappend lines " wire $wire;" " assign $wire = $expression;"
    }
    lappend lines " wire \[[expr {[llength $changes] - 1}]:0\] capture_changes;"
    lappend lines " assign capture_changes = {[join $changes ",\n    "]};"
    lappend lines " wire \[[expr {$input_bits - 1}]:0\] capture_inputs;"
    lappend lines " assign capture_inputs = {[join $input_ports {, }]};"
    lappend lines " wire capture_target;"
    lappend lines " assign capture_target = [join $terms { & }] & (|capture_changes);"
    lappend lines "endmodule"
    return [list [join $lines \n] [llength $changes] [dict size $cone] $upstream_gates]
}

# SOLVER SCRIPTS
# Each fault is solved on its own module in a design of its own, since the
# solver slows down as the design grows, and the faults go round the slices.
# Patterns are searched with the SRAM read data unknown, as in the simulation.
# The proof of an exception lets the read data take any value, so that no model
# there means that no capture can observe the fault.
set target_faults [read_faults $faults_path]
set proof_faults [read_faults $exceptions_path]
file delete -force $output_folder
file mkdir $output_folder
set controls {-set scan_en 0 -set test_mode 1 -set rst_n 1 -set axil_rst_n 1}   ;# as the bench drives them
set scripts {}
for {set slice 0} {$slice < $slices} {incr slice} {
    lappend scripts [open [file join $output_folder slice_$slice.ys] w]
}
set index 0
foreach fault [lsort -unique [concat $target_faults $proof_faults]] {
    lassign $fault gate value
    if {![dict exists $cells $gate] || [type $gate] ne $gate_cell} {
        fail "$gate is not a $gate_cell in $netlist_path"
    }
    set module_path [file join $output_folder target_$index.v]
    lassign [target_module capture_target $gate $value] module registers cone upstream
    set file [open $module_path w]
    puts $file $module
    close $file

    set file [lindex $scripts [expr {$index % $slices}]]
    puts $file "design -reset"
    puts $file "read_liberty -ignore_miss_func $liberty"
    puts $file "read_verilog $module_path"
    puts $file "flatten"
    if {$fault in $proof_faults} {
        puts $file "log capture: proof $gate/GATE stuck-at-$value"
        puts $file "sat $controls -set capture_target 1 capture_target"
    }
    if {$fault in $target_faults} {
        puts $file "setundef -undriven -undef"
        puts $file "log capture: search $gate/GATE stuck-at-$value"
        puts $file "sat -enable_undef -set-def-inputs $controls -set capture_target 1\
            -show capture_state -show capture_inputs capture_target"
    }
    puts "target_faults: $gate/GATE stuck-at-$value, $registers registers behind the gate,\
        $cone cells in front, upstream gates: [expr {[llength $upstream] ? [join $upstream {, }] : "none"}]"
    incr index
}
foreach file $scripts {
    close $file
}
