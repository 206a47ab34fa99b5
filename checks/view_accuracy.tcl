set side $::env(VIEW_ACCURACY_SIDE)
set out_dir $::env(VIEW_ACCURACY_DIR)
set level [expr {[info exists ::env(VIEW_ACCURACY_LEVEL)] ? $::env(VIEW_ACCURACY_LEVEL) : "sova_lane"}]
set checks {setup SS max hold FF min}
set bound 5.0                            ;# ps, on view slack less the other side's
set shared_margin 10.0                   ;# ps, the partition's hold margin

# The delivered top can be an ECO's layout, whose build folder is also the name of its sign-off run.
proc level_folder {level} {
    if {$level eq "sova_top" && [info exists ::env(DELIVERED_TOP)]} {
        return $::env(DELIVERED_TOP)
    }
    if {$level eq "sova_lane" && [info exists ::env(DELIVERED_LANE)]} {
        return $::env(DELIVERED_LANE)
    }
    return $level
}

# LEVELS
# The partition is judged at the pins of its four instances against flat timing of both netlists, and the top at
# its ports against its own timing, with the partition's views.
if {$level eq "sova_lane"} {
    set instances {u_lane0 u_lane1 u_lane2 u_lane3}
    set clocks {sym_clk}
    set groups {smp {smp_*} cfg {cfg_*} rst_n {rst_n} det {det_*} scan {scan_*}}
    set reference flat
} elseif {$level eq "sova_top"} {
    set instances {sova_top}
    set clocks {sym_clk fab_clk}
    set groups {rx {rx* sym_rst_n} dec {dec*} bus_in {hsel haddr* htrans* hwrite hsize* hwdata* hready fab_rst_n}
        bus_out {hrdata* hreadyout hresp} scan {scan_*}}
    set reference own
} else {
    error "unknown level $level"
}
set view_dir build/[level_folder $level]/abstract

# A level's netlist and the SPEF that belongs to its layout, in the order of the flat timing check: sign-off's
# extraction of the corner, then the open extraction that the views were written from, then the router's.
proc level_files {level corner} {
    set folder [level_folder $level]
    set netlist build/$folder/final.v
    if {![file exists $netlist]} {
        error "missing $netlist; the check compares routed levels only"
    }
    foreach candidate [list build/signoff/$folder/parasitics/$corner.spef build/$folder/views.spef \
            build/$folder/final_$corner.spef build/$folder/final.spef] {
        if {[file exists $candidate] && [file mtime $candidate] >= [file mtime $netlist] - 300} {
            return [list $netlist $candidate]
        }
    }
    error "$netlist has no extracted $corner parasitics of its own layout"
}

# Linear interpolation in a one-dimensional Liberty table, held at its end points.
proc lookup {index values x} {
    set last [expr {[llength $index] - 1}]
    if {$x <= [lindex $index 0]} {
        return [lindex $values 0]
    }
    for {set i 1} {$i <= $last} {incr i} {
        set x1 [lindex $index $i]
        if {$x <= $x1 || $i == $last} {
            set x0 [lindex $index [expr {$i - 1}]]
            set y0 [lindex $values [expr {$i - 1}]]
            set y1 [lindex $values $i]
            if {$x > $x1} {
                return $y1
            }
            return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
        }
    }
}

# The rising clock tree path at a clock pin of the view, as {index values}, for min or max.
proc view_tree_path {lib_file clock kind} {
    set stream [open $lib_file]
    set text [read $stream]
    close $stream
    set start [string first "pin(\"$clock\")" $text]
    if {$start < 0} {
        error "$lib_file: no $clock pin"
    }
    set pin_text [string range $text $start [string first "\n    \}" $text $start]]
    set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)}]
    if {![regexp $pattern $pin_text -> template values]} {
        error "$lib_file: no ${kind}_clock_tree_path on $clock"
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]*)"\)}]
    if {![regexp $pattern $text -> index]} {
        error "$lib_file: no index for $template"
    }
    list [split $index ,] [split $values ,]
}

