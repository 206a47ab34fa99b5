# SPARE GROUP
# Cell, master and the tie of each input. The flop's SE goes to the scan enable, its clock to the clock of the
# logic around it, and its SI is left to the chain stitching.
set spare_group {
    flop  SDFHx1_ASAP7_75t_R  {D low}
    nand  NAND2x1_ASAP7_75t_R {A high B high}
    nor   NOR2x1_ASAP7_75t_R  {A low B low}
    inv0  INVx1_ASAP7_75t_R   {A low}
    inv1  INVx1_ASAP7_75t_R   {A low}
    ao21  AO21x1_ASAP7_75t_R  {A1 low A2 low B low}
    oa21  OA21x2_ASAP7_75t_R  {A1 low A2 low B low}
    xor   XOR2x1_ASAP7_75t_R  {A high B high}
    tiehi TIEHIx1_ASAP7_75t_R {}
    tielo TIELOx1_ASAP7_75t_R {}
}

proc spare_name {group cell} {
    return [format "spare_%02d_%s" $group $cell]
}

proc spare_group_width {} {
    set width 0
    foreach {cell master ties} $::spare_group {
        incr width [[[ord::get_db] findMaster $master] getWidth]
    }
    return $width
}

# Escaped bus indices in instance names are dropped, so patterns can use plain brackets.
proc plain_name {inst} {
    return [string map {\\\[ \[ \\\] \]} [$inst getName]]
}

# BLOCKED SPANS
# Per row, the x spans that a group may not take: fixed cells (macros with their halo), placement blockages,
# fences and the level's own keep-out boxes. Cells of the first placement are not fixed and do not count.
proc blocked_spans {halo keep_outs} {
    set block [ord::get_db_block]
    set boxes $keep_outs
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIXED LOCKED FIRM COVER}} {
            continue
        }
        set box [$inst getBBox]
        set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set spans [dict create]
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        set taken {}
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$y0 < [$bounds yMax] && $y1 > [$bounds yMin] && $x0 < [$bounds xMax] && $x1 > [$bounds xMin]} {
                lappend taken [list $x0 $x1]
            }
        }
        dict set spans [$row getName] $taken
    }
    return $spans
}

