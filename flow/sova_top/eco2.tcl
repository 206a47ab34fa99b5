source flow/sova_top/setup.tcl
source flow/common/design.tcl
source flow/common/checks.tcl
source flow/common/spare_cells.tcl
source flow/common/top_clock.tcl
source flow/common/top_scan.tcl
source flow/common/eco.tcl
set_thread_count $threads
set start_dir build/sova_top_eco1
set spare_list $build_dir/spare_cells.txt
set build_dir build/sova_top_eco2
set reports $build_dir/reports
file mkdir $reports

# VIEWS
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
set block [ord::get_db_block]
set snapshot [layout_snapshot]

# TIMING BEFORE
foreach corner {slow fast} {
    read_spef -corner $corner $start_dir/final.spef
}
set handle [open $build_dir/eco2_before.txt w]
puts $handle [timing_figures {slow fast}]
close $handle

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
        set high [expr {[top_level_of $net] > $::eco2_top_level}]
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

# SOURCES OF THE FLAG
set hresp [the_register {^registers\.hresp\$}]
set hrdata3 [the_register {^registers\.hrdata\[3\]\$}]
set write_active [the_register {^registers\.write_active\$}]
lassign [$hrdata3 getLocation] anchor_x anchor_y

set hresp_n [net_at $hresp QN]
set port_buffer [net_driver [[$block findBTerm hreadyout] getNet]]
if {$port_buffer eq "" || ![regexp {^BUF} [master_of $port_buffer]]} {
    error "hreadyout is not driven by a port buffer"
}
set hreadyout_level [net_at $port_buffer A]
set write_decode [net_at [$block findInst eco1_clear_strobe] A]
set hwdata3 [nearest_net [port_copies {hwdata[3]}] $anchor_x $anchor_y]
set fab_run [nearest_net [port_copies fab_rst_n] $anchor_x $anchor_y]
set hrdata3_next [net_at $hrdata3 D]

# STATUS READ DECODE
# write_active takes the accepted, error-free write as hwrite AND NOT X. The accepted, error-free read is the
# NOR of X and hwrite (a NOR2, or an OR2 and an inverter), which synthesis shares with the read data registers. Buffers that the repair put on these
# nets are looked through.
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

proc is_hwrite {net} {
    return [expr {[literal_of $net] eq {hwrite 1}}]
}

