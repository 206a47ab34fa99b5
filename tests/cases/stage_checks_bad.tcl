# A broken placement for the placement stage's own checks: one input without a delay, two macros overlapping,
# one open supply pin, one scan chain cut, one cell off its site, and a spare cell moved, a spare flop resized
# and an input of a spare gate taken off its tie. Every check must fail.
source flow/sova_lane/setup.tcl
source flow/common/design.tcl
source flow/common/checks.tcl
source flow/common/spare_cells.tcl

read_views $slow_corner_libs $macro_libs
read_db $build_dir/place.odb
read_constraints $sdc_file
set block [ord::get_db_block]

unset_input_delay -clock sym_clk [get_ports smp_valid]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend macros [list [[$inst getBBox] xMin] $inst]
    }
}
set macros [lsort -integer -index 0 $macros]
set third [lindex $macros 2 1]
lassign [$third getLocation] x y
$third setPlacementStatus PLACED
$third setLocation [expr {$x - 2000}] $y
$third setPlacementStatus LOCKED

set open_supply ""
set broken_chain ""
set off_site ""
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match spare_* [$inst getName]]} {
        continue
    }
    if {$open_supply eq "" && [string match NAND2* $master]} {
        set open_supply $inst
        [$inst findITerm VDD] disconnect
    } elseif {$broken_chain eq "" && [regexp $scan_flop $master]} {
        set broken_chain $inst
        [$inst findITerm SI] disconnect
    } elseif {$off_site eq "" && [string match NOR2* $master]} {
        set off_site $inst
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 1}] $y
    }
}

set moved [$block findInst spare_00_nand]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 2 * [[$moved getMaster] getWidth]}] $y
$moved setPlacementStatus FIRM
[$block findInst spare_01_flop] swapMaster [[ord::get_db] findMaster SDFHx2_ASAP7_75t_R]
set untied [$block findInst spare_02_nor]
$untied setDoNotTouch 0
[$block findNet spare_02_low] setDoNotTouch 0
[$untied findITerm A] disconnect

check_constrained
check_macros $macro_master $macro_orients
check_supplies
check_scan_chains $scan_chains $scan_flop
check_spare_cells $build_dir/spare_cells.txt
check_legal
end_checks
