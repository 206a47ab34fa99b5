# Netlist queries, spare cell wiring and the steps around them that the metal-only ECOs of the delivered top
# share. The sourcing script sets eco_name (the prefix of every file and new net), start_dir, build_dir and
# earlier_spares, the spares that earlier ECOs wired.

# START
# The start's final database with the partition's views, timed with its own extraction, and a snapshot of its
# cells and nets for the comparison at the end.
proc spare_eco_begin {} {
    global lane_lib lane_master lane_lef routing_layers sdc_file start_dir build_dir eco_name
    set lane_views [dict create \
        slow [file join [file dirname $lane_lib] ${lane_master}_SS.lib] \
        fast [file join [file dirname $lane_lib] ${lane_master}_FF.lib]]
    read_views_by_corner [dict create \
        slow [concat $::env(SLOW_CELL_LIBS) $::env(SLOW_MACRO_LIBS) [dict get $lane_views slow]] \
        fast [concat $::env(FAST_CELL_LIBS) $::env(SLOW_MACRO_LIBS) [dict get $lane_views fast]]]
    read_lef $lane_lef
    read_db $start_dir/final.odb
    set_wire_model $routing_layers

    # As in the other stages, the design is linked and timed on estimated wires before the constraints are read.
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_constraints $sdc_file
    set_propagated_clock [all_clocks]
    set snapshot [layout_snapshot]

    foreach corner {slow fast} {
        read_spef -corner $corner $start_dir/final.spef
    }
    set handle [open $build_dir/${eco_name}_before.txt w]
    puts $handle [timing_figures {slow fast}]
    close $handle
    return $snapshot
}

# NETLIST QUERIES
proc the_register {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [plain_name $inst]] && [regexp $::scan_flop [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] registers match $pattern"
    }
    return [lindex $found 0]
}

proc net_at {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is open"
    }
    return $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

# The nets that carry a port's signal behind its buffers, the port's own net left out.
proc port_copies {port} {
    set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set copies {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^BUF} [master_of [$iterm getInst]]]} {
                set copy [net_at [$iterm getInst] Y]
                lappend copies $copy
                lappend queue $copy
            }
        }
    }
    if {![llength $copies]} {
        error "input $port has no port buffer"
    }
    return $copies
}

# The port and polarity that a net carries through buffers and inverters, or "" for any other net.
proc literal_of {net} {
    set polarity 1
    for {set depth 0} {$depth < 8} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [list [[lindex $ports 0] getName] $polarity]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        if {[regexp {^INV} [master_of $driver]]} {
            set polarity [expr {!$polarity}]
        } elseif {![regexp {^BUF} [master_of $driver]]} {
            return ""
        }
        set net [net_at $driver A]
    }
    return ""
}

# A net that carries the AND of the given literals, as {net 1}, or its complement, as {net 0}: an AND or NOR
# gate of those literals, or an OR or NAND gate, whose output is the complement.
proc conjunction_net {literals} {
    set wanted [lsort [lmap literal $literals {join $literal " "}]]
    set negated [lsort [lmap literal $literals {join [list [lindex $literal 0] [expr {![lindex $literal 1]}]] " "}]]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(AND|NOR|OR|NAND)[2-5]x} [master_of $inst] -> kind]} {
            continue
        }
        set found {}
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            } elseif {[$iterm isInputSignal]} {
                set net [$iterm getNet]
                lappend found [expr {$net eq "NULL" ? "" : [join [literal_of $net] " "]}]
            }
        }
        if {$output eq "" || $output eq "NULL"} {
            continue
        }
        set found [lsort $found]
        if {($kind eq "AND" && $found eq $wanted) || ($kind eq "NOR" && $found eq $negated)} {
            return [list $output 1]
        }
        if {($kind eq "NAND" && $found eq $wanted) || ($kind eq "OR" && $found eq $negated)} {
            return [list $output 0]
        }
    }
    error "no gate forms the AND of [join $literals {, }] or its complement"
}

proc distance_to {inst x y} {
    lassign [$inst getLocation] inst_x inst_y
    return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

# The highest routing level that a net's wire or its vias reach, 0 for a net without one.
proc top_level_of {net} {
    set wire [$net getWire]
    set level 0
    if {$wire eq "NULL"} {
        return 0
    }
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        set level [expr {max($level, [$layer getRoutingLevel])}]
    }
    return $level
}

# Of several nets with one signal, the one with a cell nearest to a point, among those whose wire stays below the
# layers that the change must leave alone, if there is one. A net with a new load is routed again whole.
proc nearest_net {nets x y} {
    set best ""
    foreach net $nets {
        set high [expr {[top_level_of $net] > $::spare_eco_top_level}]
        foreach iterm [$net getITerms] {
            set distance [distance_to [$iterm getInst] $x $y]
            if {$best eq "" || $high < $best_high || ($high == $best_high && $distance < $best_distance)} {
                set best $net
                set best_high $high
                set best_distance $distance
            }
        }
    }
    return $best
}

# The net behind any buffers that the repair put on it.
proc source_of {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "" || ![regexp {^BUF} [master_of $driver]]} {
            return $net
        }
        set net [net_at $driver A]
    }
    return $net
}

