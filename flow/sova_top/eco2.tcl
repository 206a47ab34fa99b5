source flow/sova_top/setup.tcl
source flow/common/design.tcl
source flow/common/checks.tcl
source flow/common/spare_cells.tcl
source flow/common/top_clock.tcl
source flow/common/top_scan.tcl
source flow/common/eco.tcl
source flow/common/spare_eco.tcl
set_thread_count $threads
set eco_name eco2
set start_dir build/sova_top_eco1
set spare_list $build_dir/spare_cells.txt
set build_dir build/sova_top_eco2
file mkdir $build_dir/reports
set earlier_spares {}
set snapshot [spare_eco_begin]
set block [ord::get_db_block]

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
        if {[$iterm isInputSignal] && $net ne "NULL" && [top_level_of $net] <= $spare_eco_top_level && $joined eq ""} {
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

spare_eco_end $snapshot 30
