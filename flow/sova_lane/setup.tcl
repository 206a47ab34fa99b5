set design sova_lane
# A speed grade or outline builds in folders of its own from the same scripts and constraints.
set variant_suffix [expr {[info exists ::env(VARIANT)] && $::env(VARIANT) ne "" ? "_$::env(VARIANT)" : ""}]
set build_dir build/sova_lane$variant_suffix
set synth_netlist build/synth$variant_suffix/sova_lane.v
set sdc_file sdc/sova_lane.sdc

set threads 6

# FLOORPLAN
# The released outline is sized from the frozen RTL at 52% utilization of the floorplan (cells, scan flops, taps
# and macros), the compact one at the die area of the compact limits. Both are about twice as wide as tall, in
# whole sites and rows. Each gives its core in um, its starting utilization and the ceiling of the placed
# utilization in percent (Plan, section Compact outline).
set site asap7sc7p5t
set outline [expr {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne "" ? $::env(OUTLINE) : "released"}]
set outlines {
    released {126.36 63.18 52 65}
    compact  {116.64 54.00 66 70}
}
if {![dict exists $outlines $outline]} {
    error "no outline $outline"
}
lassign [dict get $outlines $outline] core_width core_height start_utilization placed_utilization
set core_margin 2.16                     ;# die edge to core, a multiple of the site, the row and the M4 pitch
set routing_layers M2-M5
set top_routing_layer M5

# MACROS
# One row of four on the west half. Each pair faces a shared channel with its pins, and the middle two stand
# back to back.
set macro_master fakeregfile_128x64
set macro_orients {MY R0 MY R0}
set macro_channel 10.26                  ;# pin edge to pin edge
set macro_halo 0.54
set read_bus_strip 6.48                  ;# height of the keep-out above and below the row

# PINS
set pin_layer M4
set pin_pitch 0.24
set pin_depth 0.48

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_rule 30                          ;# largest distance from any cell to a tap

# POWER
set rail_width 0.018
set strap_width 0.12
set strap_pitch 2.16
set macro_strap_width 0.312
set pin_edge_clearance 0.2              ;# no supply via on M4 this close to a macro's pin edge

# SCAN
set scan_chains 4
set plain_flop {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$}
set scan_twin {SDFHx\1_ASAP7_75t_\2}
set scan_flop {^SDFHx[1-4]_ASAP7_75t_}
set scan_enable_buffer BUFx4_ASAP7_75t_R

# PLACEMENT
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQNx* DFFASRHQNx* DHLx* DLLx* ICG* SDFHx4_*}
set place_density 0.70
set max_fanout 24
set slow_corner_libs $::env(SLOW_CELL_LIBS)
set macro_libs $::env(SLOW_MACRO_LIBS)

# CLOCK TREE
set port_buffer BUFx2_ASAP7_75t_R
set fast_corner_libs $::env(FAST_CELL_LIBS)
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 50
set clock_max_slew 60
set setup_margin 10
set hold_margin 10                       ;# room for hold inside the block reading worse in flat timing at the top

# ROUTING
set bottom_routing_layer M2
set routing_adjustment 0.25

# FINISH
# Each threshold voltage has its own implant, so a gap is filled with a cell of its neighbours' flavour.
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# SPARE CELLS
set spare_bin_width 12.96                ;# 240 sites
set spare_bin_height 10.80               ;# 40 rows
set spare_share 0.25                     ;# least cell area of a bin's free rows that gets a group
set spare_pin_band 4.32                  ;# no group this close to the pin edge
