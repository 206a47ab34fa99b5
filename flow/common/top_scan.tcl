# Name of the clock port that reaches a clock pin of an instance, through buffers, inverters and clock gates.
proc clock_port_of {inst {pin CLK}} {
    set iterm [$inst findITerm $pin]
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# A synchronizer's first stage takes its D from a flop of another clock, through buffers and inverters at most.
proc is_first_sync_stage {inst clock pattern} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[regexp $pattern $master]} {
            return [expr {[clock_port_of $driver] ne $clock}]
        }
        if {![regexp {^(BUF|INV|CKINV|HB[0-9])} $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Chain lengths of the partition, from the scan check of its placement log.
proc partition_chain_lengths {log} {
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {![regexp -line {^CHECK scan_chains\s+PASS\s+lengths ([0-9 ]+)$} $text -> lengths]} {
        error "$log has no passing scan chain check"
    }
    return [string trim $lengths]
}

# Flops as {inst x y}, ordered in a serpentine of horizontal bands from north to south, the first from west to east.
proc serpentine {flops bands} {
    set core [[ord::get_db_block] getCoreArea]
    set band_height [expr {([$core yMax] - [$core yMin]) / double($bands) + 1}]
    set ordered {}
    for {set band [expr {$bands - 1}]} {$band >= 0} {incr band -1} {
        set members {}
        foreach flop $flops {
            if {int(([lindex $flop 2] - [$core yMin]) / $band_height) == $band} {
                lappend members $flop
            }
        }
        set direction [expr {($bands - 1 - $band) % 2 ? "-decreasing" : "-increasing"}]
        lappend ordered {*}[lsort -integer $direction -index 1 $members]
    }
    return $ordered
}

# The partition chains as {inst index length}: partitions from north to south and west to east, chains in index order.
proc partition_segments {master lengths} {
    set partitions {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set box [$inst getBBox]
            lappend partitions [list $inst [$box xMin] [expr {-[$box yMin]}]]
        }
    }
    set segments {}
    foreach partition [lsort -integer -index 2 [lsort -integer -index 1 $partitions]] {
        set inst [lindex $partition 0]
        for {set index 0} {[$inst findITerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
            if {[$inst findITerm "scan_out\[$index\]"] eq "NULL" || $index >= [llength $lengths]} {
                error "[$inst getName] has scan_in\[$index\] without a matching chain"
            }
            lappend segments [list $inst $index [lindex $lengths $index]]
        }
        if {$index != [llength $lengths]} {
            error "[$inst getName] has $index chains, its flow stitched [llength $lengths]"
        }
    }
    return $segments
}

# Stitches the top's chains so that none mixes clocks. Every clock that the partitions do not use gets one chain
# of its own flops. The other chains take the partition chains, in groups of neighbours that differ in size by one
# at most, and the spine's flops of the partitions' clock, which go to the shortest chains first. Within a chain
# the spine's flops come first, in a serpentine from north to south, and the partition chains follow, so such a
# chain ends inside a partition. A synchronizer's first stage that would end a chain of the spine alone changes
# places with the flop before it. Returns {clock flops segments} for each chain in order.
proc stitch_top_scan_chains {count pattern master clock_pin lane_lengths} {
    set block [ord::get_db_block]
    set segments [partition_segments $master $lane_lengths]
    if {![llength $segments]} {
        error "no partition chains to join"
    }
    set lane_clock [clock_port_of [lindex $segments 0 0] $clock_pin]
    foreach segment $segments {
        if {[clock_port_of [lindex $segment 0] $clock_pin] ne $lane_clock} {
            error "[[lindex $segment 0] getName] is not clocked by $lane_clock"
        }
    }

    set groups [dict create $lane_clock {}]
    foreach inst [$block getInsts] {
        if {[regexp $pattern [[$inst getMaster] getName]]} {
            set clock [clock_port_of $inst]
            if {$clock eq ""} {
                error "scan flop [$inst getName] has no clock port"
            }
            lassign [$inst getLocation] x y
            dict lappend groups $clock [list $inst $x $y]
        }
    }
    set own_clocks [lsort [lsearch -all -inline -not -exact [dict keys $groups] $lane_clock]]
    set lane_chains [expr {$count - [llength $own_clocks]}]
    if {$lane_chains < 1 || $lane_chains > [llength $segments]} {
        error "$count chains cannot hold [llength $own_clocks] other clocks and [llength $segments] partition chains"
    }

    # partition chains per chain
    set plan {}
    set start 0
    for {set index 0} {$index < $lane_chains} {incr index} {
        set size [expr {[llength $segments] / $lane_chains + ($index < [llength $segments] % $lane_chains)}]
        set members [lrange $segments $start [expr {$start + $size - 1}]]
        lappend plan [list $members [tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] 0]
        incr start $size
    }

    # spine flops to the shortest chains
    set spine [serpentine [dict get $groups $lane_clock] [expr {$lane_chains * 4}]]
    foreach flop $spine {
        set shortest 0
        for {set index 1} {$index < $lane_chains} {incr index} {
            if {[lindex $plan $index 1] < [lindex $plan $shortest 1]} {
                set shortest $index
            }
        }
        lset plan $shortest 1 [expr {[lindex $plan $shortest 1] + 1}]
        lset plan $shortest 2 [expr {[lindex $plan $shortest 2] + 1}]
    }

    set chains {}
    foreach clock $own_clocks {
        set ordered [serpentine [dict get $groups $clock] 4]
        set last [lindex $ordered end 0]
        if {[llength $ordered] > 1 && [is_first_sync_stage $last $clock $pattern]} {
            set ordered [lreplace $ordered end-1 end [lindex $ordered end] [lindex $ordered end-1]]
        }
        lappend chains [list $clock [lmap flop $ordered {lindex $flop 0}] {}]
    }
    set start 0
    foreach entry $plan {
        lassign $entry members length taken
        set flops [lmap flop [lrange $spine $start [expr {$start + $taken - 1}]] {lindex $flop 0}]
        lappend chains [list $lane_clock $flops $members]
        incr start $taken
    }

    # STITCHING
    set ties {}
    set summary {}
    set chain 0
    foreach entry $chains {
        lassign $entry clock flops members
        set previous [$block findNet "scan_in\[$chain\]"]
        foreach flop $flops {
            set input [$flop findITerm SI]
            $input disconnect
            $input connect $previous
            set previous [[$flop findITerm QN] getNet]
        }
        set lane_flops 0
        foreach member $members {
            lassign $member inst index length
            set input [$inst findITerm "scan_in\[$index\]"]
            set tie_net [$input getNet]
            if {$tie_net ne "NULL" && [lsearch -exact $ties [$tie_net getName]] < 0} {
                lappend ties [$tie_net getName]
            }
            $input disconnect
            $input connect $previous
            set output [$inst findITerm "scan_out\[$index\]"]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan_out_$index"]
                $output connect $previous
            }
            incr lane_flops $length
        }
        set_scan_output [$block findNet "scan_out\[$chain\]"] $previous
        puts "chain $chain: $clock, [expr {[llength $flops] + $lane_flops}] flops ([llength $flops] in the spine,\
            $lane_flops in [llength $members] partition chains)"
        lappend summary [list $clock [expr {[llength $flops] + $lane_flops}] [llength $members]]
        incr chain
    }

    # The partitions' scan inputs shared the scan outputs' tie, which goes once nothing reads it.
    foreach name $ties {
        set tie_net [$block findNet $name]
        if {$tie_net eq "NULL"} {
            continue
        }
        set iterms [$tie_net getITerms]
        if {[llength $iterms] == 1 && [string match TIE* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
            odb::dbInst_destroy [[lindex $iterms 0] getInst]
            odb::dbNet_destroy $tie_net
        }
    }
    return $summary
}
