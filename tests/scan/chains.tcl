# Usage: tclsh chains.tcl STITCH_LOG NETLIST OUTPUT
lassign $argv log_path netlist_path output_path

proc fail {message} {
    puts stderr "chains: $message"
    exit 1
}

# CHAINS AS STITCHED
set lengths [dict create]
set file [open $log_path]
while {[gets $file line] >= 0} {
    if {[regexp {^scan: chain (\d+) holds (\d+) flops} $line -> chain flops]} {
        if {[dict exists $lengths $chain]} {
            fail "chain $chain is reported twice in $log_path"
        }
        dict set lengths $chain $flops
    }
}
close $file

# FLOPS IN THE NETLIST
# The chain count is the width of scan_out. A plain flop would sit in no chain.
set chain_count 0
set scan_flops 0
set plain_flops 0
set file [open $netlist_path]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*output\s+\[(\d+):0\]\s+scan_out;} $line -> msb]} {
        set chain_count [expr {$msb + 1}]
    } elseif {[regexp {^\s*sg13g2_sdf\S*\s} $line]} {
        incr scan_flops
    } elseif {[regexp {^\s*sg13g2_(df|dlh|dll)\S*\s} $line]} {
        incr plain_flops
    }
}
close $file

if {$chain_count == 0} {
    fail "no scan_out port in $netlist_path"
}
if {$plain_flops > 0} {
    fail "$plain_flops flops or latches without scan in $netlist_path"
}
set total 0
set description ""
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![dict exists $lengths $chain]} {
        fail "chain $chain is not reported in $log_path"
    }
    incr total [dict get $lengths $chain]
    append description "$chain [dict get $lengths $chain]\n"
}
if {[dict size $lengths] != $chain_count} {
    fail "[dict size $lengths] chains reported for $chain_count scan outputs"
}
if {$total != $scan_flops} {
    fail "the chains hold $total flops and the netlist has $scan_flops scan flops"
}

set file [open $output_path w]
puts -nonewline $file $description
close $file
puts "chains: $chain_count chains, $total scan flops"
