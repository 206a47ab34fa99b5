read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(LANE_ABSTRACT_LEF)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Signal metal M2 to M7 without the supply mesh, so the crossings over the partitions show on M6. The area is
# given because this die's picture is not written without it.
set options [list {Nets/Power false} {Nets/Ground false} {Layers/* false}]
foreach layer {M2 M3 M4 M5 M6 M7} {
    lappend options [list Layers/$layer true]
}
save_image -area [ord::get_die_area] -width 1200 {*}[concat {*}[lmap option $options {list -display_option $option}]] \
    $::env(PICTURE_PNG)
