source flow/sova_lane/setup.tcl
source flow/common/design.tcl
set_thread_count $threads

# One corner a session, so that each view holds its own corner's delays alone.
set corner $::env(ABSTRACT_CORNER)
set corner_libs [dict get {SS SLOW_CELL_LIBS TT TYPICAL_CELL_LIBS FF FAST_CELL_LIBS} $corner]
read_views $::env($corner_libs) $macro_libs
read_db $build_dir/place.odb

# The drivers of the constraints name the slow library, so the views are timed without them.
set sdc_port_drivers 0
read_constraints $sdc_file
set_wire_model $routing_layers
estimate_parasitics -placement

file mkdir $build_dir/abstract
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/abstract/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$design.lef
}
