source flow/sova_top/setup.tcl
source flow/common/design.tcl
source flow/common/checks.tcl
source flow/common/spare_cells.tcl
source flow/common/top_checks.tcl
source flow/common/top_clock.tcl
set_thread_count $threads
set reports $build_dir/reports
file mkdir $reports

# VIEWS
# Each corner gets the partition's own view of that corner. The memory's single view stands at both, because
# the constraints derate it by name.
set lane_views [dict create \
    slow [file join [file dirname $lane_lib] ${lane_master}_SS.lib] \
    fast [file join [file dirname $lane_lib] ${lane_master}_FF.lib]]
read_views_by_corner [dict create \
    slow [concat $::env(SLOW_CELL_LIBS) $::env(SLOW_MACRO_LIBS) [dict get $lane_views slow]] \
    fast [concat $::env(FAST_CELL_LIBS) $::env(SLOW_MACRO_LIBS) [dict get $lane_views fast]]]
read_lef $lane_lef
read_db $build_dir/place.odb
read_constraints $sdc_file
set_wire_model $routing_layers
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement

# CLOCK TREES
# The tree builder reads each partition's insertion delay from its view and drives the partition's sym_clk pin
# that much earlier, so that registers on both sides of a partition edge see the clock together.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_R -buf_list $clock_buffers -sink_clustering_enable \
    -max_skew 20 -apply_ndr none
set_propagated_clock [all_clocks]

# The spare flops join the tree as sinks, and from here on no repair may size them.
hold_spare_flops
detailed_placement
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# Port delays count from the mean arrival at the registers, which only the built tree gives.
# The scan ports carry delays of both clocks, so the first read's are removed to keep the second read clean.
set ::clock_tree_built 1
foreach clock {sym_clk fab_clk} {
    unset_input_delay -clock [get_clocks $clock] [get_ports {scan_in[*]}]
    unset_output_delay -clock [get_clocks $clock] [get_ports {scan_out[*]}]
}
read_constraints $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SKEW AT THE PARTITION EDGES
set register_pattern {^(SDF|DFF)}
set block_views [dict create]
foreach corner {slow fast} {
    foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
        dict set block_views $corner $lane [dict get $lane_views $corner]
    }
}
set boundary_skew [report_clock_tree $reports/cts_clock_tree.rpt {sym_clk fab_clk} {slow fast} \
    $block_views $register_pattern sym_clk]
puts [format "partition boundary skew before repair %.1f ps" $boundary_skew]

# PARTITION CLOCK PINS
# The tree builder balances a partition's clock pin against the late end of its view's insertion delay, and the
# boundary check judges the spine's registers against the middle of both ends. A view that spans far, as the
# compact partition's 48 ps does, so leaves the spine's registers late. Such a partition's pin gets a clock
# buffer of its own, and a second if need be, until they sit within lane_centre_ps of its middle, which keeps
# the rest of the check's limit for routing.
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    for {set delays 0} {$delays < 2} {incr delays} {
        set offset [boundary_offset $lane [dict get $lane_views slow] sym_clk slow $register_pattern sym_clk]
        if {$offset <= $lane_centre_ps} {
            break
        }
        set box [[[[ord::get_db_block] findInst $lane] findITerm sym_clk] getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        insert_buffer -buffer_cell $lane_clock_delay_cell -load_pins [get_pins $lane/sym_clk] -location [list $x $y] \
            -buffer_name ${lane}_clock_delay -net_name ${lane}_clock_delayed
        detailed_placement
        estimate_parasitics -placement
        puts [format "%s: spine registers %.1f ps after its middle, clock buffer added" $lane $offset]
    }
}

# REPAIR
# Setup at the slow corner and hold at the fast one, both in one session. The hold margin covers the drop from
# estimated to extracted wires on the short paths between neighbouring flops.
repair_timing -setup -setup_margin 10 {*}$setup_repair_options
repair_timing -hold -hold_margin 15
detailed_placement
global_connect
estimate_parasitics -placement

# REPORTS
report_design_area
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -digits 1 > $reports/cts_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $reports/cts_hold_$corner.rpt
}
report_clock_latency -include_internal_latency -digits 1 > $reports/cts_latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt
report_timing_summary $reports/cts_summary.rpt
report_cell_mix $reports/cts_cells.rpt
set boundary_skew [report_clock_tree $reports/cts_clock_tree.rpt {sym_clk fab_clk} {slow fast} \
    $block_views $register_pattern sym_clk]
puts [format "partition boundary skew %.1f ps" $boundary_skew]
write_stage $build_dir cts

# CHECKS
check_constrained
check_partitions $lane_master 10.0
check_supplies
check_legal
check_spare_cells $build_dir/spare_cells.txt
end_checks
