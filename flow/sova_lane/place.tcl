source flow/sova_lane/setup.tcl
source flow/common/design.tcl
source flow/common/checks.tcl
source flow/sova_lane/scan.tcl
source flow/common/spare_cells.tcl
set_thread_count $threads
set reports $build_dir/reports
file mkdir $reports

read_views $slow_corner_libs $macro_libs
read_db $build_dir/floorplan.odb
read_constraints $sdc_file
set_wire_model $routing_layers
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]

# FIRST PLACEMENT
# A quick placement by wire length alone gives the scan flops the places by which the chains are cut.
global_placement -density $place_density -skip_io {*}$placement_options

# SPARE CELLS
# One group at the centre of the logic of each bin that the first placement fills to a quarter, clear of the pin
# edge. They are fixed before the chains are cut, so the spare flops join the chains by location.
set core [[ord::get_db_block] getCoreArea]
set pin_band [list [list [expr {[$core xMax] - [ord::microns_to_dbu $spare_pin_band]}] [$core yMin] [$core xMax] [$core yMax]]]
set clock_net [[ord::get_db_block] findNet sym_clk]
set spare_points {}
foreach point [logic_bins [ord::microns_to_dbu $spare_bin_width] [ord::microns_to_dbu $spare_bin_height] $spare_share $pin_band] {
    lappend spare_points [list {*}$point $clock_net]
}
place_spare_groups $spare_points $macro_halo $pin_band $build_dir/spare_cells.txt
stitch_scan_chains $scan_chains $scan_flop

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -density $place_density {*}$placement_options
estimate_parasitics -placement

# REPAIR
buffer_scan_enable $max_fanout $scan_enable_buffer
repair_design
detailed_placement
global_connect
estimate_parasitics -placement

# REPORTS
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt
report_worst_paths $reports/place_worst_paths.rpt 20
report_timing_summary $reports/place_summary.rpt
report_cell_mix $reports/place_cells.rpt
write_stage $build_dir place

# CHECKS
check_constrained
check_macros $macro_master $macro_orients
check_supplies
check_scan_chains $scan_chains $scan_flop
report_spare_reach
check_spare_cells $build_dir/spare_cells.txt
check_legal
end_checks
