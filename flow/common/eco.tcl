# Options of the repair that only some place-and-route tools take come from the tool set-up, and are empty
# elsewhere.
set eco_setup_options {}
set eco_hold_options {}
if {[info exists ::env(PNR_ECO_OPTIONS)]} {
    source $::env(PNR_ECO_OPTIONS)
}

# Extracted parasitics, written once and read for each corner.
proc extract_for_corners {spef_file corners} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef_file
    foreach corner $corners {
        read_spef -corner $corner $spef_file
    }
}

# Setup WNS and TNS and the worst hold slack at one corner, in ps.
proc corner_figures {corner} {
    set figures [dict create]
    foreach side {max min} name {setup_wns hold_wns} {
        set worst ""
        foreach end [find_timing_paths -corner $corner -path_delay $side -group_path_count 1] {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst eq ""} {
            error "no [string range $name 0 end-4] path found at the $corner corner"
        }
        dict set figures $name $worst
    }
    set total 0.0
    foreach end [find_timing_paths -corner $corner -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
            -slack_max 0] {
        set total [expr {$total + [get_property $end slack]}]
    }
    dict set figures setup_tns $total
    return $figures
}

# The figures of each corner, and the pins over a slew, capacitance or fanout limit at any corner.
proc timing_figures {corners} {
    set figures [dict create]
    foreach corner $corners {
        dict set figures $corner [corner_figures $corner]
    }
    dict set figures limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    return $figures
}

# Master, location and orientation of every instance, and the pins of every signal net.
proc layout_snapshot {} {
    set block [ord::get_db_block]
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        dict set nets [$net getName] [net_pins $net]
    }
    return [dict create cells $cells nets $nets]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# What the layout has gained or lost since a snapshot. A net is routed again when it is new, its pins changed,
# or one of its cells was added, resized or moved, since a new master draws its pins elsewhere.
proc layout_changes {snapshot} {
    set block [ord::get_db_block]
    set before [dict get $snapshot cells]
    set changes [dict create added {} removed {} resized {} moved {} nets {}]
    set now [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set place [list {*}[$inst getLocation] [$inst getOrient]]
        dict set now $name 1
        if {![dict exists $before $name]} {
            dict lappend changes added $name
        } elseif {[lindex [dict get $before $name] 0] ne $master} {
            dict lappend changes resized $name
        } elseif {[lrange [dict get $before $name] 1 end] ne $place} {
            dict lappend changes moved $name
        }
    }
    dict for {name cell} $before {
        if {![dict exists $now $name]} {
            dict lappend changes removed $name
        }
    }

    set touched [dict create]
    foreach kind {added resized moved} {
        foreach name [dict get $changes $kind] {
            dict set touched $name 1
        }
    }
    set old_nets [dict get $snapshot nets]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        set pins [net_pins $net]
        set reroute [expr {![dict exists $old_nets $name] || [dict get $old_nets $name] ne $pins}]
        foreach iterm [$net getITerms] {
            if {$reroute} {
                break
            }
            set reroute [dict exists $touched [[$iterm getInst] getName]]
        }
        if {$reroute} {
            dict lappend changes nets $name
        }
    }
    return $changes
}

proc changed_cells {changes} {
    return [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]]
}

proc change_count {changes} {
    return [expr {[llength [changed_cells $changes]] + [llength [dict get $changes removed]] \
        + [llength [dict get $changes nets]]}]
}

