source flow/$::env(HANDOFF_LEVEL)/setup.tcl

# The delivered top can be an ECO's layout in a folder of its own.
if {[info exists ::env(LEVEL_BUILD_DIR)]} {
    set build_dir $::env(LEVEL_BUILD_DIR)
}
source flow/common/design.tcl

# VIEWS
# All three corners in one session, so that the reference pin of the port delays lies near the mean clock arrival
# at every corner. A partition at the top is timed by its own view of each corner.
set mode $::env(HANDOFF_MODE)
set corners {SS SLOW_CELL_LIBS TT TYPICAL_CELL_LIBS FF FAST_CELL_LIBS}
# The kit's fast XNOR2 and XOR2 views lack one timing group of the slow ones. Linking warns of each, and a warning
# would stop the reading of the constraints.
suppress_message STA 1122
define_corners {*}[dict keys $corners]
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
if {[info exists lane_lef]} {
    read_lef $lane_lef
}
dict for {corner libs} $corners {
    set block_views {}
    if {[info exists lane_lib]} {
        lappend block_views [file join [file dirname $lane_lib] ${lane_master}_$corner.lib]
    }
    foreach lib [concat $::env($libs) $::env(SLOW_MACRO_LIBS) $block_views] {
        read_liberty -corner $corner $lib
    }
}
read_db $build_dir/final.odb
foreach corner [dict keys $corners] {
    read_spef -corner $corner $build_dir/final.spef
}

# CONSTRAINTS
# As sign-off reads them: the mode by name, the clock trees built, every port driver in place.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

file mkdir $build_dir/handoff_sdc
write_sdc -digits 6 $build_dir/handoff_sdc/${design}_$mode.sdc
