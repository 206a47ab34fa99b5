# Name of the clock port that reaches an instance's clock pin, through buffers, inverters and clock gates.
proc clock_port_of {inst} {
    set iterm [$inst findITerm CLK]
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

# Stitches the chains by location within each clock, so that no chain mixes clocks. Each clock gets chains in
# proportion to its flops, one at least. Its flops run in a serpentine of horizontal bands from north to south
# and are cut into chains that differ by one flop at most. A synchronizer's first stage that would end a chain
# changes places with the flop before it. Returns {clock length} for each chain in order.
proc stitch_scan_chains_by_clock {count pattern} {
    set block [ord::get_db_block]
    set groups [dict create]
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
    set clocks [lsort [dict keys $groups]]
    set total 0
    dict for {clock flops} $groups {
        incr total [llength $flops]
    }
    if {[llength $clocks] > $count} {
        error "[llength $clocks] clocks for $count chains"
    }

    # chains per clock
    set shares {}
    set given 0
    foreach clock $clocks {
        set share [expr {max(1, int(double($count) * [llength [dict get $groups $clock]] / $total))}]
        dict set shares $clock $share
        incr given $share
    }
    while {$given < $count} {
        set best ""
        foreach clock $clocks {
            set per_chain [expr {double([llength [dict get $groups $clock]]) / [dict get $shares $clock]}]
            if {$best eq "" || $per_chain > $best_per_chain} {
                set best $clock
                set best_per_chain $per_chain
            }
        }
        dict incr shares $best
        incr given
    }

    set core [$block getCoreArea]
    set chain 0
    set summary {}
    foreach clock $clocks {
        set flops [dict get $groups $clock]
        set chains [dict get $shares $clock]
        set bands [expr {$chains * 4}]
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

        set start 0
        set flop_count [llength $ordered]
        for {set index 0} {$index < $chains} {incr index} {
            set length [expr {$flop_count / $chains + ($index < $flop_count % $chains)}]
            set end [expr {$start + $length - 1}]
            set last [lindex $ordered $end 0]
            if {$end > $start && [is_first_sync_stage $last $clock $pattern]} {
                set ordered [lreplace $ordered [expr {$end - 1}] $end [lindex $ordered $end] [lindex $ordered [expr {$end - 1}]]]
            }
            set previous [$block findNet "scan_in\[$chain\]"]
            foreach flop [lrange $ordered $start $end] {
                set input [[lindex $flop 0] findITerm SI]
                $input disconnect
                $input connect $previous
                set previous [[[lindex $flop 0] findITerm QN] getNet]
            }
            set_scan_output [$block findNet "scan_out\[$chain\]"] $previous
            puts "chain $chain: $clock, $length flops"
            lappend summary [list $clock $length]
            incr start $length
            incr chain
        }
    }
    return $summary
}
