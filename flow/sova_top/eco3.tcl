source flow/sova_top/setup.tcl
source flow/common/design.tcl
source flow/common/checks.tcl
source flow/common/spare_cells.tcl
source flow/common/top_clock.tcl
source flow/common/top_scan.tcl
source flow/common/eco.tcl
source flow/common/spare_eco.tcl
set_thread_count $threads
set eco_name eco3
set start_dir build/sova_top_eco2
set spare_list $build_dir/spare_cells.txt
set build_dir build/sova_top_eco3
file mkdir $build_dir/reports
set handle [open $start_dir/eco2_spares_taken.txt]
set earlier_spares [split [string trim [read $handle]] \n]
close $handle
set snapshot [spare_eco_begin]
set block [ord::get_db_block]

# SOURCES OF THE TERM
# The first ERROR cycle is the NOR of the hreadyout level and the complement of hresp, which the 1.3 ECO put on
# a spare NOR of its own.
set transfer [the_register {^registers\.reset_transfer\$}]
lassign [$transfer getLocation] anchor_x anchor_y

set error_start [$block findNet eco2_error_start]
if {$error_start eq "NULL"} {
    error "the 1.3 ECO's net eco2_error_start is missing"
}
set error_gate [net_driver $error_start]
if {$error_gate eq "" || ![regexp {^NOR2} [master_of $error_gate]]} {
    error "eco2_error_start is not driven by a NOR2"
}
set fab_run [nearest_net [port_copies fab_rst_n] $anchor_x $anchor_y]
set bus_ready [nearest_net [port_copies hready] $anchor_x $anchor_y]
set transfer_next [net_at $transfer D]
foreach {label net} [list "error start" $error_start "fab run" $fab_run "hready" $bus_ready \
        "transfer next" $transfer_next] {
    puts [format "%-18s %s" $label [$net getName]]
}

# TRANSFER ACCEPTED IN RESET
# reset_transfer <= its next state | error_start & !fab run & !hready. A reset sampled at the end of the first
# ERROR cycle, whose data phase waits with hready low, loads a 1, so that data phase gets its ERROR after the
# reset. Its next state already holds the register while hready is low.
set reset_wait [spare_gate nor $anchor_x $anchor_y [list A $fab_run B $bus_ready] reset_wait]
set data_gate [nearest_spare ao21 $anchor_x $anchor_y]
wire_input $data_gate A1 $error_start
wire_input $data_gate A2 $reset_wait
wire_input $data_gate B $transfer_next
wire_input $transfer D [wire_output $data_gate transfer_next]

foreach name $used {
    set inst [$block findInst $name]
    puts [format "spare %-16s %-22s %6.1f um from reset_transfer" $name [master_of $inst] \
        [ord::dbu_to_microns [distance_to $inst $anchor_x $anchor_y]]]
}

spare_eco_end $snapshot 10
