# A broken copy of the partition after the ECO for the ECO's own checks: 200 ps more setup and 30 ps more hold
# uncertainty on sym_clk, and one cell that no repair changed laid over another of its kind, whose pins the
# router cannot keep apart. Timing reads the ECO's parasitics, since extraction refuses the shorts. Each of the
# slack, routing and kept cell checks must fail.
source flow/sova_lane/setup.tcl
source flow/common/design.tcl
source flow/common/checks.tcl
source flow/common/backend.tcl
source flow/common/eco.tcl
set_thread_count $threads
set reports $build_dir/reports

read_corner_views $slow_corner_libs $fast_corner_libs $macro_libs
read_db $build_dir/eco.odb
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
set_wire_model $routing_layers
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/eco.spef
}

set_clock_uncertainty -setup 230 [get_clocks sym_clk]
set_clock_uncertainty -hold 38 [get_clocks sym_clk]

set block [ord::get_db_block]
set moved ""
set neighbour ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$moved eq "" && [string match NAND2x1_* $master]} {
        set moved $inst
    } elseif {$moved ne "" && [string match NAND2x1_* $master] && [$inst getOrient] eq [$moved getOrient]} {
        set neighbour $inst
        break
    }
}
set snapshot [layout_snapshot]
puts "laid [$moved getName] over [$neighbour getName]"
$moved setLocation {*}[$neighbour getLocation]

detailed_route -bottom_routing_layer $bottom_routing_layer -top_routing_layer $top_routing_layer \
    -output_drc $reports/eco_bad_drc.rpt
set violations [route_violations $reports/eco_bad_drc.rpt]
check_eco [timing_figures {slow fast}] $violations {} [layout_changes $snapshot]
end_checks
