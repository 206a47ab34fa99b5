set mode $::env(SIGNOFF_MODE)
set levels {sova_lane sova_top}
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set corners {SS FF}
set failures 0

# The delivered top can be an ECO's layout, whose build folder is also the name of its sign-off run.
proc level_folder {level} {
    if {$level eq "sova_top" && [info exists ::env(DELIVERED_TOP)]} {
        return $::env(DELIVERED_TOP)
    }
    if {$level eq "sova_lane" && [info exists ::env(DELIVERED_LANE)]} {
        return $::env(DELIVERED_LANE)
    }
    return $level
}

proc result {ok text} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
    if {!$ok} {
        incr ::failures
    }
}

# A level's netlist and the parasitics that go with it, for one corner. The routed netlist needs the
# extracted SPEF of sign-off or of the flow, and the placed one the estimate written beside this check.
proc level_views {level} {
    set final build/[level_folder $level]/final.v
    if {[file exists $final]} {
        set spefs {}
        foreach corner $::corners {
            set found ""
            # A file more than five minutes older than the netlist belongs to an earlier layout.
            set folder [level_folder $level]
            foreach candidate [list build/signoff/$folder/parasitics/$corner.spef build/$folder/views.spef \
                    build/$folder/final_$corner.spef build/$folder/final.spef] {
                if {[file exists $candidate] && [file mtime $candidate] >= [file mtime $final] - 300} {
                    set found $candidate
                    break
                }
            }
            if {$found eq ""} {
                error "$final has no extracted $corner parasitics of its own layout"
            }
            dict set spefs $corner $found
        }
        return [list $final $spefs routed]
    }
    set placed build/[level_folder $level]/place.v
    set estimate $::env(CHECK_SPEF_DIR)/$level.spef
    foreach file [list $placed $estimate] {
        if {![file exists $file]} {
            error "missing $file"
        }
    }
    return [list $placed [dict create SS $estimate FF $estimate] placed]
}

# VIEWS
define_corners {*}$corners
foreach corner $corners {
    set cell_libs [dict get {SS CHECK_SLOW_LIBS FF CHECK_FAST_LIBS} $corner]
    # The memory has a typical view alone, used at every corner.
    foreach lib [concat $::env($cell_libs) $::env(SLOW_MACRO_LIBS)] {
        read_liberty -corner $corner $lib
    }
}

set states {}
foreach level $levels {
    if {[catch {level_views $level} found]} {
        puts "FAIL flat timing, $mode mode: $found"
        exit 1
    }
    lassign $found netlist spefs state
    dict set states $level $state
    puts "$level: $netlist ($state), parasitics [join [lmap {corner file} $spefs {string cat "$corner " $file}] {, }]"
    read_verilog $netlist
    dict set views $level $spefs
}
link_design sova_top

# The partition is linked from its netlist, so no Liberty view of it may stand in.
set lane_cells [get_cells -hierarchical -filter "ref_name == sova_lane"]
set linked [llength [lmap cell $lane_cells {expr {[get_property $cell is_hierarchical] ? 1 : [continue]}}]]
result [expr {$linked == 4}] "link: $linked of 4 partition instances linked from the netlist"

# CONSTRAINTS
# With both trees built, the port delays count from the mean clock arrival at the registers, as in sign-off.
set ::SIGNOFF_MODE $mode
set routed [expr {[dict get $states sova_top] eq "routed" && [dict get $states sova_lane] eq "routed"}]
set ::clock_tree_built $routed
read_sdc sdc/sova_top.sdc
if {[info exists ::env(FLAT_TIMING_CASE)]} {
    puts "applying $::env(FLAT_TIMING_CASE)"
    source $::env(FLAT_TIMING_CASE)
}
if {$routed} {
    set_propagated_clock [all_clocks]
}

# PARASITICS
foreach corner $corners {
    read_spef -corner $corner [dict get $views sova_top $corner]
    foreach lane $lanes {
        read_spef -corner $corner -path $lane [dict get $views sova_lane $corner]
    }
}
# A driver without parasitics is allowed only where nothing loads it.
set unannotated_file $::env(CHECK_SPEF_DIR)/unannotated_$mode.txt
report_parasitic_annotation -report_unannotated > $unannotated_file
set loaded {}
set stream [open $unannotated_file]
foreach line [split [read $stream] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    # Estimates leave out the nets of the top's ports, which only a routed top has, and tie cells drive
    # constants, whose wires time nothing.
    set pin [get_pins -quiet $name]
    if {[llength $pin] && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
        continue
    }
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
        if {[llength $pin] && !$routed} {
            continue
        }
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $pin] || ([llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
        lappend loaded $name
    }
}
close $stream
result [expr {![llength $loaded]}] "$mode parasitics: [llength $loaded] loaded drivers without parasitics[expr {[llength $loaded] ? ", first [lindex $loaded 0]" : ""}]"

# Every register must see a clock. The kit's clock gate passes no rising edge while its test enable is held high,
# so the libraries read here are copies in which that arc has no condition.
set unclocked [lmap pin [all_registers -clock_pins] {expr {[llength [get_property $pin clocks]] ? [continue] : [get_full_name $pin]}}]
result [expr {![llength $unclocked]}] "$mode clocks: [llength $unclocked] register clock pins without a clock[expr {[llength $unclocked] ? ", first [lindex $unclocked 0]" : ""}]"

if {"placed" in [dict values $states]} {
    puts "NOTE estimated wires and ideal clocks on a placed level; these slacks are estimates, not sign-off"
}

# SLACK BY CLOCK
# Setup is judged at SS, hold at SS and FF. A clock with no path in the mode fails, since its slack is unknown.
set checks {{max SS setup} {min SS hold} {min FF hold}}
foreach clock {sym_clk fab_clk} {
    foreach check $checks {
        lassign $check delay corner name
        set worst [find_timing_paths -path_group $clock -path_delay $delay -corner $corner -sort_by_slack \
            -group_path_count 1]
        if {![llength $worst]} {
            result 0 "$mode $corner $name $clock: no timed path"
            continue
        }
        set wns [expr {[[lindex $worst 0] slack] * 1e12}]
        set tns 0.0
        set violating 0
        if {$wns < 0} {
            foreach path [find_timing_paths -path_group $clock -path_delay $delay -corner $corner \
                    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
                set tns [expr {$tns + [$path slack] * 1e12}]
                incr violating
            }
        }
        result [expr {$wns >= 0}] [format "%s %s %s %s: WNS %.1f ps, TNS %.1f ps, %d endpoints" \
            $mode $corner $name $clock $wns $tns $violating]
    }
}

# WORST PATHS
# The five worst setup paths at SS and hold paths at FF, for the run records. A broken case writes none, so
# that the file keeps the last real run.
if {![info exists ::env(FLAT_TIMING_CASE)]} {
    set paths_file [open $::env(CHECK_SPEF_DIR)/worst_paths_$mode.txt w]
    foreach check {{max SS setup} {min FF hold}} {
        lassign $check delay corner name
        foreach path [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 5 \
                -endpoint_path_count 1] {
            puts $paths_file [format "%s %s %.1f ps  %s -> %s" $corner $name [expr {[$path slack] * 1e12}] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    close $paths_file
}

if {$failures} {
    puts "FAIL flat timing, $mode mode: $failures items"
    exit 1
}
puts "PASS flat timing, $mode mode"
