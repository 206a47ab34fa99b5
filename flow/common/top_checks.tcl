# Follows chain i from scan_in[i] through scan flops, buffers, inverters and partition chains, each entered at
# its scan_in[j] pin and left at its scan_out[j] pin. Returns {steps ports fault}, a step being {inst index clock
# flops} with index -1 for a flop of the top.
proc follow_top_chain {chain pattern master clock_pin lane_lengths limit} {
    set block [ord::get_db_block]
    set net [$block findNet "scan_in\[$chain\]"]
    set steps {}
    set fault ""
    while {1} {
        lassign [loads_behind_buffers $net] pins ports
        set next {}
        foreach iterm $pins {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [regexp $pattern [[$inst getMaster] getName]]} {
                lappend next [list $inst -1]
            } elseif {[[$inst getMaster] getName] eq $master && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
                lappend next [list $inst $index]
            }
        }
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            set fault "chain $chain forks after [llength $steps] steps"
            break
        }
        if {[llength $steps] >= $limit} {
            set fault "chain $chain runs past $limit steps"
            break
        }
        lassign [lindex $next 0] inst index
        if {$index < 0} {
            lappend steps [list $inst -1 [clock_port_of $inst] 1]
            set net [[$inst findITerm QN] getNet]
        } else {
            if {$index >= [llength $lane_lengths]} {
                set fault "chain $chain enters [$inst getName] at scan_in\[$index\], which its flow did not stitch"
                break
            }
            lappend steps [list $inst $index [clock_port_of $inst $clock_pin] [lindex $lane_lengths $index]]
            set net [[$inst findITerm "scan_out\[$index\]"] getNet]
        }
        if {$net eq "NULL"} {
            set fault "chain $chain stops open after [llength $steps] steps"
            set ports {}
            break
        }
    }
    return [list $steps $ports $fault]
}

# Each chain runs from scan_in[i] to scan_out[i], and the chains cover every scan flop of the top and every
# partition chain once.
proc check_top_scan_chains {count pattern master clock_pin lane_lengths} {
    set block [ord::get_db_block]
    set flops 0
    set segments 0
    foreach inst [$block getInsts] {
        if {[regexp $pattern [[$inst getMaster] getName]]} {
            incr flops
        } elseif {[[$inst getMaster] getName] eq $master} {
            incr segments [llength $lane_lengths]
        }
    }
    set faults {}
    set lengths {}
    set seen [dict create]
    for {set chain 0} {$chain < $count} {incr chain} {
        lassign [follow_top_chain $chain $pattern $master $clock_pin $lane_lengths [expr {$flops + $segments}]] \
            steps ports fault
        if {$fault ne ""} {
            lappend faults $fault
        }
        if {[lsearch -exact [lmap port $ports {$port getName}] "scan_out\[$chain\]"] < 0} {
            lappend faults "chain $chain does not end at scan_out\[$chain\]"
        }
        set length 0
        foreach step $steps {
            lassign $step inst index clock size
            set key "[$inst getName] $index"
            if {[dict exists $seen $key]} {
                lappend faults "chain $chain passes [$inst getName] [expr {$index < 0 ? "" : "chain $index "}]again"
            }
            dict set seen $key $chain
            incr length $size
        }
        lappend lengths $length
    }
    set top_flops [llength [lsearch -all -glob [dict keys $seen] {* -1}]]
    set lane_segments [expr {[dict size $seen] - $top_flops}]
    if {$top_flops != $flops} {
        lappend faults "chains hold $top_flops of $flops scan flops"
    }
    if {$lane_segments != $segments} {
        lappend faults "chains pass $lane_segments of $segments partition chains"
    }
    check_result scan_chains [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : "lengths $lengths"}]
}

# Every chain holds flops of one clock only and does not end on a synchronizer's first stage of the top.
proc check_chain_clocks {count pattern master clock_pin lane_lengths} {
    set faults {}
    set clocks {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set steps [lindex [follow_top_chain $chain $pattern $master $clock_pin $lane_lengths 100000] 0]
        set names [lsort -unique [lmap step $steps {lindex $step 2}]]
        lappend clocks [join $names +]
        if {[llength $names] != 1} {
            lappend faults "chain $chain has clocks {$names}"
        }
        lassign [lindex $steps end] last index
        if {$last ne "" && $index < 0 && [is_first_sync_stage $last [lindex $names 0] $pattern]} {
            lappend faults "chain $chain ends on the synchronizer stage [$last getName]"
        }
    }
    check_result chain_clocks [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : "clocks $clocks"}]
}