# Every placed cell but the named ones is locked, so the legalizer moves only those. Returns the locked cells.
proc lock_cells_except {names} {
    set keep [dict create]
    foreach name $names {
        dict set keep $name 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $keep [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc release_cells {insts} {
    foreach inst $insts {
        $inst setPlacementStatus PLACED
    }
}

# Removes the wire of each named net, so that the router draws it anew to its pins.
proc destroy_wires {names} {
    set block [ord::get_db_block]
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# Violations left in the router's report. An empty report is a clean route; text without a violation in it is
# a format that this reader does not know, and fails.
proc route_violations {report} {
    if {![file exists $report]} {
        error "no router report $report"
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    set count [regexp -all -line {^\s*violation type:} $text]
    if {$count == 0 && [string trim $text] ne ""} {
        error "$report: no violation read from a report that is not empty"
    }
    return $count
}

# The unit of the detector that an instance or port belongs to, from the instance path at the front of its
# name: the first pattern that matches, with its module. Registers and ports that match none belong to the
# level itself. Cells that synthesis or repair named without a path give nothing.
proc unit_of {name units design is_port is_register} {
    if {$is_port} {
        return port
    }
    foreach {pattern module} $units {
        if {[regexp $pattern $name unit]} {
            return "$unit ($module)"
        }
    }
    return [expr {$is_register ? $design : ""}]
}

# The units that a path crosses, in order from its start.
proc path_units {end units design} {
    set crossed {}
    set points [get_property $end points]
    set last [expr {[llength $points] - 1}]
    set index 0
    foreach point $points {
        set pin [get_property $point pin]
        set is_port [$pin is_top_level_port]
        set name [expr {$is_port ? [get_full_name $pin] : [get_full_name [$pin instance]]}]
        set unit [unit_of $name $units $design $is_port [expr {$index == 0 || $index == $last}]]
        if {$unit ne "" && [lindex $crossed end] ne $unit} {
            lappend crossed $unit
        }
        incr index
    }
    return $crossed
}

# The worst paths of one side at one corner, one for each endpoint, with the units they cross.
proc worst_path_rows {corner side count units design} {
    set ends [find_timing_paths -corner $corner -path_delay $side -group_path_count $count -endpoint_path_count 1 \
        -sort_by_slack]
    set rows {}
    foreach end $ends {
        lappend rows [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
            [get_full_name [get_property $end endpoint]] [join [path_units $end $units $design] " > "]]
    }
    return [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
}

# Start and end by pin, so that a partition's port or a scan input (SI) shows as such.
proc write_worst_paths {file design units count} {
    set handle [open $file w]
    foreach {title corner side} {"setup paths at SS" slow max "hold paths at FF" fast min} {
        puts $handle "$design, the $count worst $title after the ECO"
        puts $handle [format "%9s  %-48s %-52s %s" slack_ps startpoint endpoint units]
        foreach row [worst_path_rows $corner $side $count $units $design] {
            lassign $row slack start end crossed
            puts $handle [format "%9.1f  %-48s %-52s %s" $slack $start $end $crossed]
        }
        puts $handle ""
    }
    close $handle
}

# What the ECO changed and the timing before and after it, for the log and the report file.
proc eco_summary {design changes before after violations} {
    set lines {}
    lappend lines "ECO of $design"
    lappend lines ""
    foreach {label kind} {"cells added" added "cells removed" removed "cells resized" resized \
            "cells moved" moved "nets rerouted" nets} {
        lappend lines [format "%-14s %6d" $label [llength [dict get $changes $kind]]]
    }
    lappend lines ""
    lappend lines [format "%-6s %-7s %10s %12s %10s" corner timing setup_wns setup_tns hold_wns]
    foreach corner {slow fast} label {SS FF} {
        foreach stage {before after} figures [list $before $after] {
            set values [dict get $figures $corner]
            lappend lines [format "%-6s %-7s %10.1f %12.1f %10.1f" $label $stage [dict get $values setup_wns] \
                [dict get $values setup_tns] [dict get $values hold_wns]]
        }
    }
    lappend lines ""
    lappend lines "pins over a slew, capacitance or fanout limit: [dict get $before limits] before,\
        [dict get $after limits] after"
    lappend lines "router violations after the ECO: $violations"
    if {[change_count $changes] == 0} {
        lappend lines ""
        lappend lines "The repair found nothing to change on the routed layout. No cell was added, removed,\
            resized or moved, and no net was routed again."
    }
    set limit 20
    foreach {label kind} {added added resized resized moved moved removed removed} {
        set names [dict get $changes $kind]
        if {[llength $names]} {
            lappend lines ""
            lappend lines "$label: [join [lrange $names 0 [expr {$limit - 1}]] { }][expr {[llength $names] > $limit ? \
                " and [expr {[llength $names] - $limit}] more" : ""}]"
        }
    }
    return [join $lines \n]
}

# Setup and hold met at every corner after the ECO, a route without violations, and no cell changed but those
# that the repair changed, so that the legalizer moved none of the locked cells.
proc check_eco {after violations repaired changes} {
    set kept [dict create]
    foreach name $repaired {
        dict set kept $name 1
    }
    set strays {}
    foreach name [changed_cells $changes] {
        if {![dict exists $kept $name]} {
            lappend strays $name
        }
    }
    check_result kept_cells [expr {![llength $strays]}] [expr {[llength $strays] ? \
        "[llength $strays] cells changed outside the repair, first [lindex $strays 0]" : \
        "[llength $repaired] cells changed by the repair, no other"}]
    foreach corner {slow fast} {
        set setup [dict get $after $corner setup_wns]
        set hold [dict get $after $corner hold_wns]
        check_result "slack_$corner" [expr {$setup >= 0 && $hold >= 0}] \
            [format "setup %.1f ps, hold %.1f ps" $setup $hold]
    }
    check_result routing [expr {$violations == 0}] "$violations violations left by the router"
}