# COMPARISON
# Reads the four result files and judges every pin group. Runs in plain tclsh after the timing sessions.
# An error is the view's figure less the flat one, so a positive error is optimism in the view.
proc shared_outputs {lib_file} {
    set stream [open $lib_file]
    set text [read $stream]
    close $stream
    set shared {}
    foreach {-> pin twin} [regexp -all -inline {pin\("([^"]+)"\) \{[^\}]*?same_signal : "=([^"]+)"} $text] {
        lappend shared $pin $twin
    }
    lsort -unique $shared
}

proc read_results {file name} {
    upvar $name results
    if {![file exists $file]} {
        error "$file is missing"
    }
    set stream [open $file]
    set lines [split [string trim [read $stream]] \n]
    close $stream
    if {[lindex $lines end] ne "done"} {
        error "$file did not run to its end"
    }
    foreach line [lrange $lines 0 end-1] {
        lassign $line check lane pin kind value
        dict set results $check $lane $pin $kind $value
    }
}

if {$side eq "compare"} {
    set failures 0
    foreach name {view flat} {
        set $name {}
        foreach corner {SS FF} {
            if {[catch {read_results $out_dir/${name}_$corner.txt $name} found]} {
                puts "FAIL view accuracy $level: $found"
                exit 1
            }
        }
    }
    set shared [shared_outputs $view_dir/${level}_SS.lib]

    foreach {group pattern} $groups {
        foreach {check corner delay} $checks {
            set rows {}
            foreach lane $instances {
                dict for {pin view_kinds} [dict get $view $check $lane] {
                    if {![llength [lmap one $pattern {expr {[string match $one $pin] ? 1 : [continue]}}]]} {
                        continue
                    }
                    set flat_kinds [dict get $flat $check $lane $pin]
                    if {[lsort [dict keys $view_kinds]] ne [lsort [dict keys $flat_kinds]]} {
                        puts "FAIL $group $check $corner: $lane/$pin has paths of kinds [dict keys $view_kinds] by view and\
                            [dict keys $flat_kinds] $reference"
                        incr failures
                        continue
                    }
                    dict for {kind value} $view_kinds {
                        if {$kind eq "none"} {
                            puts "NOTE $group $check $corner: $lane/$pin has no timed path on either side"
                            continue
                        }
                        set flat_value [dict get $flat_kinds $kind]
                        set error [expr {$value - $flat_value}]
                        # A loop loses the common clock path inside the instance, so only optimism is judged. A
                        # crossing bound ignores clock latency, which the view's arcs hold from its clock pin, so
                        # it is judged by the flat slack. An output whose port net drives other outputs gets
                        # arcs for the twin port unloaded (early) or at its largest load (late), so its optimism is
                        # held to the partition's hold margin and its pessimism is not judged.
                        switch -- [expr {$kind in {loop bound} ? $kind : ($pin in $shared ? "shared" : "exact")}] {
                            loop {
                                set ok [expr {$error <= $bound}]
                                set rule optimism
                            }
                            bound {
                                set ok [expr {$flat_value >= 0}]
                                set rule "$reference slack"
                            }
                            shared {
                                set ok [expr {$error <= $shared_margin}]
                                set rule "shared net"
                            }
                            default {
                                set ok [expr {abs($error) <= $bound}]
                                set rule exact
                            }
                        }
                        dict lappend rows "$kind $rule" [list $ok $error $value $flat_value $lane/$pin]
                    }
                }
            }
            if {![dict size $rows]} {
                puts "FAIL $group $check $corner: no pin of the group is timed"
                incr failures
                continue
            }
            dict for {key items} $rows {
                set failed [lsearch -all -inline -index 0 $items 0]
                set pool [expr {[llength $failed] ? $failed : $items}]
                set worst [lindex [lsort -real -decreasing -index 0 [lmap item $pool {
                    list [expr {abs([lindex $item 1])}] {*}$item}]] 0]
                lassign $worst size ok error value flat_value where
                if {!$ok} {
                    incr failures
                }
                set line [format "%s %s %s %s %s: view %+.1f, %s %+.1f, error %+.1f ps at %s, %d pins" \
                    [expr {$ok ? "PASS" : "FAIL"}] $group $check $corner $key $value $reference $flat_value $error \
                    $where [llength $items]]
                if {[lindex $key 1] ne "exact"} {
                    lassign [lindex [lsort -real -decreasing -index 1 $items] 0] -> most -> -> at
                    append line [format ", most optimistic %+.1f ps at %s" $most $at]
                }
                puts $line
            }
        }
    }

    foreach clock $clocks {
        foreach {check corner delay} $checks {
            set worst ""
            foreach lane $instances {
                set value [dict get $view insertion $lane $clock $delay]
                set flat_value [dict get $flat insertion $lane $clock $delay]
                set error [expr {$value - $flat_value}]
                if {$worst eq "" || abs($error) > abs([lindex $worst 0])} {
                    set worst [list $error $value $flat_value $lane]
                }
            }
            lassign $worst error value flat_value where
            set ok [expr {abs($error) <= $bound}]
            if {!$ok} {
                incr failures
            }
            puts [format "%s %s insertion %s %s: view %.1f, %s %.1f, error %+.1f ps at %s, without derates" \
                [expr {$ok ? "PASS" : "FAIL"}] $clock $delay $corner $value $reference $flat_value $error $where]
        }
    }

    puts "NOTE exact: error within $bound ps either way; optimism: view at most $bound ps optimistic; $reference\
        slack: crossing bound met without the view; shared net: view at most $shared_margin ps optimistic\
        ([join $shared {, }])"
    if {$failures} {
        puts "FAIL view accuracy $level: $failures items"
        exit 1
    }
    puts "PASS view accuracy $level"
    exit 0
}

# TIMING SESSION
# One corner a session, so that no delay of the other corner mixes in.
set corner $::env(VIEW_ACCURACY_CORNER)
set delay [dict get {SS max FF min} $corner]
set check [dict get {SS setup FF hold} $corner]
set view_file $view_dir/${level}_$corner.lib
set lane_view build/[level_folder sova_lane]/abstract/sova_lane_$corner.lib
if {[info exists ::env(VIEW_ACCURACY_CASE)]} {
    puts "applying $::env(VIEW_ACCURACY_CASE)"
    source $::env(VIEW_ACCURACY_CASE)
}
foreach file [list $view_file $lane_view] {
    if {![file exists $file]} {
        error "missing $file"
    }
}

# The top with a port of its own for each port of the top's netlist, around one instance of the top's view.
proc write_wrapper {netlist wrapper} {
    set stream [open $netlist]
    set text [read $stream]
    close $stream
    set declarations [regexp -all -inline -line {^\s*(input|output)\s*(\[\d+:\d+\])?\s*([\w$]+)\s*;} $text]
    if {![llength $declarations]} {
        error "$netlist: no port declarations"
    }
    set names {}
    set lines {}
    set connections {}
    foreach {-> direction range name} $declarations {
        lappend names $name
        lappend lines "  $direction $range $name;"
        lappend connections ".$name\($name\)"
    }
    set stream [open $wrapper w]
    puts $stream "module sova_top_view ([join $names {, }]);"
    puts $stream [join $lines \n]
    puts $stream "  sova_top u_top ([join $connections {, }]);"
    puts $stream endmodule
    close $stream
}

set cell_libs [dict get {SS CHECK_SLOW_LIBS FF CHECK_FAST_LIBS} $corner]
foreach lib [concat $::env($cell_libs) $::env(SLOW_MACRO_LIBS)] {
    read_liberty $lib
}
lassign [level_files sova_top $corner] top_netlist top_spef
if {$level eq "sova_lane"} {
    lassign [level_files sova_lane $corner] lane_netlist lane_spef
    if {$side eq "view"} {
        read_liberty $view_file
        puts "view: $view_file; top $top_netlist, $top_spef"
    } else {
        read_verilog $lane_netlist
        puts "flat: $lane_netlist, $lane_spef; top $top_netlist, $top_spef"
    }
    read_verilog $top_netlist
    link_design sova_top

    # Each side must hold the partition as it says: four Liberty cells, or four linked netlists.
    set hierarchical [llength [lmap lane $instances {
        expr {[get_property [get_cells $lane] is_hierarchical] ? 1 : [continue]}}]]
    if {$hierarchical != ($side eq "flat" ? 4 : 0)} {
        error "$side side: $hierarchical of 4 partition instances linked from the netlist"
    }
} else {
    # The partitions are their own view on both sides.
    read_liberty $lane_view
    if {$side eq "view"} {
        read_liberty $view_file
        write_wrapper $top_netlist $out_dir/sova_top_view.v
        read_verilog $out_dir/sova_top_view.v
        link_design sova_top_view
        puts "view: $view_file around its own ports"
    } else {
        read_verilog $top_netlist
        link_design sova_top
        puts "own: $top_netlist, $top_spef, $lane_view"
    }
}

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc sdc/sova_top.sdc
set_propagated_clock [all_clocks]
if {$level eq "sova_lane" || $side ne "view"} {
    read_spef $top_spef
}
if {$level eq "sova_lane" && $side eq "flat"} {
    foreach lane $instances {
        read_spef -path $lane $lane_spef
    }
}

set stream [open $out_dir/${side}_$corner.txt w]

# SLACK AT EACH PIN
# The worst path across the pin in each of four kinds, which the two sides must agree on:
#   reg    from a register to a register, judged by slack
#   loop   the same, leaving and entering one instance
#   port   from or to a port of the top, whose delay counts from the mean clock arrival; the two sides choose
#          that reference among different registers, or have none, so an output is judged by its arrival and an
#          input by its slack without the arrival at the port
#   bound  a crossing bound, which ignores clock latency
# With the partition's view an input pin is the endpoint of its path, and with the netlist the path runs through.
proc instance_of {name} {
    expr {[regexp {^(u_lane\d)/} $name -> lane] ? $lane : ""}
}

# Early or late arrival of a rising edge at a pin, for one clock.
proc rise_arrival {pin clock delay} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return ""
    }
    expr {$delay eq "max" ? $late : $early}
}