# The start of the free run of the group's width in a row that lies nearest to x, or "" if there is none.
proc free_start {row taken width x} {
    set bounds [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [$bounds xMin]
    set gaps {}
    set low $origin
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span span_low span_high
        if {$span_low > $low} {
            lappend gaps [list $low $span_low]
        }
        set low [expr {max($low, $span_high)}]
    }
    lappend gaps [list $low [$bounds xMax]]

    set best ""
    foreach gap $gaps {
        lassign $gap low high
        set low [expr {$origin + int(ceil(($low - $origin) / double($site))) * $site}]
        set high [expr {$origin + int(floor(($high - $origin) / double($site))) * $site}]
        if {$high - $low < $width} {
            continue
        }
        set start [expr {$origin + int(round(($x - $width / 2 - $origin) / double($site))) * $site}]
        set start [expr {max($low, min($start, $high - $width))}]
        set distance [expr {abs($start + $width / 2 - $x)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $start
            set best_distance $distance
        }
    }
    return $best
}

# PLACE ONE GROUP
# The group goes to the free run nearest to its point, in rows up to 20 rows away, and its span is taken.
proc place_spare_group {group x y spans_name clock_net} {
    upvar 1 $spans_name spans
    set db [ord::get_db]
    set block [ord::get_db_block]
    set width [spare_group_width]

    set best ""
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        set row_y [expr {([$bounds yMin] + [$bounds yMax]) / 2}]
        if {abs($row_y - $y) > 20 * [$bounds dy]} {
            continue
        }
        set start [free_start $row [dict get $spans [$row getName]] $width $x]
        if {$start eq ""} {
            continue
        }
        set distance [expr {abs($start + $width / 2 - $x) + abs($row_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $row $start]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no free run of [ord::dbu_to_microns $width] um near spare group $group"
    }
    lassign $best row start
    dict lappend spans [$row getName] [list $start [expr {$start + $width}]]

    set nets [dict create]
    foreach level {high low} {
        dict set nets $level [odb::dbNet_create $block [spare_name $group $level]]
    }
    set left $start
    set bottom [[$row getBBox] yMin]
    foreach {cell master ties} $::spare_group {
        set inst [odb::dbInst_create $block [$db findMaster $master] [spare_name $group $cell]]
        $inst setOrient [$row getOrient]
        $inst setLocation $left $bottom
        $inst setPlacementStatus FIRM
        incr left [[$inst getMaster] getWidth]
        foreach {pin level} $ties {
            [$inst findITerm $pin] connect [dict get $nets $level]
        }
        switch $cell {
            flop {
                [$inst findITerm SE] connect [$block findNet scan_en]
                [$inst findITerm CLK] connect $clock_net
                [$inst findITerm QN] connect [odb::dbNet_create $block [spare_name $group scan]]
            }
            tiehi {
                [$inst findITerm H] connect [dict get $nets high]
            }
            tielo {
                [$inst findITerm L] connect [dict get $nets low]
            }
        }
        if {$cell ne "flop"} {
            $inst setDoNotTouch 1
        }
    }
    dict for {level net} $nets {
        $net setDoNotTouch 1
    }
    return [list [ord::dbu_to_microns $start] [ord::dbu_to_microns $bottom]]
}

# PLACE THE GROUPS
# points: {x y clock_net} in microns, one a group. Writes the list that later stages check against.
proc place_spare_groups {points halo keep_outs list_file} {
    set spans [blocked_spans [ord::microns_to_dbu $halo] $keep_outs]
    set group 0
    set handle [open $list_file w]
    foreach point $points {
        lassign $point x y clock_net
        set place [place_spare_group $group [ord::microns_to_dbu $x] [ord::microns_to_dbu $y] spans $clock_net]
        puts [format "spare group %2d at (%.3f, %.3f) for (%.3f, %.3f), clock %s" $group {*}$place $x $y \
            [$clock_net getName]]
        incr group
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]]} {
            lassign [$inst getLocation] x y
            puts $handle [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
        }
    }
    close $handle
    set area [expr {$group * [ord::dbu_to_microns [spare_group_width]] * \
        [ord::dbu_to_microns [[[ord::get_db] findMaster [lindex $::spare_group 1]] getHeight]]}]
    puts [format "spare cells: %d groups, %d cells, %.2f um2" $group [expr {$group * [llength $::spare_group] / 3}] $area]
    return $group
}

# WHERE THE LOGIC LIES
# Points for the partition: the centre of the design cells of each bin that they cover to at least the given
# share of its free row area.
proc logic_bins {bin_width bin_height share keep_outs} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / double($bin_width)))}]
    set bin_rows [expr {int(ceil(([$core yMax] - [$core yMin]) / double($bin_height)))}]
    set cell_area [dict create]
    set sum_x [dict create]
    set sum_y [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst getPlacementStatus] in {NONE FIXED LOCKED FIRM} \
                || [string match spare_* [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set key [list [expr {($x - [$core xMin]) / $bin_width}] [expr {($y - [$core yMin]) / $bin_height}]]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        dict set cell_area $key [expr {[dict exists $cell_area $key] ? [dict get $cell_area $key] + $area : $area}]
        dict set sum_x $key [expr {[dict exists $sum_x $key] ? [dict get $sum_x $key] + $x * $area : $x * $area}]
        dict set sum_y $key [expr {[dict exists $sum_y $key] ? [dict get $sum_y $key] + $y * $area : $y * $area}]
    }
    set row_area [dict create]
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        set bin_row [expr {([$bounds yMin] - [$core yMin]) / $bin_height}]
        for {set column 0} {$column < $columns} {incr column} {
            set low [expr {max([$bounds xMin], [$core xMin] + $column * $bin_width)}]
            set high [expr {min([$bounds xMax], [$core xMin] + ($column + 1) * $bin_width)}]
            set length [expr {$high - $low}]
            foreach box $keep_outs {
                lassign $box x0 y0 x1 y1
                if {$y0 < [$bounds yMax] && $y1 > [$bounds yMin]} {
                    set length [expr {$length - max(0, min($high, $x1) - max($low, $x0))}]
                }
            }
            if {$length > 0} {
                dict incr row_area [list $column $bin_row] [expr {$length * [$bounds dy]}]
            }
        }
    }
    set points {}
    for {set row 0} {$row < $bin_rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set key [list $column $row]
            if {![dict exists $row_area $key] || ![dict exists $cell_area $key]} {
                continue
            }
            set area [dict get $cell_area $key]
            if {$area < $share * [dict get $row_area $key]} {
                continue
            }
            lappend points [list [ord::dbu_to_microns [expr {round([dict get $sum_x $key] / $area)}]] \
                [ord::dbu_to_microns [expr {round([dict get $sum_y $key] / $area)}]]]
        }
    }
    return $points
}

