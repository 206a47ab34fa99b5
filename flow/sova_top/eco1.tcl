source flow/sova_top/setup.tcl
source flow/common/design.tcl
source flow/common/checks.tcl
source flow/common/top_checks.tcl
source flow/common/top_clock.tcl
source flow/common/top_scan.tcl
source flow/common/eco.tcl
set_thread_count $threads
set start_dir $build_dir
set build_dir build/sova_top_eco1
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
read_db $start_dir/eco.odb
set_wire_model $routing_layers
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]

# As in the route and ECO stages, the first timing runs on estimated wires before the constraints are read.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]

set detector_units {
    {^u_lane[0-3]}                           sova_lane
    {^pair\[[0-3]\]\.(input|output)_station} station
    {^pair\[[0-3]\]\.scaling}                llr_scale
    {^pair\[[0-3]\]\.counters}               pair_counters
    {^registers}                             ahb_regs
    {^commit}                                config_crossing
    {^snapshot}                              snapshot_crossing
    {^(sym|fab)_reset_sync}                  sync_2ff
    {^eco1_}                                 {counter clear}
}
set setup_margin 5
set hold_margin 10

# TIMING BEFORE
extract_for_corners $build_dir/eco1_before.spef {slow fast}
set before [timing_figures {slow fast}]
set snapshot [layout_snapshot]
set block [ord::get_db_block]
set db [ord::get_db]
global_route -start_incremental

# NETLIST QUERIES
# The database keeps the escapes of bus indices in names (pair\[0\]), which the patterns below leave out.
proc plain_name {inst} {
    return [string map {\\\[ \[ \\\] \]} [$inst getName]]
}

proc register {pattern} {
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

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
    return [regexp {^INV} [[$inst getMaster] getName]]
}

proc is_register {inst} {
    return [expr {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]}]
}

# Nets that carry the same signal behind buffers.
proc nets_behind_buffers {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
                lappend nets [pin_net [$iterm getInst] Y]
            }
        }
    }
    return $nets
}

# The net that an input port's buffer drives.
proc port_signal {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    error "input $port has no port buffer"
}

# Registers reached through combinational cells from an instance's outputs, as {name pin}. Partition pins and
# ports count as other registers.
proc registers_reached {start} {
    set seen [dict create]
    set reached {}
    set queue [list $start]
    while {[llength $queue]} {
        set inst [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$inst getName]]} {
            continue
        }
        dict set seen [$inst getName] 1
        foreach out [$inst getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
                continue
            }
            if {[llength [[$out getNet] getBTerms]]} {
                lappend reached [list port D]
            }
            foreach iterm [[$out getNet] getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set sink [$iterm getInst]
                if {[is_register $sink]} {
                    lappend reached [list [plain_name $sink] [[$iterm getMTerm] getName]]
                } else {
                    lappend queue $sink
                }
            }
        }
    }
    return $reached
}

# Whether every register in a list is a counter register of the pair, reached at its D pin.
proc counters_only {reached pair} {
    foreach target $reached {
        lassign $target name pin
        if {$pin ne "D" || ![string match "pair\\\[$pair\\\].counters.*" $name]} {
            return 0
        }
    }
    return [expr {[llength $reached] > 0}]
}

proc counters_among {reached pair} {
    foreach target $reached {
        if {[string match "pair\\\[$pair\\\].counters.*" [lindex $target 0]]} {
            return 1
        }
    }
    return 0
}

# The clock port of an instance's clock pin through buffers and inverters alone, or "" where a gate or other
# cell lies on the way.
proc ungated_clock {inst} {
    set net [pin_net $inst CLK]
    for {set depth 0} {$depth < 32} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq "" || !([is_buffer $driver] || [is_inverter $driver])} {
            return ""
        }
        set net [pin_net $driver A]
    }
    return ""
}

# NEW CELLS
# Each new cell is named eco1_<function> and drives the net <name>_out, since a netlist cannot give a cell and a
# net one name. It starts at the centre of the cells
# that it connects, and legalization later moves it to the nearest free sites.
set added {}

