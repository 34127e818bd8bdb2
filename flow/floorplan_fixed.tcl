source [file join [file dirname [info script]] load.tcl]
flow_hook floorplan

# FLOORPLAN OF A SPEED GRADE
# A speed grade drops into the place of an earlier layout, so its outline, core
# and every signal pin's layer and shape come from that layout's DEF
# (FLOORPLAN_DEF). The macros take the places of that layout unless the grade's
# settings name others (macro_places), and the rows, keep-out and tie cells are
# made as in floorplan.tcl.
set reference [open $::env(FLOORPLAN_DEF)]
set reference_text [read $reference]
close $reference
if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $reference_text -> die_x die_y]} {
    error "floorplan: no DIEAREA in $::env(FLOORPLAN_DEF)"
}
regexp {UNITS DISTANCE MICRONS (\d+) ;} $reference_text -> reference_dbu

# CELL AREA
# Every flop becomes its scan twin and every tied pin gets a tie cell of its own, so
# the utilization is counted for the cells that placement will hold.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set tie_pins [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [$db findMaster [dict get $scan_twins [$master getName]]]
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
        incr flop_count
    }
    set inputs [lmap term [$inst getITerms] {
        expr {[$term isInputSignal] ? $term : [continue]}
    }]
    if {[llength $inputs] == 0} {
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                set loads [expr {[llength [[$term getNet] getITerms]] - 1 + [llength [[$term getNet] getBTerms]]}]
                set area [expr {$area * max(1, $loads)}]
                dict set tie_pins "*/[$master getName]/[[$term getMTerm] getName]" 1
            }
        }
    }
    set cell_area [expr {$cell_area + $area}]
}

# OUTLINE
set site [[[lindex [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isCore] ? $inst : [continue]}
}] 0] getMaster] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set die_width [expr {double($die_x) / $reference_dbu}]
set die_height [expr {double($die_y) / $reference_dbu}]
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_width [expr {floor(($die_width - 2.0 * $core_margin_x) / $site_width + 1e-6) * $site_width}]
set core_height [expr {floor(($die_height - 2.0 * $core_margin_y) / $row_height + 1e-6) * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set keepout_in_core [expr {($keepout_size - $core_margin_x) * ($keepout_size - $core_margin_y)}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height - $keepout_in_core)}]
puts [format "floorplan: cells %.0f um2 (%d flops as scan flops), macros %.0f um2" $cell_area $flop_count $macro_area]
puts [format "floorplan: die %.2f x %.2f um from %s, core %.2f x %.2f um, utilization %.2f%%" \
    $die_width $die_height $::env(FLOORPLAN_DEF) $core_width $core_height [expr {100.0 * $utilization}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site [$site getName]

# TRACKS
# Metal1 to Metal5 follow the cells' grid (0.48 um sites, 0.42 um in a 3.78 um row).
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

# KEEP-OUT
set keepout_x0 [expr {$die_width - $keepout_size}]
create_blockage -region [list $keepout_x0 $core_y0 $core_x1 $keepout_size]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        create_obstruction -region [list $keepout_x0 0 $die_width $keepout_size] -layer [$layer getName]
    }
}

# MACROS
# Each macro takes its place in the reference layout, or the one that the
# grade's settings give it as {x y orientation} in macro_places.
set orientations {N R0 FS MX S R180 FN MY}
set reference_places [dict create]
foreach {-> name x y orient} [regexp -all -inline -line {^\s*- (\S+) RM_\S+ \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;} $reference_text] {
    dict set reference_places $name [list [expr {double($x) / $reference_dbu}] [expr {double($y) / $reference_dbu}] \
        [dict get $orientations $orient]]
}
if {![info exists macro_places]} {
    set macro_places {}
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[dict exists $macro_places $name]} {
        set place [dict get $macro_places $name]
    } elseif {[dict exists $reference_places $name]} {
        set place [dict get $reference_places $name]
    } else {
        error "floorplan: no place for macro $name"
    }
    lassign $place x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s at (%.2f, %.2f) %s" $name $x $y $orient]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# ROWS IN THE KEEP-OUT
