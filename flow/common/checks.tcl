# Each check prints one line and records a failure. end_checks stops the run if any failed.
set ::check_failures {}

proc check_result {name ok detail} {
    puts [format "CHECK %-14s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
    if {!$ok} {
        lappend ::check_failures $name
    }
}

proc end_checks {} {
    if {[llength $::check_failures]} {
        error "failed checks: $::check_failures"
    }
}

# Runs a command and returns what it printed, with its error if it failed.
proc captured {command} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $command} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        append text "\n$message"
    }
    return [string trim $text]
}

# Every endpoint and every port is under a clock, a delay or an exception.
proc check_constrained {} {
    set text [captured {check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
        -no_clock -multiple_clock -loops -generated_clocks}]
    check_result constrained [expr {$text eq ""}] [expr {$text eq "" ? "check_setup is clean" : [lindex [split $text \n] 0]}]
}

# Macros of the master are fixed, in the given orientations from west to east, inside the core, on the
# manufacturing grid and clear of each other.
proc check_macros {master orients} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [[$inst getBBox] xMin] $inst]
        }
    }
    set faults {}
    if {[llength $found] != [llength $orients]} {
        lappend faults "[llength $found] instances of $master, expected [llength $orients]"
    }
    set previous_right ""
    foreach item [lsort -integer -index 0 $found] orient $orients {
        set inst [lindex $item 1]
        if {$inst eq ""} {
            break
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus]"
        }
        if {[$inst getOrient] ne $orient} {
            lappend faults "$name is [$inst getOrient], expected $orient"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {$previous_right ne "" && [$box xMin] < $previous_right} {
            lappend faults "$name overlaps its western neighbour"
        }
        set previous_right [$box xMax]
    }
    check_result macros [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : "[llength $found] macros as planned"}]
}

# Every supply pin of every instance is on a supply net of its kind, and each supply net is one connected grid
# with pins of the block.
proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    set first ""
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                incr open
                if {$first eq ""} {
                    set first "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    check_result supply_pins [expr {$open == 0}] [expr {$open ? "$open open, first $first" : "every supply pin connected"}]
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        set text [captured [list check_power_grid -net $name]]
        set ok [expr {![regexp {(?i)error|fail|cut off|unconnected} $text]}]
        check_result grid_$name $ok [expr {$ok ? "connected" : [lindex [split $text \n] 0]}]
    }
}

# Loads of a net, looking through buffers and inverters, which repairs put on scan paths too: {pins ports}.
proc loads_behind_buffers {net} {
    set pins {}
    set ports [$net getBTerms]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV|HB[0-9])} [[$inst getMaster] getName]]} {
            lassign [loads_behind_buffers [[$inst findITerm Y] getNet]] more_pins more_ports
            lappend pins {*}$more_pins
            lappend ports {*}$more_ports
        } else {
            lappend pins $iterm
        }
    }
    return [list $pins $ports]
}

# Each chain runs from scan_in[i] to scan_out[i] through scan flops, buffers and inverters alone, and the chains cover
# every scan flop once.
proc check_scan_chains {count flop_pattern} {
    set block [ord::get_db_block]
    set flops 0
    foreach inst [$block getInsts] {
        if {[regexp $flop_pattern [[$inst getMaster] getName]]} {
            incr flops
        }
    }
    set seen 0
    set faults {}
    set lengths {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set net [$block findNet "scan_in\[$chain\]"]
        set length 0
        while {$length <= $flops} {
            lassign [loads_behind_buffers $net] pins ports
            set next {}
            foreach iterm $pins {
                if {[[$iterm getMTerm] getName] eq "SI" && [regexp $flop_pattern [[[$iterm getInst] getMaster] getName]]} {
                    lappend next [$iterm getInst]
                }
            }
            if {[llength $next] != 1} {
                break
            }
            incr length
            set net [[lindex $next 0] findITerm QN]
            set net [$net getNet]
        }
        if {[llength $next] > 1} {
            lappend faults "chain $chain forks after $length flops"
        }
        if {[lsearch -exact [lmap port $ports {$port getName}] "scan_out\[$chain\]"] < 0} {
            lappend faults "chain $chain does not end at scan_out\[$chain\]"
        }
        lappend lengths $length
        incr seen $length
    }
    if {$seen != $flops} {
        lappend faults "chains hold $seen of $flops scan flops"
    }
    check_result scan_chains [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : "lengths $lengths"}]
}

# Worst and total negative setup and hold slack for each clock.
proc report_timing_summary {file} {
    set handle [open $file w]
    puts $handle [format "%-10s %10s %12s %10s %12s %8s" clock setup_wns setup_tns hold_wns hold_tns failing]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set row [list $name]
        foreach side {max min} {
            set ends [find_timing_paths -path_group $name -path_delay $side -group_path_count 100000 -endpoint_path_count 1]
            set worst ""
            set total 0.0
            set failing 0
            foreach end $ends {
                set slack [sta::time_sta_ui [$end slack]]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
                if {$slack < 0} {
                    set total [expr {$total + $slack}]
                    if {$side eq "max"} {
                        incr failing
                    }
                }
            }
            lappend row [expr {$worst eq "" ? "none" : [format %.1f $worst]}] [format %.1f $total]
        }
        lappend row $failing
        puts $handle [format "%-10s %10s %12s %10s %12s %8s" {*}$row]
    }
    close $handle
}

# Placement is legal: every cell in a row, on a site, clear of others, macros and blockages.
proc check_legal {} {
    set text [captured {check_placement -verbose}]
    set ok [expr {![regexp {(?i)error|violat|fail} $text]}]
    check_result placement $ok [expr {$ok ? "legal" : [lindex [split $text \n] 0]}]
}

# Cells by threshold voltage, without macros, taps and endcaps.
proc report_cell_mix {file} {
    set counts [dict create RVT 0 LVT 0 SLVT 0 other 0]
    set total 0
    set area 0.0
    set dbu [[ord::get_db_block] getDefUnits]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        incr total
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        switch -glob [$master getName] {
            *_ASAP7_75t_SL { dict incr counts SLVT }
            *_ASAP7_75t_L  { dict incr counts LVT }
            *_ASAP7_75t_R  { dict incr counts RVT }
            default        { dict incr counts other }
        }
    }
    set handle [open $file w]
    puts $handle [format "%-10s %d" cells $total]
    puts $handle [format "%-10s %.2f" area_um2 $area]
    dict for {kind count} $counts {
        puts $handle [format "%-10s %6d %5.1f%%" $kind $count [expr {$total ? 100.0 * $count / $total : 0}]]
    }
    close $handle
}

# The worst setup paths, one for each endpoint, by start and end, for reading without the full reports.
proc report_worst_paths {file count} {
    set handle [open $file w]
    puts $handle [format "%9s  %-60s %s" slack_ps startpoint endpoint]
    foreach end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        set pins [lreverse [[$end path] pins]]
        set start ""
        foreach pin $pins {
            if {![sta::is_clock $pin]} {
                set start $pin
                break
            }
        }
        set end_pin [lindex $pins end]
        foreach name {start_name end_name} pin [list $start $end_pin] {
            set $name [expr {[$pin is_top_level_port] ? [get_full_name $pin] : [get_full_name [$pin instance]]}]
        }
        puts $handle [format "%9.1f  %-60s %s" [sta::time_sta_ui [$end slack]] $start_name $end_name]
    }
    close $handle
}
