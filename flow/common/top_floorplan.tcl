proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Ports that match each pattern in turn, bits in index order.
proc ports_in_order {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach port [get_ports -quiet $pattern] {
            lappend group [get_full_name $port]
        }
        if {![llength $group]} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

# Spreads the ports evenly along one die edge between two coordinates in um, in the order given.
proc place_edge_pins {ports edge layer low high} {
    lassign [ord::get_die_area] die_left die_bottom die_right die_top
    set step [expr {($high - $low) / double([llength $ports])}]
    set index 0
    foreach port $ports {
        set along [expr {$low + ($index + 0.5) * $step}]
        switch $edge {
            west  { set location [list $die_left $along] }
            east  { set location [list $die_right $along] }
            south { set location [list $along $die_bottom] }
            north { set location [list $along $die_top] }
            default { error "unknown edge $edge" }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Keeps only the pieces of the placement rows that lie inside the given ranges of x in um.
proc keep_rows_in {ranges} {
    set block [ord::get_db_block]
    set pieces 0
    foreach row [$block getRows] {
        set site [$row getSite]
        set width [$site getWidth]
        set bounds [$row getBBox]
        set left [$bounds xMin]
        set right [$bounds xMax]
        set y [$bounds yMin]
        set name [$row getName]
        set orient [$row getOrient]
        odb::dbRow_destroy $row
        foreach range $ranges {
            lassign $range low high
            set first [expr {(max([ord::microns_to_dbu $low], $left) - $left + $width - 1) / $width}]
            set last [expr {(min([ord::microns_to_dbu $high], $right) - $left) / $width}]
            if {$last > $first} {
                odb::dbRow_create $block ${name}_$pieces $site [expr {$left + $first * $width}] $y $orient \
                    HORIZONTAL [expr {$last - $first}] $width
                incr pieces
            }
        }
    }
    return $pieces
}

# Buffer at a port: the single load of an input port's net, or the driver of an output port's net.
proc port_buffer {port_name} {
    set net [[[ord::get_db_block] findBTerm $port_name] getNet]
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^BUFx} [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1 || [llength [$net getITerms]] != 1} {
        error "port $port_name has no buffer of its own"
    }
    return [lindex $found 0]
}

# An exclusive region over a box in um that holds the buffers of the given ports and no other cell.
proc fence_port_buffers {name box ports} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    lassign $box left bottom right top
    odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
        [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
    $region setRegionType EXCLUSIVE
    foreach port $ports {
        $region addInst [port_buffer $port]
    }
    return [llength $ports]
}

# Moves the buffer of a port into the row of the strip beside its pin and holds it there (FIRM) until released.
# Returns the buffer and its region.
proc hold_buffer_at_pin {port strip_left strip_right} {
    set block [ord::get_db_block]
    set buffer [port_buffer $port]
    set pin [[$block findBTerm $port] getBBox]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {$pin_y < [$bounds yMin] || $pin_y >= [$bounds yMax]} {
            continue
        }
        if {[$bounds xMin] > [ord::microns_to_dbu $strip_left] || [$bounds xMax] < [ord::microns_to_dbu $strip_right]} {
            continue
        }
        set width [[$buffer getMaster] getWidth]
        set west [expr {[$pin xMin] < [ord::microns_to_dbu $strip_right]}]
        set x [expr {$west ? [ord::microns_to_dbu $strip_left] : [ord::microns_to_dbu $strip_right] - $width}]
        set site [[$row getSite] getWidth]
        set x [expr {[$bounds xMin] + (($x - [$bounds xMin]) / $site) * $site}]
        $buffer setOrient [$row getOrient]
        $buffer setLocation $x [$bounds yMin]
        $buffer setPlacementStatus FIRM
        # The placer's repair puts the buffers that it adds into their driver's region, which then holds only
        # placed cells, and the placer stops on such a region. A held buffer leaves its region until released.
        set region [$buffer getRegion]
        if {$region ne "NULL"} {
            $region removeInst $buffer
        }
        return [list $buffer $region]
    }
    error "no strip row beside the pin of $port"
}

# Puts a buffer of the given cell between an input port and all its loads.
proc buffer_input_port {port_name master_name} {
    set block [ord::get_db_block]
    set outer [[$block findBTerm $port_name] getNet]
    set name [regsub -all {[^A-Za-z0-9]+} $port_name _]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] input_$name]
    set inner [odb::dbNet_create $block ${name}_buffered]
    foreach iterm [$outer getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
    return $buffer
}
