read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(LANE_ABSTRACT_LEF)] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply mesh covers the whole die and would hide the cells. Without an area the picture of this die is
# not written.
save_image -area [ord::get_die_area] -width 1600 \
    -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $::env(PICTURE_PNG)
