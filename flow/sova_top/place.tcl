source flow/sova_top/setup.tcl
source flow/common/design.tcl
source flow/common/checks.tcl
source flow/common/spare_cells.tcl
source flow/common/top_floorplan.tcl
source flow/common/top_scan.tcl
source flow/common/top_checks.tcl
source flow/sova_lane/scan.tcl
set_thread_count $threads
set reports $build_dir/reports
file mkdir $reports

read_views $slow_corner_libs $macro_libs
read_lef $lane_lef
read_db $build_dir/floorplan.odb
read_constraints $sdc_file
set_wire_model $routing_layers
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# The spine is the row piece between the partitions.
set spine_left $core_right
set spine_right $core_left
foreach row [$block getRows] {
    set bounds [$row getBBox]
    set left [ord::dbu_to_microns [$bounds xMin]]
    set right [ord::dbu_to_microns [$bounds xMax]]
    if {$left > $core_left + $strip_width && $right < $core_right - $strip_width} {
        set spine_left [expr {min($spine_left, $left)}]
        set spine_right [expr {max($spine_right, $right)}]
    }
}

# PORT BUFFERS
# Each sample and soft-bit port gets a buffer in the strip of its edge, which drives or ends the unrepeated
# crossing over the partitions. The buffers of the north and south ports stay in the spine.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set rx_ports [ports_in_order {rx*}]
set dec_ports [ports_in_order {dec*}]
fence_port_buffers west_strip [list $core_left $core_bottom [expr {$core_left + $strip_width}] $core_top] $rx_ports
fence_port_buffers east_strip [list [expr {$core_right - $strip_width}] $core_bottom $core_right $core_top] $dec_ports

# FIRST PLACEMENT
# A quick placement by wire length alone gives the scan flops the places by which the chains are cut.
global_placement -density $place_density -skip_io {*}$placement_options

# SPARE CELLS
# Groups by the units where a fix is most likely (Partition flow, section Spare cells), each on the clock of
# its unit, fixed before the chains are cut so that the spare flops join them.
set fab_clock [$block findNet fab_clk]
set sym_clock [$block findNet sym_clk]
# The register block's groups stand by its fab_clk flops, and two more by the sym sides of its crossings.
set spare_units [list \
    {^(registers|commit|snapshot)\.|^(sym|fab)_reset_sync\.} $spare_fab_groups fab_clk \
    {^(commit|snapshot)\.} $spare_crossing_groups sym_clk]
for {set pair 0} {$pair < 4} {incr pair} {
    lappend spare_units "^pair\\\[$pair\\\]\\.counters\\." 1 "" \
        "^pair\\\[$pair\\\]\\.input_station\\." 1 "" \
        "^pair\\\[$pair\\\]\\.(output_station|scaling)\\." 1 ""
}
set spare_points {}
foreach {pattern count clock} $spare_units {
    set clock_net [expr {$clock eq "fab_clk" ? $fab_clock : $sym_clock}]
    foreach point [unit_points $pattern $count $clock] {
        lappend spare_points [list {*}$point $clock_net]
    }
}
place_spare_groups $spare_points $lane_halo {} $build_dir/spare_cells.txt
source flow/sova_top/scan.tcl

# PORT BUFFERS BY THEIR PINS
# A sample bit's first gate also takes the sym reset, whose net runs the length of the spine. In the first
# 900 MHz build the placer took that gate of rx3_frame to the north end and the port's buffer 44 um up its strip
# after it, so the crossing ran over u_lane0. Each sample and soft-bit buffer is held in the strip row beside its
# pin through the timing-driven placement, so its bit's logic stays in its own row.
set held_buffers {}
foreach port $rx_ports {
    lappend held_buffers [hold_buffer_at_pin $port $core_left [expr {$core_left + $strip_width}]]
}
foreach port $dec_ports {
    lappend held_buffers [hold_buffer_at_pin $port [expr {$core_right - $strip_width}] $core_right]
}

# STRIPS CLOSED
# Blockages close both strips until the held buffers are back in their regions. With the regions empty the
# placer took the strips as room for the spine, sized late paths of a loose spine to SLVT during placement and
# left cells in the strips for the last legalization to move back.
set strip_blockages {}
foreach {left right} [list $core_left [expr {$core_left + $strip_width}] [expr {$core_right - $strip_width}] $core_right] {
    lappend strip_blockages [odb::dbBlockage_create $block [ord::microns_to_dbu $left] [ord::microns_to_dbu $core_bottom] \
        [ord::microns_to_dbu $right] [ord::microns_to_dbu $core_top]]
}

# TIMING-DRIVEN PLACEMENT
# The placer can leave cells in a strip that only the port buffers may use. Legalizing first moves them to the
# spine before the repair sees their wires, so the drivers of the crossings are sized for their full length.
global_placement -timing_driven -density $place_density {*}$placement_options
detailed_placement
foreach held $held_buffers {
    lassign $held buffer region
    $buffer setPlacementStatus PLACED
    $region addInst $buffer
}
foreach blockage $strip_blockages {
    odb::dbBlockage_destroy $blockage
}
estimate_parasitics -placement

# REPAIR
# The scan enable is held by case analysis in the functional mode, so its tree is built here by fanout.
repair_design {*}$design_repair_options

# PORT BUFFERS AGAIN
# The timing-driven placement can take a port's buffer out of its path and leave logic on the port (sym_rst_n
# in the first build of release 1.3), so such a port gets a buffer back at its pin.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
        continue
    }
    set loads [lmap iterm [[$bterm getNet] getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[llength [lsearch -all -inline -not -regexp $loads {^BUFx}]] || [llength $loads] > 1} {
        set buffer [buffer_input_port [$bterm getName] $port_buffer]
        set pin [$bterm getBBox]
        $buffer setLocation [$pin xMin] [$pin yMin]
        $buffer setPlacementStatus PLACED
        puts "port [$bterm getName] met [llength $loads] loads and gets [$buffer getName]"
    }
}
detailed_placement
global_connect
estimate_parasitics -placement

# REPORTS
report_design_area
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/place_hold.rpt
foreach clock {sym_clk fab_clk} {
    report_checks -path_delay max -path_group $clock -group_path_count 20 -digits 1 > $reports/place_setup_$clock.rpt
}
report_checks -path_delay max -from [get_ports rx*] -digits 1 -fields {slew capacitance} > $reports/place_rx_crossing.rpt
report_checks -path_delay max -to [get_ports dec*] -digits 1 -fields {slew capacitance} > $reports/place_dec_crossing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt
report_timing_summary $reports/place_summary.rpt
report_cell_mix $reports/place_cells.rpt
set areas [list \
    [list west_strip $core_left [expr {$core_left + $strip_width}]] \
    [list spine $spine_left $spine_right] \
    [list east_strip [expr {$core_right - $strip_width}] $core_right]]
report_area_use $areas $reports/place_areas.rpt
# The routing stage takes this list to hold the crossings to M6 and M7.
puts "crossing nets: [write_crossing_nets $areas $reports/place_crossing_nets.txt]"
write_stage $build_dir place

# CHECKS
check_constrained
check_partitions $lane_master 10.0
check_cell_areas [lmap area $areas {lrange $area 1 2}]
check_supplies
check_top_scan_chains $scan_chains $scan_flop $lane_master sym_clk $lane_chain_lengths
check_chain_clocks $scan_chains $scan_flop $lane_master sym_clk $lane_chain_lengths
check_legal
report_spare_reach
check_spare_cells $build_dir/spare_cells.txt
end_checks
