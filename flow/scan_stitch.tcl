source [file join [file dirname [info script]] load.tcl]
flow_hook stitch

set db [ord::get_db]
set scan_masters [dict values $scan_twins]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The driver of a net, followed back through buffers.
proc source_of {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || ![[$driver getMaster] isCore]} {
            return $driver
        }
        set inputs [lmap term [$driver getITerms] {
            expr {[$term isInputSignal] ? $term : [continue]}
        }]
        if {[llength $inputs] != 1 || [string match "*buf*" [[$driver getMaster] getName]] == 0} {
            return $driver
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# DOMAINS
# Registers of the AXI clock form a chain of their own, so no chain crosses clocks.
set axil_names [dict create]
foreach cell [all_registers -clock axil_clk -cells] {
    dict set axil_names [[sta::sta_to_db_inst $cell] getName] 1
}
set core_flops {}
set axil_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    if {[dict exists $axil_names [$inst getName]]} {
        lappend axil_flops $inst
    } else {
        lappend core_flops $inst
    }
}
puts "scan: [llength $core_flops] core flops, [llength $axil_flops] AXI-domain flops"

# SYNCHRONIZERS
# Each synchronizer's first stage is followed at once by its second stage, so the
# first stage drives nothing else and never ends a chain.
set followers [dict create]
foreach synchronizer $reset_synchronizers {
    set stages {}
    foreach inst [concat $core_flops $axil_flops] {
        if {[string match "$synchronizer.*" [$inst getName]] || [string match "$synchronizer/*" [$inst getName]]} {
            lappend stages $inst
        }
    }
    foreach stage $stages {
        set previous [source_of [[$stage findITerm D] getNet]]
        if {$previous ne "" && $previous in $stages} {
            dict set followers $previous $stage
            puts "scan: [$previous getName] is followed by [$stage getName]"
        }
    }
    if {[dict size $followers] == 0} {
        error "scan: no two-stage synchronizer found under $synchronizer"
    }
}
set seconds [dict values $followers]

# SNAKE ORDER
# Bands of scan_band um from south to north, run west to east and back in turn. A
# first synchronizer stage carries its second stage along.
proc snake {flops band followers seconds} {
    set keyed {}
    foreach flop $flops {
        if {$flop in $seconds} {
            continue
        }
        lassign [center $flop] x y
        set row [expr {int($y / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $flop]
    }
    set order {}
    foreach entry [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
        set flop [lindex $entry 2]
        lappend order $flop
        if {[dict exists $followers $flop]} {
            lappend order [dict get $followers $flop]
        }
    }
    return $order
}
set band [expr {round($scan_band * $dbu)}]
set core_order [snake $core_flops $band $followers $seconds]
set axil_order [snake $axil_flops $band $followers $seconds]

# CHAINS
# The core registers share the chains other than the AXI one in equal runs of the
# snake. A run never ends between a synchronizer's two stages.
set core_chains [expr {$scan_chain_count - 1}]
set chains [dict create $scan_axil_chain $axil_order]
set length [expr {int(ceil(double([llength $core_order]) / $core_chains))}]
set start 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    if {$chain == $scan_axil_chain} {
        continue
    }
    set end [expr {min($start + $length, [llength $core_order]) - 1}]
    if {[dict exists $followers [lindex $core_order $end]]} {
        incr end
    }
    dict set chains $chain [lrange $core_order $start $end]
    set start [expr {$end + 1}]
}

# STITCH
proc port_net {block name} {
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}
set buffer_master [$db findMaster $scan_buffer]
dict for {chain flops} $chains {
    set net [port_net $block "scan_in\[$chain\]"]
    foreach flop $flops {
        [$flop findITerm $scan_data_pin] connect $net
        set output [$flop findITerm Q]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
            $output connect $net
        }
    }

    # The scan output leaves the chain through a buffer of its own, so the port's
    # load stays off the last register's functional net. The tie cell that held the
    # port low goes, with any buffers that placement put behind it.
    set out_net [port_net $block "scan_out\[$chain\]"]
    set net_to_clear $out_net
    while {$net_to_clear ne "NULL"} {
        set driver ""
        foreach term [$net_to_clear getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set inputs [lmap term [$driver getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }]
        if {[llength $inputs] > 1 || ($net_to_clear ne $out_net && [llength [$net_to_clear getITerms]] > 2)} {
            error "scan: scan_out\[$chain\] is driven by logic ([$driver getName])"
        }
        set next [expr {[llength $inputs] ? [[lindex $inputs 0] getNet] : "NULL"}]
        odb::dbInst_destroy $driver
        if {$net_to_clear ne $out_net} {
            odb::dbNet_destroy $net_to_clear
        }
        set net_to_clear $next
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out_net
    set port_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    $buffer setLocation [$port_box xMin] [expr {[$port_box yMin] + round(10 * $dbu)}]
    $buffer setPlacementStatus PLACED
    puts "scan: chain $chain holds [llength $flops] flops"
}

# SCAN ENABLE TREE
# Buffers of scan_fanout loads each, found by halving the loads along their longer
# side, level by level up to the port.
proc halve {items fanout} {
    if {[llength $items] <= $fanout} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 1 : 2}] $items]
    set middle [expr {[llength $sorted] / 2}]
    concat [halve [lrange $sorted 0 [expr {$middle - 1}]] $fanout] [halve [lrange $sorted $middle end] $fanout]
}
set scan_enable [port_net $block scan_en]
$scan_enable setDoNotTouch 0
set items {}
foreach term [$scan_enable getITerms] {
    if {[$term isInputSignal]} {
        lappend items [list $term {*}[center [$term getInst]]]
    }
}
set level 0
while {[llength $items] > $scan_fanout} {
    set next {}
    set group 0
    foreach cluster [halve $items $scan_fanout] {
        set name "scan_en_tree_${level}_$group"
        set net [odb::dbNet_create $block $name]
        set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
        [$buffer findITerm X] connect $net
        set x 0
        set y 0
        foreach item $cluster {
            lassign $item term item_x item_y
            $term disconnect
            $term connect $net
            incr x $item_x
            incr y $item_y
        }
        set x [expr {$x / [llength $cluster]}]
        set y [expr {$y / [llength $cluster]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list [$buffer findITerm A] $x $y]
        incr group
    }
    set items $next
    incr level
}
foreach item $items {
    set term [lindex $item 0]
    $term disconnect
    $term connect $scan_enable
}
puts "scan: scan_en tree of $level levels"

global_connect
flow_save stitch