# FREE SPARES
# A spare is free while every input sits on its group's tie and its output drives nothing.
proc is_free_spare {inst} {
    if {![regexp {^spare_([0-9]+)_} [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] > 1 && ![string match *_flop [$inst getName]]} {
                return 0
            }
        } elseif {$pin ni {CLK SE SI} && [$iterm isInputSignal] && ($net eq "NULL" || ![regexp {^spare_[0-9]+_(low|high)$} [$net getName]])} {
            return 0
        }
    }
    return 1
}

set used {}

proc nearest_spare {cell x y {clock ""}} {
    global used
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match "spare_*_$cell" [$inst getName]] || [$inst getName] in $used || ![is_free_spare $inst]} {
            continue
        }
        if {$clock ne "" && [clock_port_of $inst] ne $clock} {
            continue
        }
        set distance [distance_to $inst $x $y]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free spare $cell"
    }
    lappend used [$best getName]
    $best setDoNotTouch 0
    return $best
}

# A tie net keeps its don't-touch for the inputs that stay on it.
proc wire_input {inst pin net} {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    set held [expr {$tie ne "NULL" && [$tie isDoNotTouch]}]
    if {$held} {
        $tie setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $net
    if {$held} {
        $tie setDoNotTouch 1
    }
}

proc wire_output {inst name} {
    set net [odb::dbNet_create [ord::get_db_block] ${::eco_name}_$name]
    [$inst findITerm Y] connect $net
    return $net
}

# The nearest free spare gate of a kind, with its inputs wired, and its output on a new net.
proc spare_gate {cell x y inputs name} {
    set gate [nearest_spare $cell $x $y]
    foreach {pin net} $inputs {
        wire_input $gate $pin $net
    }
    return [wire_output $gate $name]
}

# END
# Only connections changed, so every cell must stand as before. A new net, a net that lost a pin and a net
# whose wire stays on the change's layers are routed whole. A net that only gained a pin and has wire above
# those layers keeps its wire, and a branch joins the new pin to it, so the layers above keep their masks.
# The new paths are timed on estimated wires, since estimated wires on the changed nets and extracted ones
# elsewhere are not available together here. The layout goes to the router with the changed nets unrouted.
proc spare_eco_end {snapshot net_ceiling} {
    global build_dir eco_name used earlier_spares spare_list spare_eco_top_level
    set block [ord::get_db_block]
    set reports $build_dir/reports
    set changes [layout_changes $snapshot]
    set old_nets [dict get $snapshot nets]
    set routed {}
    set branches {}
    foreach name [dict get $changes nets] {
        set net [$block findNet $name]
        if {![dict exists $old_nets $name]} {
            lappend routed $name
            continue
        }
        set before [dict get $old_nets $name]
        set now [net_pins $net]
        set lost [lmap pin $before {expr {$pin in $now ? [continue] : $pin}}]
        set gained [lmap pin $now {expr {$pin in $before ? [continue] : $pin}}]
        if {[llength $lost] || [llength $gained] != 1 || [top_level_of $net] <= $spare_eco_top_level} {
            lappend routed $name
            continue
        }
        set new_pin [lindex $gained 0]
        lassign [[$block findInst [lindex [split $new_pin /] 0]] getLocation] pin_x pin_y
        set anchor ""
        foreach iterm [$net getITerms] {
            set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {$pin eq $new_pin} {
                continue
            }
            set distance [distance_to [$iterm getInst] $pin_x $pin_y]
            if {$anchor eq "" || $distance < $anchor_distance} {
                set anchor $pin
                set anchor_distance $distance
            }
        }
        lappend branches "$name $new_pin $anchor"
    }
    set changed_nets [dict get $changes nets]
    foreach {file items} [list changed $changed_nets nets $routed branches $branches] {
        set handle [open $build_dir/${eco_name}_$file.txt w]
        puts $handle [join $items \n]
        close $handle
    }
    destroy_wires $routed
    puts "[llength $routed] nets routed whole, [llength $branches] nets with a branch"

    estimate_parasitics -placement
    set new_pins {}
    foreach name $used {
        set inst [$block findInst $name]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && ![string match *_flop $name]} {
                lappend new_pins [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    set handle [open $reports/${eco_name}_paths_placed.rpt w]
    foreach corner {slow fast} side {max min} {
        puts $handle [captured {report_checks -corner $corner -path_delay $side -through [get_pins $new_pins] -digits 1}]
    }
    close $handle

    write_def $build_dir/edit.def
    set handle [open $build_dir/${eco_name}_spares.txt w]
    puts $handle [join $used \n]
    close $handle
    set taken [concat $earlier_spares $used]
    set handle [open $build_dir/${eco_name}_spares_taken.txt w]
    puts $handle [join $taken \n]
    close $handle

    foreach kind {added removed resized moved} {
        check_result cells_$kind [expr {![llength [dict get $changes $kind]]}] "[llength [dict get $changes $kind]] cells"
    }
    check_result nets [expr {[llength $changed_nets] <= $net_ceiling}] "[llength $changed_nets] nets changed"
    check_spare_cells $spare_list $taken
    end_checks
}
