source flow/sova_lane/setup.tcl
source flow/common/design.tcl
source flow/common/checks.tcl
source flow/common/spare_cells.tcl
source flow/common/backend.tcl
set_thread_count $threads
set reports $build_dir/reports
file mkdir $reports

read_corner_views $slow_corner_libs $fast_corner_libs $macro_libs
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_wire_model $routing_layers
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]

# GLOBAL ROUTE
set_global_routing_layer_adjustment $routing_layers $routing_adjustment
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_timing_summary $reports/global_route_summary.rpt

# DETAILED ROUTE
detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
    -output_drc $reports/route_drc.rpt

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check can only come out empty.
check_antennas -report_file $reports/antenna.rpt

# EXTRACTED TIMING
extract_for_timing $build_dir/route.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew > $reports/route_skew.rpt
report_clock_arrivals $reports/route_arrivals.rpt $macro_master
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_limits.rpt
report_timing_summary $reports/route_summary.rpt
report_cell_mix $reports/route_cells.rpt
write_stage $build_dir route

# CHECKS
check_macros $macro_master $macro_orients
check_supplies
check_legal
check_spare_cells $build_dir/spare_cells.txt
end_checks
