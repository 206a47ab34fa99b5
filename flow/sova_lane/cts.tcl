source flow/sova_lane/setup.tcl
source flow/common/design.tcl
source flow/common/checks.tcl
source flow/common/spare_cells.tcl
source flow/common/backend.tcl
set_thread_count $threads
set reports $build_dir/reports
file mkdir $reports

read_corner_views $slow_corner_libs $fast_corner_libs $macro_libs
read_db $build_dir/place.odb
read_constraints $sdc_file
set_wire_model $routing_layers
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]

# PORT BUFFERS
buffer_input_ports $port_buffer
detailed_placement

# CLOCK TREE
# The platform prices clock wires at the average of all layers. The tree is routed on M5, which has less than
# half that resistance, so the estimate follows M5.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options
set_propagated_clock [all_clocks]

# The spare flops join the tree as sinks, and from here on no repair may size them.
hold_spare_flops
estimate_parasitics -placement

# The macros' read and write clocks come from clock gates, whose branches the tree balances against the flops.
# The report holds each macro clock pin against the flops' mean insertion delay.
report_clock_arrivals $reports/cts_arrivals_before_repair.rpt $macro_master

# CONSTRAINTS AGAIN
# The port budgets count from the mean arrival at the registers, which exists only now.
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_connect
estimate_parasitics -placement

# REPORTS
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew > $reports/cts_skew.rpt
report_clock_arrivals $reports/cts_arrivals.rpt $macro_master
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt
report_timing_summary $reports/cts_summary.rpt
report_cell_mix $reports/cts_cells.rpt
write_stage $build_dir cts

# CHECKS
check_constrained
check_macros $macro_master $macro_orients
check_supplies
check_legal
check_spare_cells $build_dir/spare_cells.txt
end_checks