set write_gate [net_driver [source_of [net_at $write_active D]]]
if {![regexp {^AND2} [master_of $write_gate]]} {
    error "write_active is driven by [master_of $write_gate], not an AND2"
}
set write_term ""
foreach pin {A B} {
    if {![is_hwrite [net_at $write_gate $pin]]} {
        set write_term [net_at $write_gate $pin]
    }
}
set inverter [net_driver [source_of $write_term]]
if {$inverter eq "" || ![regexp {^INV} [master_of $inverter]]} {
    error "the write term of write_active is not an inverted net"
}
set not_accepted [source_of [net_at $inverter A]]
set read_accepted ""
foreach inst [$block getInsts] {
    if {![regexp {^(NOR2|OR2)} [master_of $inst] gate]} {
        continue
    }
    set inputs [list [net_at $inst A] [net_at $inst B]]
    foreach first $inputs second [lreverse $inputs] {
        if {[source_of $first] ne $not_accepted || ![is_hwrite $second]} {
            continue
        }
        if {$gate eq "NOR2"} {
            set read_accepted [net_at $inst Y]
        }
        foreach iterm [[net_at $inst Y] getITerms] {
            if {$gate eq "OR2" && [$iterm isInputSignal] && [regexp {^INV} [master_of [$iterm getInst]]]} {
                set read_accepted [net_at [$iterm getInst] Y]
            }
        }
    }
}
if {$read_accepted eq ""} {
    error "no NOR of [$not_accepted getName] and hwrite"
}
lassign [conjunction_net {{haddr[2] 1} {haddr[3] 0} {haddr[4] 0}}] index_low index_low_true
lassign [conjunction_net {{haddr[5] 0} {haddr[6] 0}}] index_high index_high_true
foreach {label net} [list "hresp complement" $hresp_n "hreadyout level" $hreadyout_level "CONTROL write" $write_decode \
        "hwdata\[3\]" $hwdata3 "fab run" $fab_run "hrdata\[3\] next" $hrdata3_next "read accepted" $read_accepted \
        "index\[2:0\] = 1" $index_low "index\[4:3\] = 0" $index_high] {
    puts [format "%-18s %s" $label [$net getName]]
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
    set net [odb::dbNet_create [ord::get_db_block] eco2_$name]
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

# FLAG
# error_flag <= fab run & (error_start | error_flag & !flag_clear), on a spare flop of fab_clk that sits in a
# chain already, so the fix keeps full scan.
set flop [nearest_spare flop $anchor_x $anchor_y fab_clk]
lassign [$flop getLocation] flop_x flop_y
set flag_n [net_at $flop QN]

set flag [spare_gate inv? $flop_x $flop_y [list A $flag_n] flag]
set clear_n [spare_gate nand $flop_x $flop_y [list A $write_decode B $hwdata3] flag_clear_n]
set error_start [spare_gate nor $flop_x $flop_y [list A $hreadyout_level B $hresp_n] error_start]
set flag_next [spare_gate ao21 $flop_x $flop_y [list A1 $flag A2 $clear_n B $error_start] flag_next]

# OA21 with A2 left on its tie: (flag_next | 0) & fab run
wire_input $flop D [spare_gate oa21 $flop_x $flop_y [list A1 $flag_next B $fab_run] flag_d]

# STATUS[3]
# hrdata[3] <= its next state | flag_next & accepted read & index = 1. The index is the AND of a low part, taken
# true, and a high part, taken as its complement, with a spare inverter where synthesis left the other polarity.
proc polarity {net true wanted name x y} {
    if {$true == $wanted} {
        return $net
    }
    return [spare_gate inv? $x $y [list A $net] $name]
}

set index_low [polarity $index_low $index_low_true 1 status_index_low $anchor_x $anchor_y]
set index_high_n [polarity $index_high $index_high_true 0 status_index_high_n $anchor_x $anchor_y]

set low_n [spare_gate nand $anchor_x $anchor_y [list A $read_accepted B $index_low] status_low_n]
set status_read [spare_gate nor $anchor_x $anchor_y [list A $low_n B $index_high_n] status_read]

# The term joins hrdata[3]'s next state at an input of the OR gate that forms it, where that input's wire stays
# on the change's layers, since the net that loses the pin is routed again whole. Else it joins at the D pin.
set data_gate [nearest_spare ao21 $anchor_x $anchor_y]
wire_input $data_gate A1 $flag_next
wire_input $data_gate A2 $status_read
set or_gate [net_driver [source_of $hrdata3_next]]
set joined ""
if {$or_gate ne "" && [regexp {^OR[2-5]x} [master_of $or_gate]]} {
    foreach iterm [$or_gate getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [top_level_of $net] <= $eco2_top_level && $joined eq ""} {
            set joined $iterm
        }
    }
}
if {$joined ne ""} {
    wire_input $data_gate B [$joined getNet]
    wire_input $or_gate [[$joined getMTerm] getName] [wire_output $data_gate hrdata3_term]
    puts "STATUS\[3\] joins [$or_gate getName]/[[$joined getMTerm] getName]"
} else {
    wire_input $data_gate B $hrdata3_next
    wire_input $hrdata3 D [wire_output $data_gate hrdata3_next]
    puts "STATUS\[3\] joins [$hrdata3 getName]/D"
}

foreach name $used {
    set inst [$block findInst $name]
    puts [format "spare %-16s %-22s %6.1f um from hrdata\[3\]" $name [master_of $inst] \
        [ord::dbu_to_microns [distance_to $inst $anchor_x $anchor_y]]]
}

# WHAT CHANGED
# Only connections changed, so every cell must stand as before. A new net, a net that lost a pin and a net
# whose wire stays on the change's layers are routed whole. A net that only gained a pin and has wire above
# those layers keeps its wire, and a branch joins the new pin to it, so the layers above keep their masks.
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
    if {[llength $lost] || [llength $gained] != 1 || [top_level_of $net] <= $eco2_top_level} {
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
set handle [open $build_dir/eco2_changed.txt w]
puts $handle [join $changed_nets \n]
close $handle
set handle [open $build_dir/eco2_nets.txt w]
puts $handle [join $routed \n]
close $handle
set handle [open $build_dir/eco2_branches.txt w]
puts $handle [join $branches \n]
close $handle
destroy_wires $routed
puts "[llength $routed] nets routed whole, [llength $branches] nets with a branch"

# TIMING OF THE NEW PATHS, PLACED
# Estimated wires on the changed nets and extracted ones elsewhere are not available together here, so the
# placed view estimates every net.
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
set handle [open $reports/eco2_paths_placed.rpt w]
foreach corner {slow fast} side {max min} {
    puts $handle [captured {report_checks -corner $corner -path_delay $side -through [get_pins $new_pins] -digits 1}]
}
close $handle

write_def $build_dir/edit.def
set handle [open $build_dir/eco2_spares.txt w]
puts $handle [join $used \n]
close $handle

# CHECKS
foreach kind {added removed resized moved} {
    check_result cells_$kind [expr {![llength [dict get $changes $kind]]}] "[llength [dict get $changes $kind]] cells"
}
check_result nets [expr {[llength $changed_nets] <= 30}] "[llength $changed_nets] nets changed"
check_spare_cells $spare_list $used
end_checks
