source flow/sova_lane/setup.tcl
source flow/common/design.tcl
source flow/common/checks.tcl
source flow/common/spare_cells.tcl
source flow/common/backend.tcl
source flow/common/eco.tcl
set_thread_count $threads
set reports $build_dir/reports
file mkdir $reports

read_corner_views $slow_corner_libs $fast_corner_libs $macro_libs
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_wire_model $routing_layers
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]

# Units of the detector by the instance path at the front of a name, for the worst-path report
set detector_units {
    {^u_bmu}          bmu
    {^u_acs}          acs
    {^u_survivor_mem} survivor_mem
    {^u_traceback}    traceback
    {^u_output_stage} output_stage
}
set eco_stage eco

# A case may change the margins or the stage name here, so that its run writes beside the flow's own.
if {[info exists ::env(ECO_CASE)]} {
    source $::env(ECO_CASE)
}

# TIMING BEFORE
extract_for_corners $build_dir/${eco_stage}_before.spef {slow fast}
set before [timing_figures {slow fast}]
set snapshot [layout_snapshot]

# REPAIR
# Sign-off holds the scan enable's tree to the slew limit in both modes, where the case analysis on scan_en
# leaves its nets constant and unchecked, so the electrical repair runs with the enable free.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin {*}$eco_setup_options
repair_timing -hold -hold_margin $hold_margin {*}$eco_hold_options

# PLACE WHAT CHANGED
# Hold repair can shift a neighbour to make room for its buffer. Such a cell counts as changed, is left
# unlocked and has its nets routed again.
set repaired [changed_cells [layout_changes $snapshot]]
set locked [lock_cells_except $repaired]
detailed_placement
release_cells $locked
global_connect
set changes [layout_changes $snapshot]

# ROUTE WHAT CHANGED
global_route -end_incremental -congestion_report_file $reports/${eco_stage}_congestion.rpt
puts "wires cleared from [destroy_wires [dict get $changes nets]] nets that the global route left wired"
detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
    -output_drc $reports/${eco_stage}_drc.rpt
set violations [route_violations $reports/${eco_stage}_drc.rpt]

write_stage $build_dir $eco_stage

# TIMING AFTER
extract_for_corners $build_dir/$eco_stage.spef {slow fast}
set after [timing_figures {slow fast}]

# REPORTS
set summary [eco_summary $design $changes $before $after $violations]
puts $summary
set handle [open $reports/$eco_stage.rpt w]
puts $handle $summary
close $handle
write_worst_paths $reports/${eco_stage}_paths.rpt $design $detector_units 5
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${eco_stage}_limits.rpt
report_cell_mix $reports/${eco_stage}_cells.rpt

# CHECKS
check_eco $after $violations $repaired $changes
check_macros $macro_master $macro_orients
check_supplies
check_legal
check_spare_cells $build_dir/spare_cells.txt
end_checks