# Points for a unit of the top: the centres of bands of equal cell count along the spine, from south to north.
# With a clock, only the unit's flops of that clock count.
proc unit_points {pattern count {clock ""}} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp $pattern [plain_name $inst]] || [$inst getPlacementStatus] eq "NONE"} {
            continue
        }
        if {$clock ne "" && (![regexp $::scan_flop [[$inst getMaster] getName]] || [clock_port_of $inst] ne $clock)} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend cells [list $x $y]
    }
    if {[llength $cells] < $count} {
        error "[llength $cells] cells match $pattern, too few for $count spare groups"
    }
    set cells [lsort -integer -index 1 $cells]
    set points {}
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * [llength $cells] / $count}]
        set last [expr {($band + 1) * [llength $cells] / $count - 1}]
        set sum_x 0
        set sum_y 0
        foreach cell [lrange $cells $first $last] {
            incr sum_x [lindex $cell 0]
            incr sum_y [lindex $cell 1]
        }
        set members [expr {$last - $first + 1}]
        lappend points [list [ord::dbu_to_microns [expr {$sum_x / $members}]] [ord::dbu_to_microns [expr {$sum_y / $members}]]]
    }
    return $points
}

# The spare flops are left free for the tree builder, which stops on a don't-touch sink, and held once it ran.
proc hold_spare_flops {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_*_flop [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
}

# The largest distance from a design cell to the nearest spare group, in um.
proc report_spare_reach {} {
    set groups {}
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[string match spare_*_flop [$inst getName]]} {
            lappend groups [$inst getLocation]
        } elseif {![string match spare_* [$inst getName]] && ![$master isBlock] \
                && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend cells [list [$inst getName] {*}[$inst getLocation]]
        }
    }
    set farthest 0
    set far_cell ""
    foreach cell $cells {
        lassign $cell name x y
        set nearest ""
        foreach group $groups {
            set distance [expr {abs([lindex $group 0] - $x) + abs([lindex $group 1] - $y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set far_cell $name
        }
    }
    puts [format "spare reach: every design cell within %.1f um of a spare group, the farthest %s" \
        [ord::dbu_to_microns $farthest] $far_cell]
}

# SPARE CHECK
# Every spare cell of the placement's list is still there, fixed, in its place, with its master, and every
# tied input is still on its group's tie net. A metal ECO passes the cells that it used in allowed_rewired.
proc check_spare_cells {list_file {allowed_rewired {}}} {
    set block [ord::get_db_block]
    set handle [open $list_file]
    set entries [split [string trim [read $handle]] \n]
    close $handle
    set faults {}
    foreach entry $entries {
        lassign $entry name master x y orient
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend faults "$name is gone"
            continue
        }
        lassign [$inst getLocation] now_x now_y
        if {[[$inst getMaster] getName] ne $master || $now_x != $x || $now_y != $y || [$inst getOrient] ne $orient \
                || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend faults "$name changed"
        }
        if {$name in $allowed_rewired} {
            continue
        }
        regexp {^spare_([0-9]+)_(.*)$} $name -> group cell
        foreach {spare_cell spare_master ties} $::spare_group {
            if {$spare_cell ne $cell} {
                continue
            }
            foreach {pin level} $ties {
                set net [[$inst findITerm $pin] getNet]
                if {$net eq "NULL" || [$net getName] ne [spare_name [scan $group %d] $level]} {
                    lappend faults "$name/$pin is off its tie"
                }
            }
        }
    }
    check_result spare_cells [expr {![llength $faults]}] \
        [expr {[llength $faults] ? "[llength $faults] faults, first: [lindex $faults 0]" : "[llength $entries] cells in place and tied"}]
}