proc add_cell {name master inputs} {
    global block db added
    set cell_master [$db findMaster $master]
    if {$cell_master eq "NULL"} {
        error "no cell $master"
    }
    set inst [odb::dbInst_create $block $cell_master $name]
    foreach {pin net} $inputs {
        [$inst findITerm $pin] connect $net
    }
    set output [odb::dbNet_create $block ${name}_out]
    foreach mterm [$cell_master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            [$inst findITerm [$mterm getName]] connect $output
        }
    }
    lappend added $inst
    return $output
}

proc move_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Clock and scan pins are left out, since their nets span far more than the logic that the cell serves.
proc place_at_centre {inst} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SE SI}} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE" || [[$neighbour getMaster] isBlock]} {
                continue
            }
            lassign [$neighbour getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count == 0} {
        return 0
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
    return 1
}

# REGISTERS OF THE CHANGE
set pending [register {^snapshot\.snapshot_pending}]
set request [register {^snapshot\.request\$}]
set acknowledge [register {^snapshot\.acknowledge\$}]
set request_seen [register {^snapshot\.request_sync\.stable}]
set acknowledge_seen [register {^snapshot\.acknowledge_sync\.stable}]
set sym_reset_seen [register {^sym_reset_sync\.stable}]
set fab_run [port_signal fab_rst_n]
set hwdata1 [port_signal {hwdata[1]}]
set hwdata2 [port_signal {hwdata[2]}]

foreach inst [list $pending $request $acknowledge $request_seen $acknowledge_seen $sym_reset_seen] {
    if {[ungated_clock $inst] eq ""} {
        error "[$inst getName] is clocked through a gate"
    }
}

# SNAPSHOT STROBE
# The strobe is the one gate in the fan-in of snapshot_pending with an input on hwdata[1] (after the port
# buffer); its other input is the CONTROL write decode. The STATUS read takes the same strobe.
set hwdata1_nets [dict create]
foreach net [nets_behind_buffers $hwdata1] {
    dict set hwdata1_nets [$net getName] 1
}
set strobe_gate ""
set visited [dict create]
set frontier [list [pin_net $pending D]]
for {set depth 0} {$depth < 8 && $strobe_gate eq ""} {incr depth} {
    set next {}
    foreach net $frontier {
        set driver [driver_of $net]
        if {$driver eq "" || [is_register $driver] || [dict exists $visited [$driver getName]]} {
            continue
        }
        dict set visited [$driver getName] 1
        foreach iterm [$driver getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            if {[dict exists $hwdata1_nets [[$iterm getNet] getName]]} {
                set strobe_gate $driver
                set strobe_pin $iterm
            }
            lappend next [$iterm getNet]
        }
    }
    set frontier $next
}
if {$strobe_gate eq ""} {
    error "no gate with hwdata\[1\] in the fan-in of [$pending getName]"
}
set write_decode ""
foreach iterm [$strobe_gate getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $strobe_pin} {
        set write_decode [$iterm getNet]
    }
}
set strobe_reach [registers_reached $strobe_gate]
foreach target [list [plain_name $pending] {registers.hrdata[1]}] {
    set found 0
    foreach reached $strobe_reach {
        if {[string first $target [lindex $reached 0]] == 0 && [lindex $reached 1] eq "D"} {
            set found 1
        }
    }
    if {!$found} {
        error "the snapshot strobe [$strobe_gate getName] does not reach $target"
    }
}
puts "snapshot strobe: [$strobe_gate getName] ([[$strobe_gate getMaster] getName]), write decode [$write_decode getName]"

# FAB SIDE
# The strobe takes bit 2 as well as bit 1, and the clear strobe is bit 2 alone.
set clear_strobe_net [add_cell eco1_clear_strobe AND2x2_ASAP7_75t_R [list A $write_decode B $hwdata2]]
set request_bits [add_cell eco1_request_bits OR2x2_ASAP7_75t_R [list A $hwdata1 B $hwdata2]]
move_pin $strobe_pin $request_bits

# clear_pending <= fab run & (clear strobe | clear_pending & !start)
set scan_enable [pin_net $pending SE]
set pending_level [add_cell eco1_pending INVx1_ASAP7_75t_R [list A [pin_net $pending QN]]]
set start [add_cell eco1_start AND3x1_ASAP7_75t_R [list A $pending_level B [pin_net $request QN] \
    C [pin_net $acknowledge_seen QN]]]
