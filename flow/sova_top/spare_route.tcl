source flow/sova_top/setup.tcl
set_thread_count $threads
set eco_name $::env(SPARE_ECO)
set build_dir build/sova_top_$eco_name
set reports $build_dir/reports

# SCRATCH COPY
# The router draws only the changed nets. Every other wire becomes fixed shapes of a special net, which the
# router keeps clear of and never moves, and only the changed nets' wiring is taken back into the layout.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) [list $lane_lef]] {
    read_lef $lef
}
read_def $build_dir/edit.def
set block [ord::get_db_block]

set handle [open $build_dir/${eco_name}_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $handle]] \n] {
    dict set changed $name 1
}
close $handle

# The wire of a net as fixed shapes of its own, all but one box, if given.
proc hold_wire {net {left_out {}}} {
    set special [odb::dbSWire_create $net ROUTED]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set origin [$via getBBox]
            odb::dbSBox_create $special $via [expr {[$shape xMin] - [$origin xMin]}] \
                [expr {[$shape yMin] - [$origin yMin]}] NONE
        } elseif {[list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] ne $left_out} {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
}

# BRANCHES
# A net that gained a pin keeps its old wire as fixed shapes of its own and lends the new pin to a branch net.
# The old wire's segment nearest to the new pin, of at least ten tracks on the change's layers, becomes the
# branch's terminal instead, so the router draws only the branch from the new pin to that segment and lands on
# it. In this copy the segment's ends touch the old wire's vias, which reads as shorts between the branch and
# its net that the layout does not have, since both are one net there.

# The pieces of a net's wire on the change's layers, each as its layer, box and length.
proc change_layer_pieces {net} {
    set pieces {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set level [[$shape getTechLayer] getRoutingLevel]
        if {$level < 2 || $level > $::spare_eco_top_level} {
            continue
        }
        set length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
        lappend pieces [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $length]
    }
    return $pieces
}

proc nearest_segment {net x y tracks} {
    set best ""
    foreach piece [change_layer_pieces $net] {
        lassign $piece layer x0 y0 x1 y1 length
        if {$length < $tracks * [$layer getPitch]} {
            continue
        }
        set distance [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [lrange $piece 0 4]
            set best_distance $distance
        }
    }
    return $best
}

# The longest piece of a net's wire on the change's layers, with its length last.
proc longest_segment {net} {
    set best ""
    foreach piece [change_layer_pieces $net] {
        if {$best eq "" || [lindex $piece 5] > [lindex $best 5]} {
            set best $piece
        }
    }
    return $best
}

proc iterm_of {pin} {
    set cut [string last / $pin]
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$cut - 1}]]]
    return [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
}

set handle [open $build_dir/${eco_name}_branches.txt]
set branch 0
set joins {}
foreach line [split [string trim [read $handle]] \n] {
    lassign [split $line " "] name new_pin
    set net [$block findNet $name]
    set iterm [iterm_of $new_pin]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set segment [nearest_segment $net $pin_x $pin_y 10]
    if {$segment eq ""} {
        # A net whose wire climbs above the change's layers beside its pins may have no such segment. Its branch
        # then lands on its longest piece on those layers, however short.
        set segment [longest_segment $net]
        if {$segment eq ""} {
            error "[$net getName] has no wire on the routing layers of the change"
        }
        puts "[$net getName] has no segment of ten tracks on the change's layers: its branch lands on one of\
            [format %.3f [ord::dbu_to_microns [lindex $segment 5]]] um"
        set segment [lrange $segment 0 4]
    }

    set branch_net [odb::dbNet_create $block ${eco_name}_branch_$branch]
    $iterm disconnect
    $iterm connect $branch_net
    lassign $segment layer x0 y0 x1 y1
    hold_wire $net [list $layer $x0 $y0 $x1 $y1]
    set terminal [list $x0 $y0 $x1 $y1]
    set tap [odb::dbBTerm_create $branch_net ${eco_name}_branch_${branch}_tap]
    $tap setIoType INOUT
    set tap_pin [odb::dbBPin_create $tap]
    odb::dbBox_create $tap_pin $layer {*}$terminal
    $tap_pin setPlacementStatus FIRM
    dict set changed [$branch_net getName] 1
    lappend joins [list [$branch_net getName] $name [$layer getName] {*}$terminal]
    incr branch
}
close $handle

set handle [open $build_dir/${eco_name}_joins.txt w]
puts $handle [join $joins \n]
close $handle

# HELD WIRES
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} {
        continue
    }
    hold_wire $net $net
    incr held
}
puts "held the wires of $held nets, routing [dict size $changed] nets of which $branch are branches"

# ROUTE THE CHANGE
# The change stays on M2 to M4 in the spine, so the layers above keep their masks.
set_routing_layers -signal $spare_eco_routing_layers
global_route -verbose -congestion_report_file $reports/${eco_name}_congestion.rpt
detailed_route -output_drc $reports/${eco_name}_drc.rpt -verbose 1
write_def $build_dir/routed.def

# JOINS
# Where a branch lands, this copy has the old segment cut out of its net, so its ends show as shorts, end-of-line
# and area faults between the branch and its net, or of the net's stubs alone. The layout has the segment and
# the branch as one net. A fault of those nets alone, inside the terminal widened by a tenth of a micron, is
# therefore one of these, and the report of every other fault is what the ECO is judged by.
set handle [open $reports/${eco_name}_drc.rpt]
set text [read $handle]
close $handle
set margin [ord::microns_to_dbu 0.1]
set others {}
set joined [dict create]
foreach fault [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    set expected 0
    if {[regexp {srcs:((?: net:\S+)+)\s+bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $fault -> sources \
            x0 y0 x1 y1]} {
        set nets [lmap source [split [string trim $sources]] {string range $source 4 end}]
        foreach join $joins {
            lassign $join branch_name net_name join_layer left bottom right top
            set own 1
            foreach net $nets {
                if {$net ni [list $branch_name $net_name]} {
                    set own 0
                }
            }
            if {$own && [ord::microns_to_dbu $x0] >= $left - $margin && [ord::microns_to_dbu $x1] <= $right + $margin \
                    && [ord::microns_to_dbu $y0] >= $bottom - $margin && [ord::microns_to_dbu $y1] <= $top + $margin} {
                set expected 1
                dict incr joined $branch_name
            }
        }
    }
    if {!$expected} {
        lappend others "violation type:$fault"
    }
}
set handle [open $reports/${eco_name}_drc_other.rpt w]
puts -nonewline $handle [join $others ""]
close $handle
puts "router report: [dict size $joined] branch landings, [llength $others] other violations"
