source flow/sova_lane/setup.tcl
source flow/common/checks.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
set def_file [expr {[info exists ::env(FLOORPLAN_DEF)] ? $::env(FLOORPLAN_DEF) : "$build_dir/place.def"}]
read_def $def_file
if {[info exists ::env(FLOORPLAN_CASE)]} {
    puts "applying $::env(FLOORPLAN_CASE)"
    source $::env(FLOORPLAN_CASE)
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# SETTINGS
# The flow's own settings against the partition's targets.
set faults {}
if {[lindex [split $routing_layers -] end] ne $top_routing_layer || $top_routing_layer ne "M5"} {
    lappend faults "routing layers $routing_layers reach above M5"
}
if {$pin_layer ni {M2 M4}} {
    lappend faults "pins on $pin_layer, which is not horizontal"
}
if {$macro_orients ne {MY R0 MY R0}} {
    lappend faults "macro orientations $macro_orients"
}
if {$scan_chains != 4} {
    lappend faults "$scan_chains scan chains"
}
if {$tap_distance > $tap_rule} {
    lappend faults "tap distance $tap_distance over the rule of $tap_rule"
}
check_result settings [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : "layers $routing_layers, pins on $pin_layer"}]

# OUTLINE AND UTILIZATION
# Cells, taps and macros over the core, without the spare cells. The outline's setting gives the core and the
# ceiling of the placed utilization, above which legalization starts to cost timing.
set width [um [expr {[$core xMax] - [$core xMin]}]]
set height [um [expr {[$core yMax] - [$core yMin]}]]
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100 * $cell_area / ($width * $height)}]
set ok [expr {abs($width - $core_width) < 0.001 && abs($height - $core_height) < 0.001 && $utilization <= $placed_utilization}]
check_result outline $ok [format "%s outline: core %.2f x %.2f um (setting %.2f x %.2f), utilization %.1f%% without %.1f um2 of spare cells (at most %g%%)" \
    $outline $width $height $core_width $core_height $utilization $spare_area $placed_utilization]

# MACROS
check_macros $macro_master $macro_orients

# The row lies on the west half, vertically centred, with a channel between each facing pair.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend macros [list [[$inst getBBox] xMin] $inst]
    }
}
set macros [lmap item [lsort -integer -index 0 $macros] {lindex $item 1}]
set faults {}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set centre [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMax] > $middle} {
        lappend faults "[$inst getName] reaches the east half"
    }
    if {abs(([$box yMin] + [$box yMax]) / 2 - $centre) > 0.27 * $dbu} {
        lappend faults "[$inst getName] is off centre"
    }
    if {([$box yMin] + 60 - 12) % 48 != 0} {
        lappend faults "[$inst getName] pins are off the M4 tracks"
    }
}
if {[llength $macros] == 4} {
    foreach {west east} [list [lindex $macros 0] [lindex $macros 1] [lindex $macros 2] [lindex $macros 3]] {
        set channel [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        if {$channel < $macro_channel - 0.2 || $channel > $macro_channel + 0.2} {
            lappend faults [format "channel of %.2f um" $channel]
        }
    }
}
check_result macro_row [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : "west half, centred, channels $macro_channel um"}]

# MACRO PIN EDGES
# No supply via reaches the M4 bars of a macro within the clearance of its pin edge, where the via's M4 pad
# would stand closer than the deck's 40 nm to the pin ends.
set faults {}
set reach [expr {round($pin_edge_clearance * $dbu)}]
set nearest ""
foreach inst $macros {
    set box [$inst getBBox]
    set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach via_box [$swire getWires] {
                if {![$via_box isVia]} {
                    continue
                }
                set via [$via_box getTechVia]
                if {$via eq "NULL"} {
                    set via [$via_box getBlockVia]
                }
                if {[[$via getBottomLayer] getName] ne "M4" || [$via_box yMin] < [$box yMin] || [$via_box yMax] > [$box yMax]} {
                    continue
                }
                set distance [expr {max([$via_box xMin] - $edge, $edge - [$via_box xMax])}]
                if {$nearest eq "" || $distance < $nearest} {
                    set nearest $distance
                }
                if {$distance < $reach} {
                    lappend faults [format "%s via at %.3f um from the pin edge of %s" $net_name [um $distance] [$inst getName]]
                }
            }
        }
    }
}
if {$nearest eq ""} {
    lappend faults "no supply via on any macro"
}
set detail [expr {[llength $faults] ? "[llength $faults] vias, first: [lindex $faults 0]" : [format "nearest supply via %.3f um from a pin edge" [um $nearest]]}]
check_result pin_edges [expr {![llength $faults]}] $detail

