# Routed wire length of a net on each layer in um, as {layer length} pairs.
proc net_layer_lengths {net} {
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set layer [[$shape getTechLayer] getName]
        set length [ord::dbu_to_microns [expr {max([$shape getDX], [$shape getDY])}]]
        dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) + $length}]
    }
    return $lengths
}

# For each net named in the first word of a line of the list file, its wire on each layer, and the total per
# layer over all of them at the end. A net that no longer exists is reported as missing.
proc report_net_layers {list_file file} {
    set source [open $list_file]
    set names [lmap line [split [string trim [read $source]] \n] {lindex $line 0}]
    close $source
    set handle [open $file w]
    set totals [dict create]
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            puts $handle [format "%-44s missing" $name]
            continue
        }
        set lengths [net_layer_lengths $net]
        dict for {layer length} $lengths {
            dict set totals $layer [expr {([dict exists $totals $layer] ? [dict get $totals $layer] : 0.0) + $length}]
        }
        puts $handle [format "%-44s %s" $name [join [lmap layer [lsort [dict keys $lengths]] {
            format "%s %.1f" $layer [dict get $lengths $layer]}] ", "]]
    }
    puts $handle [format "%-44s %s" total [join [lmap layer [lsort [dict keys $totals]] {
        format "%s %.1f" $layer [dict get $totals $layer]}] ", "]]
    close $handle
    return $totals
}

# Worst and total negative setup and hold slack for each clock at each corner.
proc report_corner_summary {file corners} {
    set handle [open $file w]
    puts $handle [format "%-8s %-6s %10s %12s %10s %12s %8s %8s" clock corner setup_wns setup_tns hold_wns hold_tns \
        setup_fail hold_fail]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach corner $corners {
            set row [list $name $corner]
            set counts {}
            foreach side {max min} {
                set worst ""
                set total 0.0
                set failing 0
                foreach end [find_timing_paths -corner $corner -path_group $name -path_delay $side \
                        -group_path_count 100000 -endpoint_path_count 1] {
                    set slack [sta::time_sta_ui [$end slack]]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                    if {$slack < 0} {
                        set total [expr {$total + $slack}]
                        incr failing
                    }
                }
                lappend row [expr {$worst eq "" ? "none" : [format %.1f $worst]}] [format %.1f $total]
                lappend counts $failing
            }
            puts $handle [format "%-8s %-6s %10s %12s %10s %12s %8d %8d" {*}$row {*}$counts]
        }
    }
    close $handle
}
