# Every plain flop becomes its scan twin under the same name, with the same drive and threshold, D, CLK and
# QN kept and SE on scan_en. SI stays open until the chains are stitched. The twin stores the complement as the
# plain flop does. The twin has more pins, so the instance is made anew rather than swapped.
proc swap_scan_flops {pattern replacement} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [$block findNet scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp $pattern $master]} {
            continue
        }
        set twin [$db findMaster [regsub $pattern $master $replacement]]
        if {$twin eq "NULL"} {
            error "no scan twin for $master"
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            lappend nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        foreach {pin net} $nets {
            if {$net ne "NULL"} {
                [$inst findITerm $pin] connect $net
            }
        }
        [$inst findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "swapped $swapped flops for scan flops"
    return $swapped
}

# Chains are cut by location: the scan flops are ordered in a serpentine of horizontal bands from north to
# south, the first band from east to west, so each chain covers about four bands, its hops stay short and its
# ends lie near the east edge with the scan pins. Chains differ by one flop at most.
proc stitch_scan_chains {count pattern} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst $x $y]
        }
    }
    set total [llength $flops]
    if {$total < $count} {
        error "only $total scan flops for $count chains"
    }

    set core [$block getCoreArea]
    set bands [expr {$count * 4}]
    set band_height [expr {([$core yMax] - [$core yMin]) / double($bands) + 1}]
    set ordered {}
    for {set band [expr {$bands - 1}]} {$band >= 0} {incr band -1} {
        set members {}
        foreach flop $flops {
            if {int(([lindex $flop 2] - [$core yMin]) / $band_height) == $band} {
                lappend members $flop
            }
        }
        set direction [expr {($bands - 1 - $band) % 2 ? "-increasing" : "-decreasing"}]
        lappend ordered {*}[lsort -integer $direction -index 1 $members]
    }

    set chains {}
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set length [expr {$total / $count + ($chain < $total % $count)}]
        lappend chains [lrange $ordered $start [expr {$start + $length - 1}]]
        incr start $length
    }

    set chain 0
    foreach members $chains {
        set previous [$block findNet "scan_in\[$chain\]"]
        foreach flop $members {
            set inst [lindex $flop 0]
            set input [$inst findITerm SI]
            $input disconnect
            $input connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
        }
        set port_net [$block findNet "scan_out\[$chain\]"]
        set_scan_output $port_net $previous
        puts "chain $chain: [llength $members] flops"
        incr chain
    }
    return $chains
}

# The RTL ties the scan outputs low behind a port buffer. That buffer now takes the chain's last net, so
# the functional loads of the last flop stay where they are, and the tie goes once nothing reads it.
proc set_scan_output {port_net source_net} {
    set block [ord::get_db_block]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {![info exists driver] || ![string match BUF* [[$driver getMaster] getName]]} {
        error "[$port_net getName] is not driven by a port buffer"
    }
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $source_net
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
}

# The scan enable is held by case analysis in the functional mode, so repair leaves its net alone. It gets its
# own tree here: the loads, taken in bands across the partition, go in groups of at most the fanout limit behind
# a buffer at each group's centre, level by level until the root drives no more than the limit.
proc buffer_scan_enable {fanout buffer} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set band_height [expr {([$core yMax] - [$core yMin]) / 16 + 1}]
    set dbu [$block getDefUnits]
    set net scan_en
    set level 0
    while {[llength [set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]]] > $fanout} {
        set placed {}
        foreach pin $loads {
            lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
            set band [expr {int(($y - [$core yMin]) / $band_height)}]
            lappend placed [list $pin [expr {$band % 2 ? -$x : $x}] $band $x $y]
        }
        set placed [lsort -integer -index 1 [lsort -integer -index 2 $placed]]
        set groups [expr {([llength $placed] + $fanout - 1) / $fanout}]
        for {set group 0} {$group < $groups} {incr group} {
            set members [lrange $placed [expr {$group * $fanout}] [expr {($group + 1) * $fanout - 1}]]
            set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 3}]] / [llength $members] / double($dbu)}]
            set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 4}]] / [llength $members] / double($dbu)}]
            insert_buffer -buffer_cell $buffer -load_pins [lmap member $members {lindex $member 0}] \
                -location [list $x $y] -buffer_name scan_enable_${level}_$group -net_name scan_enable_${level}_$group
        }
        puts "scan enable level $level: [llength $placed] loads in $groups groups"
        incr level
    }
}
