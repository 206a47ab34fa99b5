read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Metal off but for M4, which shows the pins, so cells, macros and blockages stay visible under the grid.
save_image -width 1600 -display_option {Layers/* false} -display_option {Layers/M4 true} $::env(PICTURE_PNG)
