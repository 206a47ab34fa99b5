set design sova_top
# A speed grade or outline builds in folders of its own from the same scripts and constraints.
set variant_suffix [expr {[info exists ::env(VARIANT)] && $::env(VARIANT) ne "" ? "_$::env(VARIANT)" : ""}]
set build_dir build/sova_top$variant_suffix
set synth_netlist $build_dir/synth/sova_top.v
set lane_build_dir build/sova_lane$variant_suffix
set sdc_file sdc/sova_top.sdc
# The partition's abstract and slow timing view, or a provisional pair before the partition is placed.
set lane_lef $::env(LANE_ABSTRACT_LEF)
set lane_lib $::env(LANE_ABSTRACT_LIB)
set lane_master sova_lane

set threads 4

# FLOORPLAN
# Sizes in um. Partition corners snap to 0.432 in x (whole sites and M1, M3 and M5 pitches) and to 2.16 in y
# (whole rows and M4 pitches), which puts the partition's M4 pins on the top's M4 tracks in either orientation.
set site asap7sc7p5t
set grid_x 0.432
set grid_y 2.16
set edge_margin 1.08                     ;# die edge to core
set strip_width 4.32                     ;# port buffer strip on the west and east edges
set lane_halo 0.864                      ;# rows kept off each partition edge
set channel 2.16                         ;# least gap between the two partitions of one side
set lane_margin 1.08                     ;# core edge to partition, north and south
set spine_utilization 0.50
set min_spine_width 17.28                ;# room for the 90 pins of the north end at 0.192
set routing_layers M2-M7

# PINS
set edge_pin_layer M4
set end_pin_layer M5

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER
set rail_width 0.018
set strap_width 0.12
set strap_pitch 2.16
set mesh_width 1.6
set mesh_pitch 10.0                      ;# per rail, on M9
# Narrow M8 straps at a short pitch give 2.5 stacks of 8 rows every 10 um of each M5 strap, about the cut count
# of one full 1.6 um stack, and keep the M8 copper of a 1.6 um strap every 10 um.
set m8_width 0.64
set m8_pitch 4.0                         ;# per rail
set stack_rows 8                         ;# cut rows of an M5 to M8 stack, a 0.60 um M6 pad

# SCAN
set scan_chains 8
set plain_flop {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$}
set scan_twin {SDFHx\1_ASAP7_75t_\2}
set scan_flop {^SDFHx[1-4]_ASAP7_75t_}

# PLACEMENT
set port_buffer BUFx4_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFLQNx* DFFASRHQNx* DHLx* DLLx* ICG* SDFHx4_*}
set place_density 0.70
set max_fanout 24
set slow_corner_libs $::env(SLOW_CELL_LIBS)
# The memory's view is not used at the top, but the constraints derate it by name.
set macro_libs [concat $::env(SLOW_MACRO_LIBS) [list $lane_lib]]

# CLOCK TREE
set lane_centre_ps 22.0                  ;# the boundary check's 30 ps less 8 ps for the shift that routing has given
set lane_clock_delay_cell BUFx2_ASAP7_75t_R

# SPARE CELLS
set spare_fab_groups 3                   ;# by the AHB-Lite register block's fab_clk flops
set spare_crossing_groups 2              ;# by the sym sides of its crossings; one more by each pair's counters and stations

# METAL-ONLY ECOS
set spare_eco_routing_layers M2-M4       ;# the spine's lower layers, so M5 and above keep their masks
set spare_eco_top_level 4                ;# highest routing level of a net that the change may take a copy of
