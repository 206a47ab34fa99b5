source flow/sova_top/setup.tcl
source flow/common/design.tcl
source flow/common/top_floorplan.tcl
source flow/sova_lane/scan.tcl
set_thread_count $threads

read_views $slow_corner_libs $macro_libs
read_lef $lane_lef
read_verilog $synth_netlist
link_design $design
read_constraints $sdc_file

set block [ord::get_db_block]

# SIZES
# The partition's size comes from its abstract, the spine's from the area of the top's own cells.
set lane_db [[ord::get_db] findMaster $lane_master]
set lane_width [ord::dbu_to_microns [$lane_db getWidth]]
set lane_height [ord::dbu_to_microns [$lane_db getHeight]]
set lanes {}
set own_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $lane_master} {
        lappend lanes $inst
    } else {
        set own_area [expr {$own_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}
if {[llength $lanes] != 4} {
    error "expected four instances of $lane_master, found [llength $lanes]"
}

# OUTLINE
# From south to north: the south row, the channel, the north row. From west to east: the west strip, the west
# partitions, the spine, the mirrored east partitions and the east strip.
set core_bottom $edge_margin
set south_y [snap_up [expr {$core_bottom + $lane_margin}] $grid_y]
set north_y [snap_up [expr {$south_y + $lane_height + $channel}] $grid_y]
set core_top [expr {$north_y + $lane_height + $lane_margin}]
set core_height [expr {$core_top - $core_bottom}]

set core_left $edge_margin
set west_x [snap_up [expr {$core_left + $strip_width + $lane_halo}] $grid_x]
set spine_left [expr {$west_x + $lane_width + $lane_halo}]
set spine_width [expr {max($own_area / ($spine_utilization * $core_height), $min_spine_width)}]
set east_x [snap_up [expr {$spine_left + $spine_width + $lane_halo}] $grid_x]
set spine_right [expr {$east_x - $lane_halo}]
set east_strip_left [expr {$east_x + $lane_width + $lane_halo}]
set core_right [expr {$east_strip_left + $strip_width}]
set die_width [snap_up [expr {$core_right + $edge_margin}] $grid_x]
set die_height [snap_up [expr {$core_top + $edge_margin}] $grid_y]

puts [format "partition %.3f x %.3f um, own cells %.1f um2" $lane_width $lane_height $own_area]
puts [format "die %.3f x %.3f um, spine %.3f um wide at x %.3f, channel %.3f um, spine utilization %.1f%%" \
    $die_width $die_height [expr {$spine_right - $spine_left}] $spine_left [expr {$north_y - $south_y - $lane_height}] \
    [expr {100.0 * $own_area / (($spine_right - $spine_left) * $core_height)}]]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_wire_model $routing_layers

# Rows stay only in the two strips and the spine, so no cell of the top lands over or between the partitions.
keep_rows_in [list \
    [list $core_left [expr {$core_left + $strip_width}]] \
    [list $spine_left $spine_right] \
    [list $east_strip_left $core_right]]

# PARTITIONS
# Pair p lies north for p < 2 and west for even p. The east copies are mirrored so that every pin edge faces
# the spine.
foreach lane $lanes {
    set name [$lane getName]
    if {![regexp {u_lane([0-3])$} $name -> pair]} {
        error "unexpected partition instance $name"
    }
    set x [expr {$pair % 2 ? $east_x : $west_x}]
    set y [expr {$pair < 2 ? $north_y : $south_y}]
    set orient [expr {$pair % 2 ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $lane setPlacementStatus FIRM
}

# TAPS
# Every row is shorter than the tap distance, so the end caps, which are tap cells here, are its taps.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $lane_halo -halo_width_y $lane_halo

# PINS
# Samples enter on the west edge beside the row of their pair, soft bits leave on the east edge beside theirs.
set north_top [expr {$north_y + $lane_height}]
set south_top [expr {$south_y + $lane_height}]
place_edge_pins [ports_in_order {rx0_data* rx0_valid rx0_frame rx1_data* rx1_valid rx1_frame}] west $edge_pin_layer $north_y $north_top
place_edge_pins [ports_in_order {rx2_data* rx2_valid rx2_frame rx3_data* rx3_valid rx3_frame}] west $edge_pin_layer $south_y $south_top
place_edge_pins [ports_in_order {dec0_* dec1_*}] east $edge_pin_layer $north_y $north_top
place_edge_pins [ports_in_order {dec2_* dec3_*}] east $edge_pin_layer $south_y $south_top

# The clocks enter near the middle of the spine's north end with the AHB-Lite bus on either side, scan at the
# south end.
set north_ports [ports_in_order {hwdata* haddr* htrans* hsize* hwrite hsel hready fab_rst_n fab_clk
    sym_clk sym_rst_n hreadyout hresp hrdata*}]
place_edge_pins $north_ports north $end_pin_layer $spine_left $spine_right
place_edge_pins [ports_in_order {scan_in* scan_en scan_out*}] south $end_pin_layer $spine_left $spine_right

set placed [expr {[llength $north_ports] + 17 + 4 * 12 + 4 * 26}]
if {$placed != [llength [get_ports *]]} {
    error "pin groups name $placed of [llength [get_ports *]] ports"
}

# POWER
source flow/sova_top/pdn.tcl

# SCAN FLOPS
swap_scan_flops $plain_flop $scan_twin
global_connect

report_design_area
write_stage $build_dir floorplan
