source flow/sova_top/setup.tcl
source flow/common/design.tcl
source flow/common/checks.tcl
source flow/common/spare_cells.tcl
source flow/common/top_checks.tcl
source flow/common/top_clock.tcl
source flow/common/eco.tcl
set_thread_count $threads
set spare_list $build_dir/spare_cells.txt
set eco_name $::env(SPARE_ECO)
set build_dir build/sova_top_$eco_name
set reports $build_dir/reports

# VIEWS
set lane_views [dict create \
    slow [file join [file dirname $lane_lib] ${lane_master}_SS.lib] \
    fast [file join [file dirname $lane_lib] ${lane_master}_FF.lib]]
read_views_by_corner [dict create \
    slow [concat $::env(SLOW_CELL_LIBS) $::env(SLOW_MACRO_LIBS) [dict get $lane_views slow]] \
    fast [concat $::env(FAST_CELL_LIBS) $::env(SLOW_MACRO_LIBS) [dict get $lane_views fast]]]
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) [list $lane_lef]] {
    read_lef $lef
}
read_def $build_dir/spliced.def
set_wire_model $routing_layers

# As in the other stages, the design is linked and timed on estimated wires before the constraints are read.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
write_stage $build_dir final

# TIMING AFTER
extract_for_corners $build_dir/final.spef {slow fast}
set after [timing_figures {slow fast}]
set handle [open $build_dir/${eco_name}_before.txt]
set before [string trim [read $handle]]
close $handle

# NEW PATHS, ROUTED
set handle [open $build_dir/${eco_name}_spares.txt]
set used [split [string trim [read $handle]] \n]
close $handle
set new_pins {}
foreach name $used {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isOutputSignal] && ![string match *_flop $name]} {
            lappend new_pins $name/[[$iterm getMTerm] getName]
        }
    }
}
set handle [open $reports/${eco_name}_paths_routed.rpt w]
foreach corner {slow fast} side {max min} {
    puts $handle [captured {report_checks -corner $corner -path_delay $side -through [get_pins $new_pins] -digits 1}]
}
close $handle

# REPORTS
set handle [open $build_dir/${eco_name}_changed.txt]
set nets [split [string trim [read $handle]] \n]
close $handle
set changes [dict create added {} removed {} resized {} moved {} nets $nets]
set violations [route_violations $reports/${eco_name}_drc_other.rpt]
set summary [eco_summary sova_top_$eco_name $changes $before $after $violations]
puts $summary
set handle [open $reports/$eco_name.rpt w]
puts $handle $summary
puts $handle ""
puts $handle "spares used: [join $used { }]"
close $handle
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${eco_name}_limits.rpt

# CHECKS
check_eco $after $violations {} $changes
set handle [open $build_dir/${eco_name}_spares_taken.txt]
set taken [split [string trim [read $handle]] \n]
close $handle
check_spare_cells $spare_list $taken
check_constrained
check_supplies
check_legal
end_checks