set clear_pending [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] {snapshot.clear_pending$_SDFF_PP0_}]
lappend added $clear_pending
set clear_pending_n [odb::dbNet_create $block eco1_clear_pending_n]
[$clear_pending findITerm QN] connect $clear_pending_n
set clear_kept [add_cell eco1_clear_kept NOR2x1_ASAP7_75t_R [list A $clear_pending_n B $start]]
set clear_next [add_cell eco1_clear_next OA21x2_ASAP7_75t_R [list A1 $clear_strobe_net A2 $clear_kept B $fab_run]]
[$clear_pending findITerm D] connect $clear_next

# held_clear <= clear_pending at a start outside reset, 0 when both resets are seen, else itself
set held_clear [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_R] {snapshot.held_clear$_DFFE_PP_}]
lappend added $held_clear
set held_clear_n [odb::dbNet_create $block eco1_held_clear_n]
[$held_clear findITerm QN] connect $held_clear_n
set held_load [add_cell eco1_held_load AND2x2_ASAP7_75t_R [list A $fab_run B $start]]
set held_hold [add_cell eco1_held_hold INVx1_ASAP7_75t_R [list A $held_load]]
set held_level [add_cell eco1_held_level INVx1_ASAP7_75t_R [list A $held_clear_n]]
set held_kept [add_cell eco1_held_kept OA21x2_ASAP7_75t_R [list A1 $fab_run A2 [pin_net $sym_reset_seen QN] B $held_level]]
set clear_level [add_cell eco1_clear_level INVx1_ASAP7_75t_R [list A $clear_pending_n]]
set held_next [add_cell eco1_held_next AO22x1_ASAP7_75t_R [list A1 $held_load A2 $clear_level B1 $held_hold B2 $held_kept]]
[$held_clear findITerm D] connect $held_next

foreach flop [list $clear_pending $held_clear] {
    [$flop findITerm SE] connect $scan_enable
}

# SYM SIDE
# counter_clear = synchronized request & !acknowledge & held_clear, the cycle that loads the holding registers
set clear_request [add_cell eco1_clear_request NOR2x1_ASAP7_75t_R [list A [pin_net $request_seen QN] B $held_clear_n]]
set counter_clear [add_cell eco1_counter_clear AND2x2_ASAP7_75t_R [list A $clear_request B [pin_net $acknowledge QN]]]
set counter_run [add_cell eco1_counter_run INVx1_ASAP7_75t_R [list A $counter_clear]]