# A path from or to a port, less the arrival at the input port where it starts, from the report of the worst
# clocked path between its ends. Path points are not readable once many paths are held, hence the report.
proc port_path_value {path start end delay} {
    set from_port [expr {[string first / $start] < 0}]
    set to_port [expr {[string first / $end] < 0}]
    if {!$from_port} {
        set arrival [get_property $path arrival]
        return [expr {$delay eq "max" ? -$arrival : $arrival}]
    }
    with_output_to_variable text [list report_checks -from [get_property $path startpoint] \
        -to [get_property $path endpoint] -path_delay $delay -digits 3]
    foreach block [lrange [split [string map [list Startpoint: \x01] $text] \x01] 1 end] {
        if {[string match "*Path Group: path delay*" $block]} {
            continue
        }
        if {[regexp -line {^\s*[-0-9.]+\s+([-0-9.]+) [\^v] \S+ \(in\)$} $block -> port_arrival]
                && [regexp -line {^\s*([-0-9.]+)\s+data arrival time} $block -> arrival]
                && [regexp -line {^\s*([-0-9.]+)\s+slack} $block -> slack]} {
            if {$to_port} {
                set through [expr {$arrival - $port_arrival}]
                return [expr {$delay eq "max" ? -$through : $through}]
            }
            return [expr {$delay eq "max" ? $slack + $port_arrival : $slack - $port_arrival}]
        }
    }
    error "no report of a clocked path from $start to $end"
}

