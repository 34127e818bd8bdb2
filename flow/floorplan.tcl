source [file join [file dirname [info script]] load.tcl]
flow_hook floorplan

# CELL AREA
# Every flop becomes its scan twin and every tied pin gets a tie cell of its own, so
# the outline is sized for the cells that placement will hold.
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
# Solve (1.3 H - 2 mx) (H - 2 my) = area / utilization + keep-out inside the core,
# unless the settings fix the die (die_outline).
set site [[[lindex [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isCore] ? $inst : [continue]}
}] 0] getMaster] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set keepout_in_core [expr {($keepout_size - $core_margin_x) * ($keepout_size - $core_margin_y)}]
if {[info exists die_outline]} {
    lassign $die_outline die_width die_height
} else {
    set needed [expr {($cell_area + $macro_area) / $floorplan_utilization + $keepout_in_core}]
    set a $floorplan_aspect
    set b [expr {-(2.0 * $a * $core_margin_y + 2.0 * $core_margin_x)}]
    set c [expr {4.0 * $core_margin_x * $core_margin_y - $needed}]
    set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
    set die_width [expr {$a * $die_height}]
}
set core_width [expr {round(($die_width - 2.0 * $core_margin_x) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2.0 * $core_margin_y) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2.0 * $core_margin_x}]
set die_height [expr {$core_height + 2.0 * $core_margin_y}]
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$die_width - $core_margin_x}]
set core_y1 [expr {$die_height - $core_margin_y}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height - $keepout_in_core)}]
puts [format "floorplan: cells %.0f um2 (%d flops as scan flops), macros %.0f um2" $cell_area $flop_count $macro_area]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.2f%%" \
    $die_width $die_height $core_width $core_height [expr {100.0 * $utilization}]]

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
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^([^./]+)[./]} [$inst getName] -> wrapper]} {
        dict set macros $wrapper $inst
    }
}
set sample [dict get $macros [lindex $north_pairs 0 0]]
set macro_width [expr {double([[$sample getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[$sample getMaster] getHeight]) / $dbu}]

# The south row holds two pairs west of the keep-out, with three equal openings
# (west, between the pairs, and next to the keep-out). Where these come to less
# than the pairs' traffic needs, the background-difference coefficient pair moves
# up into the middle band as an island above the keep-out and the south row keeps
# the source pair alone.
set south_room [expr {$keepout_x0 - $core_x0 - 2.0 * $macro_width}]
set opening [expr {floor($south_room / 3.0 / $site_width) * $site_width}]
set island [expr {3.0 * $opening < $south_opening_need}]
puts [format "floorplan: two south pairs leave 3 x %.2f um of openings (%.2f um needed), %s" \
    $opening $south_opening_need [expr {$island ? "so the coefficient pair becomes an island" : "so both pairs stay on the south row"}]]

# Outer macros sit on the core edge with their pins facing inward, and the inner
# macros are mirrored to face them across the channel. The pins are on the bottom
# edge in R0, so the north outer macros stay R0 and the south outer ones take MX.
proc place_pair {macros pair x outer_y inner_y outer_orient inner_orient} {
    lassign $pair outer inner
    place_macro -macro_name [[dict get $macros $outer] getName] -location [list $x $outer_y] -orientation $outer_orient -exact
    place_macro -macro_name [[dict get $macros $inner] getName] -location [list $x $inner_y] -orientation $inner_orient -exact
    foreach name $pair {
        [dict get $macros $name] setPlacementStatus FIRM
    }
}
set north_outer_y [expr {$core_y1 - $macro_height}]
set north_inner_y [expr {$north_outer_y - $pair_channel - $macro_height}]
set south_outer_y $core_y0
set south_inner_y [expr {$core_y0 + $macro_height + $pair_channel}]
set x [expr {$core_x0 + $opening}]
foreach north $north_pairs {
    place_pair $macros $north $x $north_outer_y $north_inner_y R0 MX
    set x [expr {$x + $macro_width + $opening}]
}
set macro_east [expr {$x - $opening}]
if {!$island} {
    set x [expr {$core_x0 + $opening}]
    foreach south $south_pairs {
        place_pair $macros $south $x $south_outer_y $south_inner_y MX R0
        set x [expr {$x + $macro_width + $opening}]
    }
    set clock_x0 [expr {$core_x0 + $opening + $macro_width}]
    set clock_x1 [expr {$clock_x0 + $opening}]
    set test_x0 [expr {$keepout_x0 - $opening}]
} else {
    place_pair $macros [lindex $south_pairs 0] [expr {$core_x0 + $opening}] $south_outer_y $south_inner_y MX R0

    # The island's lower macro faces up and its upper macro faces down, with the
    # channel's mouths open to the east and the west. It clears the source pair
    # and the keep-out by half a channel.
    set island_x [expr {floor(($core_x1 - $opening - $macro_width) / $site_width) * $site_width}]
    set island_y [expr {max($keepout_size, $south_inner_y + $macro_height) + $pair_channel / 2.0}]
    place_pair $macros [lindex $south_pairs 1] $island_x $island_y \
        [expr {$island_y + $macro_height + $pair_channel}] MX R0
    set clock_x0 [expr {$core_x0 + $opening + $macro_width}]
    set clock_x1 [expr {($clock_x0 + $keepout_x0) / 2.0}]
    set test_x0 $clock_x1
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

# PINS
proc ports_like {block patterns} {
    set names {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return [lsort -dictionary $names]
}
proc span {edge low high} {
    format "%s:%.2f-%.2f" $edge $low $high
}

# From release 1.4 on every signal pin keeps release 1.2's layer and shape,
# read from the table of its LEF abstract (pin_table), so that the block takes
# release 1.2's place in the chip. Without a table the pins are placed in their
# bands.
if {[info exists pin_table]} {
    set placed [dict create]
    set file [open $pin_table]
    foreach line [split [read $file] "\n"] {
        set fields [split $line "\t"]
        if {[lindex $fields 0] ne "pin" || [lindex $fields 3] ne "SIGNAL"} {
            continue
        }
        lassign $fields -> name -> -> -> -> layer x0 y0 x1 y1
        if {[$block findBTerm $name] eq "NULL"} {
            error "floorplan: the design has no port $name of $pin_table"
        }
        if {[dict exists $placed $name]} {
            error "floorplan: pin $name has more than one shape in $pin_table"
        }
        place_pin -pin_name $name -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
            -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
        dict set placed $name 1
    }
    close $file
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] eq "SIGNAL" && ![dict exists $placed [$bterm getName]]} {
            error "floorplan: port [$bterm getName] has no pin in $pin_table"
        }
    }
    puts "floorplan: [dict size $placed] pins placed from $pin_table"
} else {
    # West and east pins stay in the middle band, between the macro rows.
    set band_y0 [expr {$south_inner_y + $macro_height + $pin_corner_gap}]
    set band_y1 [expr {$north_inner_y - $pin_corner_gap}]
    set band_step [expr {($band_y1 - $band_y0) / 3.0}]
    set_io_pin_constraint -pin_names [ports_like $block {src_*}] \
        -region [span left $band_y0 [expr {$band_y0 + $band_step}]]
    set_io_pin_constraint -pin_names [ports_like $block {cand_*}] \
        -region [span left [expr {$band_y0 + $band_step}] [expr {$band_y0 + 2.0 * $band_step}]]
    set_io_pin_constraint -pin_names [ports_like $block {rec_*}] \
        -region [span left [expr {$band_y0 + 2.0 * $band_step}] $band_y1]
    set_io_pin_constraint -pin_names [ports_like $block {lvl_*}] \
        -region [span right [expr {max($band_y0, $keepout_size + $pin_corner_gap)}] $band_y1]

    # AXI pins on the north edge east of the macros.
    set_io_pin_constraint -pin_names [ports_like $block {s_axil_*}] \
        -region [span top [expr {$macro_east + $pin_corner_gap}] [expr {$die_width - $pin_corner_gap}]]

    # Clocks in the opening east of the source pair, the other south pins next to the keep-out.
    set_io_pin_constraint -pin_names [ports_like $block {clk axil_clk}] -region [span bottom $clock_x0 $clock_x1]
    set_io_pin_constraint -pin_names [ports_like $block {rst_n axil_rst_n test_mode scan_*}] \
        -region [span bottom $test_x0 $keepout_x0]

    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
        -corner_avoidance $pin_corner_gap \
        -exclude [span bottom $keepout_x0 $die_width] -exclude [span right 0 $keepout_size]
}

# TIE CELLS
foreach tie_pin [dict keys $tie_pins] {
    repair_tie_fanout $tie_pin
}

flow_save floorplan
