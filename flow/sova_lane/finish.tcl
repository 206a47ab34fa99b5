source flow/sova_lane/setup.tcl
source flow/common/design.tcl
source flow/common/checks.tcl
source flow/common/spare_cells.tcl
source flow/common/backend.tcl
set_thread_count $threads
set reports $build_dir/reports
file mkdir $reports

read_views $slow_corner_libs $macro_libs
read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_wire_model $routing_layers

# FILL
filler_placement $fill_cells
global_connect
check_legal

# ROUTE CHECK
# Extraction during the timing repair can drop the router's small patches, and filler cells join the rows
# late, so the router runs once more over the finished rows. It keeps sound wires and mends the rest.
detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
    -output_drc $reports/final_drc.rpt
check_antennas -report_file $reports/final_antenna.rpt

report_design_area
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_sdc $build_dir/final.sdc

# PARASITICS
extract_for_timing $build_dir/final.spef
report_worst_slack -max
report_worst_slack -min
report_timing_summary $reports/final_summary.rpt

# CHECKS
check_macros $macro_master $macro_orients
check_supplies
check_spare_cells $build_dir/spare_cells.txt
end_checks
