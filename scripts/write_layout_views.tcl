source [file join [file dirname [info script]] .. flow settings.tcl]
read_db $::env(VIEW_DB)

# NETLIST
# Fill has no function, so the netlist leaves it out.
write_verilog -remove_cells $fill_cells $::env(VIEW_NETLIST)

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

# TopMetal2 belongs to the chip, but the abstract obstructs every layer over the
# whole block. The block draws nothing there (the GDS check holds it to that),
# so that obstruction is taken out of the written LEF.
set file [open $::env(VIEW_LEF)]
set text [read $file]
close $file
set count [regsub {\n    LAYER TopMetal2 ;\n     RECT [^;\n]+;} $text "" text]
if {$count != 1} {
    error "views: no single TopMetal2 obstruction in $::env(VIEW_LEF)"
}

# KEEP-OUT
# The chip places its process and temperature monitor in the south-east
# keep-out, where the block draws nothing either, so each layer's obstruction
# becomes the block less that square.
set layers [regexp -all {\n    LAYER \S+ ;\n     RECT  0 0 \S+ \S+ ;} $text]
if {![regexp {\n     RECT  0 0 (\S+) (\S+) ;} $text -> width height] || $layers == 0} {
    error "views: no whole-block obstruction in $::env(VIEW_LEF)"
}
set corner [format %.3f [expr {$width - $keepout_size}]]
set keepout [format %.3f $keepout_size]
set count [regsub -all "\n     RECT  0 0 [string map {. \\.} "$width $height"] ;" $text \
    "\n     RECT  0 0 $corner $height ;\n     RECT  $corner $keepout $width $height ;" text]
if {$count != $layers} {
    error "views: $count of $layers obstructions cut around the keep-out"
}

set file [open $::env(VIEW_LEF) w]
puts -nonewline $file $text
close $file
