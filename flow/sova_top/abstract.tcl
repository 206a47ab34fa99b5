source flow/sova_top/setup.tcl
source flow/common/design.tcl
source flow/common/checks.tcl

# The delivered top can be an ECO's layout in a folder of its own.
if {[info exists ::env(LEVEL_BUILD_DIR)]} {
    set build_dir $::env(LEVEL_BUILD_DIR)
}
set reports $build_dir/reports
file mkdir $reports

# One corner a session, so that each view holds its own corner's delays alone. The partitions are timed by their
# own view of the same corner.
set corner $::env(ABSTRACT_CORNER)
set corner_libs [dict get {SS SLOW_CELL_LIBS TT TYPICAL_CELL_LIBS FF FAST_CELL_LIBS} $corner]
set lane_view [file join [file dirname $lane_lib] ${lane_master}_$corner.lib]
read_views $::env($corner_libs) [concat $::env(SLOW_MACRO_LIBS) [list $lane_view]]
read_lef $lane_lef
read_db $build_dir/final.odb
read_spef $build_dir/views.spef

# The drivers of the constraints name the slow library, so the views are timed without them. The view is of the
# functional mode. The SPEF is read again after the constraints because their output loads change the nets it
# annotates.
set ::SIGNOFF_MODE func
set sdc_port_drivers 0
set ::clock_tree_built 1

# The design is timed once before the constraints are read, so that the warnings of the first timing (the
# partition's model sees one top net on two of its inputs where a scan chain enters) do not stop read_constraints.
report_worst_slack -max
read_constraints $sdc_file
set_propagated_clock [all_clocks]
read_spef $build_dir/views.spef

report_worst_slack -max
report_worst_slack -min
report_timing_summary $reports/views_$corner.rpt

file mkdir $build_dir/abstract
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/abstract/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$design.lef
}