# Rows stop a micron short of the keep-out, because a cell's n-well reaches
# 0.24 um past its outline and fill cells at a row's end would put it inside.
set well_margin 1.0
set row_limit_x [expr {$keepout_x0 - $well_margin}]
set row_limit_y [expr {$keepout_size + $well_margin}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= round($row_limit_y * $dbu) || [$box xMax] <= round($row_limit_x * $dbu)} {
        continue
    }
    set name [$row getName]
    set origin [$row getOrigin]
    set spacing [$row getSpacing]
    set sites [expr {(round($row_limit_x * $dbu) - [lindex $origin 0]) / $spacing}]
    set orient [$row getOrient]
    set row_site [$row getSite]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites $spacing
    }
}

# DENSITY CAP IN THE SOUTH OPENING
# The grade's settings may cap the placement density in the opening between the
# two south macro pairs, from the core's bottom edge to south_opening_cap_height
# above the pairs, at south_opening_cap percent. The box is taken from the placed
# macros, so that it follows them.
if {[info exists south_opening_cap]} {
    set macros [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp {^([^./]+)[./]} [$inst getName] -> wrapper]} {
            dict set macros $wrapper $inst
        }
    }
    set pair_boxes {}
    foreach pair $south_pairs {
        set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
        foreach name $pair {
            if {![dict exists $macros $name]} {
                error "floorplan: no macro $name in the south pairs"
            }
            set box [[dict get $macros $name] getBBox]
            set x0 [expr {min($x0, [$box xMin] / double($dbu))}]
            set y0 [expr {min($y0, [$box yMin] / double($dbu))}]
            set x1 [expr {max($x1, [$box xMax] / double($dbu))}]
            set y1 [expr {max($y1, [$box yMax] / double($dbu))}]
        }
        lappend pair_boxes [list $x0 $y0 $x1 $y1]
    }
    set pair_boxes [lsort -real -index 0 $pair_boxes]
    set opening_x0 [lindex $pair_boxes 0 2]
    set opening_x1 [lindex $pair_boxes end 0]
    set opening_y1 [expr {max([lindex $pair_boxes 0 3], [lindex $pair_boxes end 3]) + $south_opening_cap_height}]
    if {$opening_x1 <= $opening_x0} {
        error "floorplan: the south pairs leave no opening between them"
    }
    create_blockage -region [list $opening_x0 $core_y0 $opening_x1 $opening_y1] -max_density $south_opening_cap
    puts [format "floorplan: density at most %d%% in the south opening (%.2f, %.2f) - (%.2f, %.2f)" \
        $south_opening_cap $opening_x0 $core_y0 $opening_x1 $opening_y1]
}

# PINS
# Every signal pin of the reference layout, on its layer with its shape.
set pin_count 0
foreach {-> name layer x0 y0 x1 y1 x y orient} [regexp -all -inline -- \
    {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;} \
    $reference_text] {
    if {$orient ne "N"} {
        error "floorplan: pin $name has orientation $orient in the reference"
    }
    if {[$block findBTerm $name] eq "NULL"} {
        error "floorplan: the design has no port $name"
    }
    set centre [list [expr {($x + ($x0 + $x1) / 2.0) / $reference_dbu}] [expr {($y + ($y0 + $y1) / 2.0) / $reference_dbu}]]
    set size [list [expr {double($x1 - $x0) / $reference_dbu}] [expr {double($y1 - $y0) / $reference_dbu}]]
    place_pin -pin_name $name -layer $layer -location $centre -pin_size $size
    incr pin_count
}
set port_count [llength [lmap bterm [$block getBTerms] {
    expr {[[$bterm getNet] getSigType] in {POWER GROUND} ? [continue] : $bterm}
}]]
if {$pin_count != $port_count} {
    error "floorplan: the reference places $pin_count pins for $port_count signal ports"
}
puts "floorplan: $pin_count pins placed as in the reference"

# TIE CELLS
foreach tie_pin [dict keys $tie_pins] {
    repair_tie_fanout $tie_pin
}

flow_save floorplan