# KEEP-OUTS
# No cell in the read bus strips above and below the row, from the first channel to the row's east end.
set faults {}
if {[llength $macros] == 4} {
    set left [[[lindex $macros 0] getBBox] xMax]
    set right [expr {[[[lindex $macros end] getBBox] xMax] + round($macro_halo * $dbu)}]
    set row_bottom [[[lindex $macros 0] getBBox] yMin]
    set row_top [[[lindex $macros 0] getBBox] yMax]
    set strip [expr {round($read_bus_strip * $dbu)}]
    set strips [list [list $left $row_top $right [expr {$row_top + $strip}]] \
                     [list $left [expr {$row_bottom - $strip}] $right $row_bottom]]
    set blocked 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        foreach area $strips {
            if {[$box xMin] <= [lindex $area 0] && [$box yMin] <= [lindex $area 1]
                && [$box xMax] >= [lindex $area 2] && [$box yMax] >= [lindex $area 3]} {
                incr blocked
            }
        }
    }
    if {$blocked < 2} {
        lappend faults "strips without blockage"
    }
    set inside 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        foreach area $strips {
            if {[$box xMax] > [lindex $area 0] && [$box yMax] > [lindex $area 1]
                && [$box xMin] < [lindex $area 2] && [$box yMin] < [lindex $area 3]} {
                incr inside
                if {$inside == 1} {
                    lappend faults "[$inst getName] stands in a read bus strip"
                }
            }
        }
    }
    if {$inside > 1} {
        lappend faults "$inside cells in the strips"
    }
}
check_result keep_outs [expr {![llength $faults]}] [expr {[llength $faults] ? [join $faults "; "] : "both strips clear"}]

# PINS
# Every signal pin on the east edge on a horizontal layer, the branch metric inputs north of the clock and the
# decisions south of it.
set faults {}
set clock_y ""
set north {}
set south {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend faults "$name has no pin"
        continue
    }
    foreach box [[lindex $pins 0] getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M2 M4} || [$box xMax] != [$die xMax]} {
            lappend faults "$name is on $layer at [um [$box xMin]] [um [$box yMin]]"
        }
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    switch -glob $name {
        sym_clk   { set clock_y $y }
        smp_*     -
        cfg_*     { lappend north $y }
        det_*     { lappend south $y }
    }
}
if {$clock_y ne "" && [llength $north] && [llength $south]} {
    if {[tcl::mathfunc::min {*}$north] < $clock_y || [tcl::mathfunc::max {*}$south] > $clock_y} {
        lappend faults "sample and decision pins are not on their sides of the clock"
    }
}
check_result pins [expr {![llength $faults]}] [expr {[llength $faults] ? [join [lrange $faults 0 2] "; "] : "all on the east edge, on M2 or M4"}]

# ROUTING LAYERS
# Nothing of the partition, supply included, above M5.
set faults {}
set allowed [lmap layer {M1 M2 M3 M4 M5} {[[ord::get_db_tech] findLayer $layer] getRoutingLevel}]
set highest [tcl::mathfunc::max {*}$allowed]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getRoutingLevel] > $highest} {
                lappend faults "[$net getName] on [$layer getName]"
                break
            }
        }
    }
}
check_result layers [expr {![llength $faults]}] [expr {[llength $faults] ? [lindex $faults 0] : "supply and pins on M1 to M5"}]

# TAPS
# Along each row, no site lies farther than the rule from a tap of that row.
set faults 0
set first ""
set taps [dict create]
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
set rule [expr {round($tap_rule * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    set xs [lsort -integer [expr {[dict exists $taps [$box yMin]] ? [dict get $taps [$box yMin]] : {}}]]
    set row_taps [lmap x $xs {expr {$x >= [$box xMin] && $x <= [$box xMax] ? $x : [continue]}}]
    set reach [expr {[llength $row_taps] ? 0 : [$box xMax] - [$box xMin]}]
    if {[llength $row_taps]} {
        set reach [expr {max([lindex $row_taps 0] - [$box xMin], [$box xMax] - [lindex $row_taps end])}]
        foreach a [lrange $row_taps 0 end-1] b [lrange $row_taps 1 end] {
            set reach [expr {max($reach, ($b - $a) / 2)}]
        }
    }
    if {$reach > $rule} {
        incr faults
        if {$first eq ""} {
            set first "[$row getName] reaches [um $reach] um"
        }
    }
}
check_result taps [expr {$faults == 0}] [expr {$faults ? "$faults rows, first $first" : "every row within $tap_rule um of a tap"}]

# SCAN
check_scan_chains $scan_chains $scan_flop

if {[llength $::check_failures]} {
    puts "FAIL floorplan check: $::check_failures"
    exit 1
}
puts "PASS floorplan check"
