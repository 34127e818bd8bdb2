read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach macro_lef $::env(MACRO_LEFS) {
    read_lef $macro_lef
}
read_def $::env(EXTRACT_DEF)

# NOMINAL EXTRACTION
# The kit's OpenRCX rules hold one nominal model.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set nominal $::env(EXTRACT_OUT_DIR)/nominal.spef
write_spef $nominal

# CORNERS
# The slow corner takes the wire capacitance 12% over nominal and the fast one
# 12% under it, through the file's capacitance unit. Resistance stays nominal.
set scales {slow 1.12 typ 1.00 fast 0.88}
set file [open $nominal]
set text [read $file]
close $file
dict for {corner scale} $scales {
    set count [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]
    if {$count != 1} {
        error "extract: no capacitance unit of 1 PF in $nominal"
    }
    set file [open $::env(EXTRACT_OUT_DIR)/$corner.spef w]
    puts -nonewline $file $scaled
    close $file
}
file delete $nominal
puts "extract: [dict keys $scales] parasitics in $::env(EXTRACT_OUT_DIR)"
