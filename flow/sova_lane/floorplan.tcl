source flow/sova_lane/setup.tcl
source flow/common/design.tcl
source flow/common/floorplan.tcl
source flow/sova_lane/scan.tcl
set_thread_count $threads

read_views $slow_corner_libs $macro_libs
read_verilog $synth_netlist
link_design $design
read_constraints $sdc_file

# OUTLINE
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_wire_model $routing_layers

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# MACROS
# Instance names sort by bank, so bank order runs from the west edge. Columns snap to two sites (also the M1
# and M3 pitch) and the row to the M4 pitch, which puts every macro pin on an M4 track.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend macros [$inst getName]
    }
}
set macros [lsort -dictionary $macros]
if {[llength $macros] != [llength $macro_orients]} {
    error "expected [llength $macro_orients] instances of $macro_master, found [llength $macros]"
}

set macro_master_db [[ord::get_db] findMaster $macro_master]
set macro_width [expr {[$macro_master_db getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master_db getHeight] / double($dbu)}]
set column_grid 0.108
set row_grid 0.048

set macro_y [expr {$core_bottom + ($core_height - $macro_height) / 2}]
set macro_y [expr {round($macro_y / $row_grid) * $row_grid}]
set gaps [list 0 $macro_channel 0 $macro_channel]

set left $core_left
foreach name $macros orient $macro_orients gap $gaps {
    set x [expr {ceil(($left + $gap) / $column_grid - 1e-6) * $column_grid}]
    place_macro -macro_name $name -location [list $x $macro_y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus LOCKED
    set left [expr {$x + $macro_width}]
}

# READ BUS STRIPS
# The read and write buses leave the two channels round both ends of the row on M2 and M4, so no cell may
# stand in a strip above or below the row from the first channel to the east end of the row.
set first [$block findInst [lindex $macros 0]]
set last [$block findInst [lindex $macros end]]
set strip_left [expr {[[$first getBBox] xMax] / double($dbu)}]
set strip_right [expr {[[$last getBBox] xMax] / double($dbu) + $macro_halo}]
set row_bottom [expr {[[$first getBBox] yMin] / double($dbu)}]
set row_top [expr {[[$first getBBox] yMax] / double($dbu)}]
foreach {bottom top} [list $row_top [expr {$row_top + $read_bus_strip}] [expr {$row_bottom - $read_bus_strip}] $row_bottom] {
    create_blockage -region [list $strip_left $bottom $strip_right $top]
    cut_rows_in $strip_left $bottom $strip_right $top
}

# PINS
# Every signal pin is on the east edge, which faces the spine, in the order of the data flow from north to
# south: configuration and samples by the branch metrics, the clock, the decisions, and scan at the south end.
set pin_groups {
    cfg_tap3* cfg_tap2* cfg_tap1* smp_frame smp_valid smp_data* rst_n
    sym_clk
    det_valid det_frame det_revised det_hard* det_llr*
    scan_en scan_in* scan_out*
}
set pins {}
foreach pattern $pin_groups {
    set group {}
    foreach port [get_ports $pattern] {
        lappend group [get_full_name $port]
    }
    lappend pins {*}[lsort -dictionary -decreasing $group]
}
set port_count [llength [get_ports *]]
if {[llength $pins] != $port_count} {
    error "pin groups name [llength $pins] of $port_count ports"
}

# M4 tracks lie at 0.012 + 0.048 k from the die origin.
set pin_x [expr {$die_width - $pin_depth / 2}]
set pin_top [expr {$die_height / 2 + [llength $pins] * $pin_pitch / 2}]
set track [expr {round(($pin_top - 0.012) / 0.048)}]
set tracks_per_pin [expr {round($pin_pitch / 0.048)}]
foreach pin $pins {
    set y [format %.3f [expr {0.012 + 0.048 * $track}]]
    place_pin -pin_name $pin -layer $pin_layer -location [list $pin_x $y] -pin_size [list $pin_depth 0.024]
    incr track -$tracks_per_pin
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER
source flow/sova_lane/pdn.tcl

# SCAN FLOPS
swap_scan_flops $plain_flop $scan_twin
global_connect

report_design_area
write_stage $build_dir floorplan
