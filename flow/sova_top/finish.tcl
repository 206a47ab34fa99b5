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
read_db $build_dir/eco.odb
set_wire_model $routing_layers

# FILL
# Each threshold voltage needs fill of its own implant beside its cells.
set fill_cells {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect
check_placement

# ANTENNAS
# The kit's technology LEF has no antenna rules, so this is expected to find nothing.
check_antennas -report_file $reports/finish_antennas.rpt

# The extraction below drops the router's patches from the database, so the layout is written first.
write_stage $build_dir final

# EXTRACTION
# The kit has one set of extraction rules. Its parasitics are read back for each corner, since a single read
# annotates only the first.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
}
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

# REPORTS
report_design_area
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew capacitance} -digits 1 \
        > $reports/final_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $reports/final_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.rpt
report_clock_latency -include_internal_latency -digits 1 > $reports/final_latency.rpt
report_corner_summary $reports/final_summary.rpt {slow fast}
report_cell_mix $reports/final_cells.rpt
set block_views [dict create]
foreach corner {slow fast} {
    foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
        dict set block_views $corner $lane [dict get $lane_views $corner]
    }
}
set boundary_skew [report_clock_tree $reports/final_clock_tree.rpt {sym_clk fab_clk} {slow fast} $block_views \
    {^(SDF|DFF)} sym_clk]

# CHECKS
# The partitions' registers against the spine's registers that exchange data with them, by the bar that
# sign-off sets for port registers on this kit.
set skew_limit 30.0
check_result boundary_skew [expr {$boundary_skew <= $skew_limit}] \
    [format "%.1f ps between partition and spine registers, limit %.1f ps" $boundary_skew $skew_limit]
check_constrained
check_supplies
check_legal
check_spare_cells $build_dir/spare_cells.txt
end_checks