# COUNTER CLEAR THROUGH THE RESET LOGIC
# Each pair's reset reaches its counters through a tree of buffers and inverters from the QN of its reset
# register, which carries the reset level. Inputs at the ends of the tree whose gates reach only that pair's
# counters move to a new net per tree net: reset or clear, or run and not clear. A gate that also reaches other
# registers is cloned first, and only its counter loads move to the clone.
set moved_pins 0
set clones 0
for {set pair 0} {$pair < 4} {incr pair} {
    set reset_register [register "^pair\\\[$pair\\\]\\.delayed_reset_n"]
    set ends {}
    set stack [list [list [pin_net $reset_register QN] 1]]
    while {[llength $stack]} {
        lassign [lindex $stack end] net level
        set stack [lrange $stack 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set sink [$iterm getInst]
            if {[is_buffer $sink]} {
                lappend stack [list [pin_net $sink Y] $level]
            } elseif {[is_inverter $sink]} {
                lappend stack [list [pin_net $sink Y] [expr {!$level}]]
            } elseif {![is_register $sink]} {
                lappend ends [list $iterm $net $level]
            }
        }
    }

    set replacement [dict create]
    foreach end $ends {
        lassign $end iterm net level
        set gate [$iterm getInst]
        set reached [registers_reached $gate]
        if {![counters_among $reached $pair]} {
            continue
        }
        if {![counters_only $reached $pair]} {
            # clone the gate and give it the loads that lead only to the counters
            foreach term [$gate getITerms] {
                if {[$term isOutputSignal]} {
                    set output $term
                }
            }
            set loads {}
            foreach load [[$output getNet] getITerms] {
                if {[$load isInputSignal]} {
                    set load_inst [$load getInst]
                    set load_reach [expr {[is_register $load_inst] ? [list [list [plain_name $load_inst] \
                        [[$load getMTerm] getName]]] : [registers_reached $load_inst]}]
                    if {[counters_only $load_reach $pair]} {
                        lappend loads $load
                    } elseif {[counters_among $load_reach $pair]} {
                        error "[$load_inst getName] reaches both counters and other registers of pair $pair"
                    }
                }
            }
            set inputs {}
            foreach term [$gate getITerms] {
                if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                    lappend inputs [[$term getMTerm] getName] [$term getNet]
                }
            }
            set clone_net [add_cell eco1_counter_gate_${pair}_$clones [[$gate getMaster] getName] $inputs]
            foreach load $loads {
                move_pin $load $clone_net
            }
            set gate [lindex $::added end]
            set iterm [$gate findITerm [[$iterm getMTerm] getName]]
            incr clones
        }
        set key [$net getName]
        if {![dict exists $replacement $key]} {
            set index [dict size $replacement]
            if {$level} {
                set new_net [add_cell eco1_counter_reset_${pair}_$index OR2x2_ASAP7_75t_R [list A $net B $counter_clear]]
            } else {
                set new_net [add_cell eco1_counter_active_${pair}_$index AND2x2_ASAP7_75t_R [list A $net B $counter_run]]
            }
            dict set replacement $key $new_net
        }
        move_pin $iterm [dict get $replacement $key]
        incr moved_pins
    }
    if {![dict size $replacement]} {
        error "no reset input of pair $pair reaches its counters"
    }

    # bit 0 of each low byte takes the copy cycle's event: valid and revised, or valid and saturated
    set restart_n [add_cell eco1_restart_n_$pair OR2x2_ASAP7_75t_R [list A $counter_run B [pin_net $reset_register QN]]]
    set valid_n [pin_net [register "^pair\\\[$pair\\\]\\.scaling\\.valid\\$"] QN]
    foreach counter {0 1} event {revised saturated} {
        set event_n [pin_net [register "^pair\\\[$pair\\\]\\.scaling\\.$event\\$"] QN]
        set first_event [add_cell eco1_first_event_${pair}_$counter NOR3x1_ASAP7_75t_R \
            [list A $restart_n B $valid_n C $event_n]]
        set low_bit [register "^pair\\\[$pair\\\]\\.counters\\.counter\\\[$counter\\\]\\.slice\\\[0\\\]\\.count\\\[0\\\]"]
        set low_next [add_cell eco1_first_count_${pair}_$counter OR2x2_ASAP7_75t_R \
            [list A [pin_net $low_bit D] B $first_event]]
        move_pin [$low_bit findITerm D] $low_next
    }
}
puts "counter clear: $moved_pins reset inputs moved, $clones gates cloned"

# Every counter register's clock must be free of gates, since the clear acts through its D input.
set counters 0
foreach inst [$block getInsts] {
    if {[regexp {^pair\[[0-3]\]\.counters\.} [plain_name $inst]]} {
        incr counters
        if {[ungated_clock $inst] eq ""} {
            error "counter register [$inst getName] is clocked through a gate"
        }
    }
}
if {$counters != 288} {
    error "$counters counter registers, expected 288"
}

# PLACE THE NEW CELLS
# A cell whose neighbours are all new waits for a later pass.
set unplaced $added
while {[llength $unplaced]} {
    set waiting {}
    foreach inst $unplaced {
        if {![place_at_centre $inst]} {
            lappend waiting $inst
        }
    }
    if {[llength $waiting] == [llength $unplaced]} {
        error "[llength $waiting] new cells connect to no placed cell, first [[lindex $waiting 0] getName]"
    }
    set unplaced $waiting
}

