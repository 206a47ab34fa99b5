lassign $argv top out_dir sdc source_list

set threads [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 1}]
set_thread_count $threads

# LIBRARIES
# The first library sets the units (ps, fF), so the cells come before the macro.
foreach lib $env(SYNTH_CELL_LIBS) {
    read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef -tech $env(SYNTH_TECH_LEF)
read_lef -library {*}$env(SYNTH_CELL_LEFS) {*}$env(SYNTH_MACRO_LEFS)

# CELL CHOICE
# Flops without a scan twin stay out, so every flop can be swapped for SDFHx* after the floorplan.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFLQNx* DFFASRHQNx* DHLx* DLLx*
    SDF*
}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set handle [open $source_list]
set sources [split [string trim [read $handle]] "\n"]
close $handle
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

# RESULTS
report_results > $out_dir/$top.results.rpt
report_cell_usage > $out_dir/$top.cells.rpt
report_checks -path_count 20 > $out_dir/$top.paths.rpt
write_register_record $out_dir/$top.registers.tsv

# CELL COUNTS
set cell_area 0.0
set macro_area 0.0
set counts [dict create cells 0 logic_cells 0 buffers 0 ties 0 registers 0 macros 0 RVT 0 LVT 0 SLVT 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + [get_property $cell area]}]
        continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + [get_property $cell area]}]
    if {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[string match TIE* $master]} {
        dict incr counts ties
    } else {
        dict incr counts logic_cells
    }
    if {[regexp {^(DFF|SDF)} $master]} {
        dict incr counts registers
    }
    switch -glob $master {
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_L  { dict incr counts LVT }
        *_ASAP7_75t_R  { dict incr counts RVT }
    }
}
set report [open $out_dir/$top.counts.rpt w]
dict for {name value} $counts {
    puts $report [format "%-12s %d" $name $value]
}
puts $report [format "%-12s %.1f" slvt_pct [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]]
puts $report [format "%-12s %.2f" cell_area_um2 $cell_area]
puts $report [format "%-12s %.2f" macro_area_um2 $macro_area]
close $report

write_netlist $out_dir/$top.v