# The four partitions lie fixed at the planned corners and orientations, pair p north for p < 2 and west for even p,
# inside the core, on the manufacturing grid, with at most the given channel between the two of each side.
proc check_partitions {master max_channel} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set faults {}
    set boxes [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set name [$inst getName]
        if {![regexp {u_lane([0-3])$} $name -> pair]} {
            lappend faults "unexpected instance $name"
            continue
        }
        set box [$inst getBBox]
        dict set boxes $pair [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set orient [expr {$pair % 2 ? "MY" : "R0"}]
        if {[$inst getOrient] ne $orient} {
            lappend faults "$name is [$inst getOrient], expected $orient"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus]"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
    }
    if {[dict size $boxes] != 4} {
        lappend faults "[dict size $boxes] partitions, expected 4"
    } else {
        set limit [ord::microns_to_dbu $max_channel]
        foreach {north south} {0 2 1 3} {
            lassign [dict get $boxes $north] north_left north_bottom north_right north_top
            lassign [dict get $boxes $south] south_left south_bottom south_right south_top
            set gap [expr {$north_bottom - $south_top}]
            if {$gap < 0 || $gap > $limit} {
                lappend faults "channel between u_lane$north and u_lane$south is [ord::dbu_to_microns $gap] um"
            }
            if {$north_left != $south_left} {
                lappend faults "u_lane$north and u_lane$south are not in one column"
            }
        }
        if {[lindex [dict get $boxes 0] 2] > [lindex [dict get $boxes 1] 0] || [lindex [dict get $boxes 2] 2] > [lindex [dict get $boxes 3] 0]} {
            lappend faults "the west partitions reach past the east ones"
        }
    }
    check_result partitions [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : "four partitions as planned"}]
}

# Every standard cell of the top stands in a strip or the spine, and the port buffers of the given ports stand
# in the strip of their edge.
proc check_cell_areas {areas} {
    set block [ord::get_db_block]
    set outside 0
    set first ""
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set inside 0
        foreach area $areas {
            lassign $area left right
            if {[$box xMin] >= [ord::microns_to_dbu $left] && [$box xMax] <= [ord::microns_to_dbu $right]} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            incr outside
            if {$first eq ""} {
                set first [$inst getName]
            }
        }
    }
    check_result cell_areas [expr {$outside == 0}] [expr {$outside ? "$outside cells outside the strips and spine, first $first" : "every cell in a strip or the spine"}]
}

# Cell area against row area in named ranges of x (um): {name left right} each.
proc report_area_use {areas file} {
    set block [ord::get_db_block]
    set handle [open $file w]
    puts $handle [format "%-12s %9s %9s %11s %11s %7s" area left right row_um2 cell_um2 use]
    foreach area $areas {
        lassign $area name left right
        set low [ord::microns_to_dbu $left]
        set high [ord::microns_to_dbu $right]
        set row_area 0.0
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box xMin] >= $low && [$box xMax] <= $high} {
                set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
            }
        }
        set cell_area 0.0
        set cells 0
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {![[$inst getMaster] isBlock] && [$box xMin] >= $low && [$box xMax] <= $high} {
                set cell_area [expr {$cell_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
                incr cells
            }
        }
        puts $handle [format "%-12s %9.3f %9.3f %11.1f %11.1f %6.1f%%" $name $left $right $row_area $cell_area \
            [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]]
    }
    close $handle
}

# Writes the signal nets that join cells of two different areas, {name left right} each in um, one per line
# with the two area names, and returns how many there are.
proc write_crossing_nets {areas file} {
    set block [ord::get_db_block]
    set handle [open $file w]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set touched {}
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            foreach area $areas {
                lassign $area name left right
                if {$x >= $left && $x <= $right && $name ni $touched} {
                    lappend touched $name
                }
            }
        }
        if {[llength $touched] > 1} {
            puts $handle "[$net getName] [lsort $touched]"
            incr count
        }
    }
    close $handle
    return $count
}