# SCAN
# Both new flops join the fab_clk chain after its member nearest to them. The chain's next member then takes
# its scan input from the second new flop.
set nearest ""
set best 0
lassign [$clear_pending getLocation] new_x new_y
foreach inst [$block getInsts] {
    if {$inst eq $clear_pending || $inst eq $held_clear || ![regexp $scan_flop [[$inst getMaster] getName]] \
            || [clock_port_of $inst] ne "fab_clk"} {
        continue
    }
    set successor ""
    foreach load [[pin_net $inst QN] getITerms] {
        if {[[$load getMTerm] getName] eq "SI"} {
            set successor $load
        }
    }
    if {$successor eq ""} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $new_x) + abs($y - $new_y)}]
    if {$nearest eq "" || $distance < $best} {
        set nearest $inst
        set next_scan_in $successor
        set best $distance
    }
}
if {$nearest eq ""} {
    error "no member of the fab_clk chain found"
}
# The clock comes from the nearest fab_clk leaf buffer that has room for two more loads.
set leaf ""
foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_leaf_.*fab_clk} [$inst getName]]} {
        continue
    }
    set net [pin_net $inst Y]
    if {[llength [$net getITerms]] > $max_fanout - 1} {
        continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $new_x) + abs($y - $new_y)}]
    if {$leaf eq "" || $distance < $leaf_distance} {
        set leaf $net
        set leaf_distance $distance
    }
}
if {$leaf eq ""} {
    error "no fab_clk leaf buffer with room for two loads"
}
foreach flop [list $clear_pending $held_clear] {
    [$flop findITerm CLK] connect $leaf
}
puts "clock: new flops on [$leaf getName]"

[$clear_pending findITerm SI] connect [pin_net $nearest QN]
[$held_clear findITerm SI] connect $clear_pending_n
move_pin $next_scan_in $held_clear_n
puts "scan: new flops after [$nearest getName], before [[$next_scan_in getInst] getName]"
foreach inst [list $clear_pending $held_clear] {
    if {[clock_port_of $inst] ne "fab_clk" || [ungated_clock $inst] eq ""} {
        error "[$inst getName] is not on an ungated fab_clk net"
    }
}
global_connect

# REPAIR
# The released nets keep their extracted parasitics, and the new and changed ones are estimated. The repair may
# add buffers and size the new cells, but leaves every cell of the released layout as it is.
set new_cells [dict create]
foreach inst $added {
    dict set new_cells [$inst getName] 1
}
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $new_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$eco_setup_options
repair_timing -hold -hold_margin $hold_margin {*}$eco_hold_options

foreach inst $held {
    $inst setDoNotTouch 0
}

# LEGALIZE WHAT CHANGED
set changed [changed_cells [layout_changes $snapshot]]
set locked [lock_cells_except $changed]
detailed_placement
release_cells $locked
global_connect
set changes [layout_changes $snapshot]

# ROUTE WHAT CHANGED
global_route -end_incremental -congestion_report_file $reports/eco1_congestion.rpt
puts "wires cleared from [destroy_wires [dict get $changes nets]] nets that the global route left wired"
detailed_route -output_drc $reports/eco1_drc.rpt -verbose 1
set violations [route_violations $reports/eco1_drc.rpt]

# FILL
set fill_cells {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect
check_placement

# Extraction drops the router's patches from the database, so the layout is written first.
write_stage $build_dir final

# TIMING AFTER
extract_for_corners $build_dir/final.spef {slow fast}
set after [timing_figures {slow fast}]

# REPORTS
set summary [eco_summary sova_top_eco1 $changes $before $after $violations]
puts $summary
set handle [open $reports/eco1.rpt w]
puts $handle $summary
puts $handle ""
puts $handle "counter clear: $moved_pins reset inputs moved, $clones gates cloned"
puts $handle "snapshot strobe: [$strobe_gate getName], scan: after [$nearest getName]"
close $handle
write_worst_paths $reports/eco1_paths.rpt sova_top_eco1 $detector_units 5
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco1_limits.rpt
report_cell_mix $reports/eco1_cells.rpt

# CHECKS
# The chains as the top's placement checks them, with the fab_clk chain two flops longer than in 1.0.
set lane_chain_lengths [partition_chain_lengths build/sova_lane/place.log]
check_top_scan_chains $scan_chains $scan_flop $lane_master sym_clk $lane_chain_lengths
check_chain_clocks $scan_chains $scan_flop $lane_master sym_clk $lane_chain_lengths
check_eco $after $violations $changed $changes
check_constrained
check_supplies
check_legal
end_checks
