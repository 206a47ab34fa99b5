read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Signal metal M2 to M5 over the cells, without the fill cells' outlines, which would hide the rows.
save_image -width 1000 -display_option {Layers/* false} -display_option {Layers/M2 true} \
    -display_option {Layers/M3 true} -display_option {Layers/M4 true} -display_option {Layers/M5 true} \
    $::env(PICTURE_PNG)
