# LEVEL, STAGE AND CHECK
set level $::env(PATH_GROUPS_LEVEL)
set stage $::env(PATH_GROUPS_STAGE)
set out_file $::env(PATH_GROUPS_OUT)
set check setup
if {[info exists ::env(PATH_GROUPS_CHECK)] && $::env(PATH_GROUPS_CHECK) ne ""} {
    set check $::env(PATH_GROUPS_CHECK)
}
if {$check ni {setup hold}} {
    error "PATH_GROUPS_CHECK is setup or hold, not $check"
}
source flow/$level/setup.tcl
source flow/common/design.tcl

# VIEWS
# The run keeps the thread count of its command line. Hold is timed at FF, where the fast XNOR2 and XOR2 views
# lack one timing group of the slow ones and the warning at linking would stop the reading of the constraints.
if {$check eq "setup"} {
    if {$level eq "sova_top"} {
        read_views $slow_corner_libs [concat $macro_libs $lane_lib]
    } else {
        read_views $slow_corner_libs $macro_libs
    }
} else {
    suppress_message STA 1122
    if {$level eq "sova_top"} {
        set lane_fast_view [file join [file dirname $lane_lib] ${lane_master}_FF.lib]
        read_views $::env(FAST_CELL_LIBS) [concat $::env(SLOW_MACRO_LIBS) $lane_fast_view]
    } else {
        read_views $fast_corner_libs $macro_libs
    }
}
read_db $build_dir/$stage.odb
# A spine flop whose output enters a partition can also start the partition's scan chain, and the timer warns
# that the partition's view cannot see the two pins switch together. Every partition pin is registered inside,
# so the warning is dropped here, where it would stop the reading of the constraints.
if {$level eq "sova_top"} {
    suppress_message STA 3792
}
set_wire_model $routing_layers
if {$stage in {place floorplan}} {
    read_constraints $sdc_file
    estimate_parasitics -placement
} else {
    set ::clock_tree_built 1
    read_constraints $sdc_file
    set_propagated_clock [all_clocks]
    if {$stage eq "cts"} {
        estimate_parasitics -placement
    } else {
        read_spef $build_dir/$stage.spef
    }
}

# A trial on the survivor memory's typical-only view, which the constraints derate by 10%: its late delays
# taken by another factor, such as the slow corner's ratio to typical in the kit's flops.
set macro_derate ""
if {[info exists ::env(PATH_GROUPS_MACRO_DERATE)]} {
    set macro_derate $::env(PATH_GROUPS_MACRO_DERATE)
}
if {$macro_derate ne ""} {
    set_timing_derate -cell_delay -late $macro_derate [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -cell_check -late $macro_derate [get_lib_cells */fakeregfile_128x64]
}

# The hold trial takes the macro's early delays by a factor below 0.90, such as the fast corner's ratio to
# typical in the kit's flops, and its hold checks by the inverse of that factor. The timer derates a check by
# the side of the data path that it closes, so -cell_check -early grows the hold check and -late the setup check.
set macro_early_derate ""
if {[info exists ::env(PATH_GROUPS_MACRO_EARLY_DERATE)]} {
    set macro_early_derate $::env(PATH_GROUPS_MACRO_EARLY_DERATE)
}
if {$macro_early_derate ne ""} {
    if {![string is double -strict $macro_early_derate] || $macro_early_derate <= 0 || $macro_early_derate > 1} {
        error "PATH_GROUPS_MACRO_EARLY_DERATE is a factor in (0, 1], not $macro_early_derate"
    }
    set macro_hold_derate [expr {1.0 / $macro_early_derate}]
    set_timing_derate -cell_delay -early $macro_early_derate [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -cell_check -early $macro_hold_derate [get_lib_cells */fakeregfile_128x64]
}

# GROUPS
# Each group is named by where its paths end or start, in the order of the grade's closing notes.
proc registers_of {pattern} {
    get_cells -quiet $pattern
}

if {$level eq "sova_lane"} {
    set groups [list \
        "ACS loop" [list -to [registers_of u_acs.*]] \
        "BMU first-tap recurrence" [list -to [registers_of u_bmu.*]] \
        "memory read into the reliability update" [list -to [registers_of u_traceback.*]] \
        "memory write and row buffer" [list -to [registers_of u_survivor_mem.*]] \
        "survivor macro reads" [list -from [get_cells -quiet -filter "ref_name == fakeregfile_128x64" *]] \
        "survivor macro inputs" [list -to [get_cells -quiet -filter "ref_name == fakeregfile_128x64" *]] \
        "output stage" [list -to [registers_of u_output_stage.*]] \
        "input pins" [list -from [all_inputs -no_clocks]] \
        "output pins" [list -to [all_outputs]]]
} else {
    set groups [list \
        "partition outputs into the LLR scaling" [list -to [registers_of pair*.scaling.*]] \
        "sample crossings" [list -from [get_ports rx*]] \
        "decision crossings" [list -to [get_ports dec*]] \
        "partition inputs" [list -to [get_pins -quiet {u_lane*/smp_* u_lane*/cfg_* u_lane*/rst_n}]] \
        "sym_clk to fab_clk" [list -from [get_clocks sym_clk] -to [get_clocks fab_clk]] \
        "fab_clk to sym_clk" [list -from [get_clocks fab_clk] -to [get_clocks sym_clk]] \
        "AHB ports" [list -from [get_ports {h* fab_rst_n}]] \
        "counters and stations" [list -to [registers_of {pair*.counters.* pair*.*station.*}]]]
}
if {$check eq "hold"} {
    lappend groups "whole level" {}
}

# WORST PATH OF EACH GROUP
# Cell delay is counted from each input pin to the output pin after it, wire delay from an output pin to the
# next input pin.
proc split_delays {path_end} {
    set cell 0.0
    set wire 0.0
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set step [expr {$arrival - [lindex $previous 1]}]
            if {[get_property $pin direction] eq "input"} {
                set wire [expr {$wire + $step}]
            } else {
                set cell [expr {$cell + $step}]
            }
        }
        set previous [list $pin $arrival]
    }
    list $cell $wire [llength [get_property $path_end points]]
}

set handle [open $out_file w]
set derate_note [expr {$macro_derate eq "" ? "" : ", macro late derate $macro_derate"}]
if {$macro_early_derate ne ""} {
    append derate_note [format ", macro early derate %s and hold check x%.2f" $macro_early_derate $macro_hold_derate]
}
set corner [expr {$check eq "setup" ? "SS" : "FF"}]
puts $handle "$level at $stage, period [get_property [get_clocks sym_clk] period] ps, $check at $corner$derate_note"
puts $handle [format "%-40s %9s %8s %8s %6s  %-40s %s" group slack_ps cell_ps wire_ps points startpoint endpoint]
foreach {name arguments} $groups {
    if {[lsearch -exact $arguments {}] >= 0} {
        puts $handle [format "%-40s %9s" $name "no pins"]
        continue
    }
    set ends [find_timing_paths -path_delay [expr {$check eq "setup" ? "max" : "min"}] {*}$arguments \
        -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        puts $handle [format "%-40s %9s" $name "no path"]
        continue
    }
    set end [lindex $ends 0]
    lassign [split_delays $end] cell wire points
    puts $handle [format "%-40s %9.1f %8.1f %8.1f %6d  %-40s %s" $name [get_property $end slack] $cell $wire \
        $points [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
close $handle
puts [exec cat $out_file]
