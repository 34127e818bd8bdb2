read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach macro_lef $::env(MACRO_LEFS) {
    read_lef $macro_lef
}
read_def $::env(PICTURE_DEF)
# The supply straps would hide the cells.
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