proc path_kinds {paths delay} {
    set found {}
    foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        if {[$path is_path_delay]} {
            set kind bound
            set value [get_property $path slack]
        } elseif {[string first / $start] < 0 || [string first / $end] < 0} {
            set kind port
            set value [port_path_value $path $start $end $delay]
        } elseif {[instance_of $start] ne "" && [instance_of $start] eq [instance_of $end]} {
            set kind loop
            set value [get_property $path slack]
        } else {
            set kind reg
            set value [get_property $path slack]
        }
        if {![dict exists $found $kind] || $value < [dict get $found $kind]} {
            dict set found $kind $value
        }
    }
    return $found
}

proc level_pin {level instance name} {
    expr {$level eq "sova_lane" ? [get_pins $instance/$name] : [get_ports $name]}
}

proc pin_paths {level side instance name delay} {
    set pin [level_pin $level $instance $name]
    set input [expr {[get_property $pin direction] eq "input"}]
    if {$level eq "sova_top"} {
        set option [expr {$input ? "-from" : "-to"}]
    } else {
        set option [expr {$side eq "view" && $input ? "-to" : "-through"}]
    }
    find_timing_paths $option $pin -path_delay $delay -group_path_count 200 -endpoint_path_count 1
}

if {$level eq "sova_lane"} {
    set pins [get_pins u_lane0/*]
} else {
    set pins [concat [all_inputs] [all_outputs]]
}
set names [lsort [lmap pin $pins {
    set name [lindex [split [get_full_name $pin] /] end]
    expr {$name in [concat $clocks scan_en] || [get_property $pin direction] ni {input output} ? [continue] : $name}
}]]

# Port paths are taken again without CRPR, since the common clock path to the reference register differs too.
set measured {}
foreach instance $instances {
    foreach name $names {
        set kinds [path_kinds [pin_paths $level $side $instance $name $delay] $delay]
        dict set measured $instance $name [dict remove $kinds port]
    }
}
set ::sta_crpr_enabled 0
foreach instance $instances {
    foreach name $names {
        set kinds [path_kinds [pin_paths $level $side $instance $name $delay] $delay]
        if {[dict exists $kinds port]} {
            dict set measured $instance $name port [dict get $kinds port]
        }
    }
}
set ::sta_crpr_enabled 1

dict for {instance pins} $measured {
    dict for {name kinds} $pins {
        if {![dict size $kinds]} {
            puts $stream [list $check $instance $name none none]
        }
        dict for {kind value} $kinds {
            puts $stream [list $check $instance $name $kind [format %.2f $value]]
        }
    }
}

# CLOCK INSERTION
# The view's clock tree path, read at the slew that reaches its clock pin, is the delay without derates, as
# are its arcs, which the level above derates. The other side is timed without derates to match, from the clock
# pin to the earliest or latest register.
if {$side ne "view"} {
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
}
foreach instance $instances {
    foreach clock $clocks {
        if {$side eq "view"} {
            set clock_pin [expr {$level eq "sova_lane" ? [get_pins $instance/$clock] : [get_pins u_top/$clock]}]
            lassign [view_tree_path $view_file $clock $delay] index values
            set insertion [lookup $index $values [get_property $clock_pin slew_${delay}_rise]]
        } else {
            set clock_pin [level_pin $level $instance $clock]
            if {$level eq "sova_top"} {
                # The arrival at a port leaves out its driving cell, which the view's table does not hold either,
                # so the top's insertion counts from the one pin that the clock port drives.
                set clock_pin [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == input"]
                if {[llength $clock_pin] != 1} {
                    error "$clock drives [llength $clock_pin] pins, not one"
                }
            }
            set start [rise_arrival $clock_pin $clock $delay]
            set arrivals {}
            foreach pin [all_registers -clock_pins] {
                set cell [get_property [$pin instance] ref_name]
                if {[string match ICG* $cell] || $cell eq "sova_lane"
                        || ($level eq "sova_lane" && [instance_of [get_full_name $pin]] ne $instance)} {
                    continue
                }
                set arrival [rise_arrival $pin $clock $delay]
                if {$arrival ne ""} {
                    lappend arrivals $arrival
                }
            }
            # The top's view counts each partition's registers by the partition's own view, so they are counted
            # here the same way: the arrival at the partition's clock pin and its view's clock tree path.
            if {$level eq "sova_top"} {
                foreach cell [get_cells -filter "ref_name == sova_lane"] {
                    set lane_pin [get_pins -quiet [get_full_name $cell]/$clock]
                    if {![llength $lane_pin]} {
                        continue
                    }
                    set arrival [rise_arrival $lane_pin $clock $delay]
                    if {$arrival eq ""} {
                        continue
                    }
                    lassign [view_tree_path $lane_view $clock $delay] index values
                    lappend arrivals [expr {$arrival + [lookup $index $values [get_property $lane_pin slew_${delay}_rise]]}]
                }
            }
            if {$start eq "" || ![llength $arrivals]} {
                error "$instance: no $clock arrival at its clock pin or its registers"
            }
            set edge [expr {$delay eq "max" ? [tcl::mathfunc::max {*}$arrivals] : [tcl::mathfunc::min {*}$arrivals]}]
            set insertion [expr {$edge - $start}]
        }
        puts $stream [list insertion $instance $clock $delay [format %.2f $insertion]]
    }
}

puts $stream done
close $stream
puts "wrote $out_dir/${side}_$corner.txt"
