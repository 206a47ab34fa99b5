source flow/sova_lane/setup.tcl
source flow/common/design.tcl
source flow/common/checks.tcl
source flow/common/backend.tcl
set_thread_count $threads
set reports $build_dir/reports
file mkdir $reports

# One corner a session, so that each view holds its own corner's delays alone.
set corner $::env(ABSTRACT_CORNER)
set corner_libs [dict get {SS SLOW_CELL_LIBS TT TYPICAL_CELL_LIBS FF FAST_CELL_LIBS} $corner]
read_views $::env($corner_libs) $macro_libs
read_db $build_dir/final.odb
read_spef $build_dir/views.spef

# The drivers of the constraints name the slow library, so the views are timed without them. The SPEF is read
# again after the constraints because their output loads change the nets it annotates.
set sdc_port_drivers 0
set ::clock_tree_built 1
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
