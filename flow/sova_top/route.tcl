source flow/sova_top/setup.tcl
source flow/common/design.tcl
source flow/common/checks.tcl
source flow/common/spare_cells.tcl
source flow/common/top_checks.tcl
source flow/common/top_clock.tcl
source flow/common/top_route.tcl
set_thread_count $threads
set reports $build_dir/reports
file mkdir $reports

# VIEWS
set lane_views [dict create \
    slow [file join [file dirname $lane_lib] ${lane_master}_SS.lib] \
    fast [file join [file dirname $lane_lib] ${lane_master}_FF.lib]]
read_views_by_corner [dict create \
    slow [concat $::env(SLOW_CELL_LIBS) $::env(SLOW_MACRO_LIBS) [dict get $lane_views slow]] \
    fast [concat $::env(FAST_CELL_LIBS) $::env(SLOW_MACRO_LIBS) [dict get $lane_views fast]]]
read_lef $lane_lef
read_db $build_dir/cts.odb
set_wire_model $routing_layers
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# M7 OVER THE PARTITIONS
# The crossing plan keeps the buses over the partitions on M6. Without a blockage the router takes short M7
# jogs there to change tracks, so M7 is blocked over every partition and the jogs move to the spine and strips.
set m7 [[ord::get_db_tech] findLayer M7]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} {
        set box [$inst getBBox]
        odb::dbObstruction_create [ord::get_db_block] $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# GLOBAL ROUTE
# The partitions block M1 to M5, so every wire over them, the crossings of the sample and soft-bit buses among
# them, takes M6 east to west and M7 north to south.
set_global_routing_layer_adjustment M2-M3 0.3
set_global_routing_layer_adjustment M4-M7 0.15
global_route -verbose -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
global_connect
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_timing_summary $reports/groute_summary.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

write_stage $build_dir route

# REPORTS
report_timing_summary $reports/route_summary.rpt
# The crossing nets that the placement listed, with their wire on each layer.
puts "crossing wire by layer: [report_net_layers $reports/place_crossing_nets.txt $reports/route_crossing_layers.rpt]"

# CHECKS
check_constrained
check_supplies
check_legal
check_spare_cells $build_dir/spare_cells.txt
end_checks
