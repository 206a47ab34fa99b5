# Technology and cell views, and the Liberty of each corner in one session: {corner {libs}} pairs, macros last.
proc read_views_by_corner {corner_libs} {
    define_corners {*}[dict keys $corner_libs]
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    dict for {corner libs} $corner_libs {
        foreach lib $libs {
            read_liberty -corner $corner $lib
        }
    }
}

# Clock insertion delay that a block's timing view gives for its clock pin at an input slew: {min max}, rise, in
# the view's unit. Tables are interpolated along the slew, and held at their ends.
proc view_insertion_delay {lib_file pin slew} {
    set handle [open $lib_file]
    set text [read $handle]
    close $handle
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} {
        error "$lib_file has no pin $pin"
    }
    set delays {}
    foreach kind {min max} {
        set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
        if {$at < 0 || ![regexp -start $at {cell_rise\(([^)]*)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values]} {
            error "$lib_file gives no ${kind}_clock_tree_path for $pin"
        }
        set values [split $values ,]
        if {$template eq "scalar"} {
            lappend delays [lindex $values 0]
            continue
        }
        set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"\)} $template]
        if {![regexp $pattern $text -> index]} {
            error "$lib_file has no template $template"
        }
        lappend delays [interpolate [split $index ,] $values $slew]
    }
    return $delays
}

proc interpolate {index values at} {
    if {$at <= [lindex $index 0]} {
        return [lindex $values 0]
    }
    for {set i 1} {$i < [llength $index]} {incr i} {
        set high [lindex $index $i]
        if {$at <= $high} {
            set low [lindex $index [expr {$i - 1}]]
            set fraction [expr {($at - $low) / ($high - $low)}]
            return [expr {[lindex $values [expr {$i - 1}]] + $fraction * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
        }
    }
    return [lindex $values end]
}

# Early and late clock arrival of a rising edge of the clock at a pin, at one corner.
proc clock_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising $clock arrival at $pin at $corner: $text"
    }
    return [list $early $late]
}

proc is_register {inst pattern} {
    return [regexp $pattern [[$inst getMaster] getName]]
}

# Registers of the top that reach the instance's signal inputs, or that its outputs reach, through combinational
# cells alone.
proc boundary_registers {inst pattern} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set forward [$iterm isOutputSignal]
        set nets [list $net]
        set seen [dict create]
        while {[llength $nets]} {
            set next {}
            foreach net $nets {
                if {[dict exists $seen [$net getName]]} {
                    continue
                }
                dict set seen [$net getName] 1
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {$cell eq $inst || [[$cell getMaster] isBlock]} {
                        continue
                    }
                    if {$forward ? ![$other isInputSignal] : ![$other isOutputSignal]} {
                        continue
                    }
                    if {[is_register $cell $pattern]} {
                        dict set found [$cell getName] $cell
                        continue
                    }
                    foreach pin [$cell getITerms] {
                        set further [$pin getNet]
                        if {$further ne "NULL" && [$further getSigType] eq "SIGNAL" &&
                            ($forward ? [$pin isOutputSignal] : [$pin isInputSignal])} {
                            lappend next $further
                        }
                    }
                }
            }
            set nets $next
        }
    }
    return [dict values $found]
}

# How much later the top's registers that exchange data with a block see the clock than the middle of the block's
# own registers, from its pin's arrival and the insertion delay of its view, at one corner.
proc boundary_offset {name view clock corner register_pattern clock_pin} {
    set pin_arrival [clock_arrival $name/$clock_pin $clock $corner]
    set slew [get_property [get_pins $name/$clock_pin] slew_max_rise]
    lassign [view_insertion_delay $view $clock_pin $slew] inner_min inner_max
    set inside [expr {([lindex $pin_arrival 0] + $inner_min + [lindex $pin_arrival 1] + $inner_max) / 2.0}]
    set neighbours {}
    foreach register [boundary_registers [[ord::get_db_block] findInst $name] $register_pattern] {
        lassign [clock_arrival [get_full_name [get_pins "[$register getName]/CLK"]] $clock $corner] early late
        lappend neighbours [expr {($early + $late) / 2.0}]
    }
    if {![llength $neighbours]} {
        error "$name has no boundary registers on $clock"
    }
    return [expr {[tcl::mathop::+ {*}$neighbours] / [llength $neighbours] - $inside}]
}

# Clock latency of the top's registers and of each block's registers (its pin's arrival plus the insertion delay
# of its view), and the skew between every block and the registers of the top that exchange data with it. One
# line per clock, corner and group. Returns the largest boundary skew in the session's time unit.
proc report_clock_tree {file clocks corners blocks register_pattern clock_pin} {
    set handle [open $file w]
    puts $handle [format "%-8s %-6s %-22s %6s %9s %9s %9s %9s" clock corner group sinks min max mean skew]
    set worst 0.0
    foreach clock $clocks {
        set registers {}
        foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock]] {
            set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst ne "NULL" && [is_register $inst $register_pattern]} {
                lappend registers [get_full_name $pin]
            }
        }
        foreach corner $corners {
            set arrivals [dict create]
            foreach pin $registers {
                lassign [clock_arrival $pin $clock $corner] early late
                dict set arrivals $pin [expr {($early + $late) / 2.0}]
            }
            if {![dict size $arrivals]} {
                continue
            }
            set values [dict values $arrivals]
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            puts $handle [format "%-8s %-6s %-22s %6d %9.1f %9.1f %9.1f %9.1f" $clock $corner registers \
                [llength $values] $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [expr {$high - $low}]]

            dict for {name view} [dict get $blocks $corner] {
                set inst [[ord::get_db_block] findInst $name]
                if {[catch {clock_arrival $name/$clock_pin $clock $corner} pin_arrival]} {
                    continue
                }
                set slew [get_property [get_pins $name/$clock_pin] slew_max_rise]
                lassign [view_insertion_delay $view $clock_pin $slew] inner_min inner_max
                set inside [expr {([lindex $pin_arrival 0] + $inner_min + [lindex $pin_arrival 1] + $inner_max) / 2.0}]
                set neighbours {}
                foreach register [boundary_registers $inst $register_pattern] {
                    set pin [get_full_name [get_pins "[$register getName]/CLK"]]
                    if {[dict exists $arrivals $pin]} {
                        lappend neighbours [dict get $arrivals $pin]
                    }
                }
                set skew 0.0
                if {[llength $neighbours]} {
                    set skew [expr {max(abs([tcl::mathfunc::max {*}$neighbours] - $inside),
                        abs([tcl::mathfunc::min {*}$neighbours] - $inside))}]
                    set worst [expr {max($worst, $skew)}]
                    puts $handle [format "%-8s %-6s %-22s %6d %9.1f %9.1f %9.1f %9.1f" $clock $corner "$name boundary" \
                        [llength $neighbours] [tcl::mathfunc::min {*}$neighbours] [tcl::mathfunc::max {*}$neighbours] \
                        [expr {[tcl::mathop::+ {*}$neighbours] / [llength $neighbours]}] $skew]
                }
                puts $handle [format "%-8s %-6s %-22s %6s %9.1f %9.1f %9.1f %9s" $clock $corner "$name inside" - \
                    [expr {[lindex $pin_arrival 0] + $inner_min}] [expr {[lindex $pin_arrival 1] + $inner_max}] $inside -]
            }
        }
    }
    close $handle
    return $worst
}
