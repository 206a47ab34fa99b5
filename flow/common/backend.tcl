# Options of the clock tree that only some tools take come from the tool set-up, and are empty elsewhere.
set clock_tree_options {}
if {[info exists ::env(PNR_BACKEND_OPTIONS)]} {
    source $::env(PNR_BACKEND_OPTIONS)
}

# Technology, cell and macro views, and the Liberty of the slow and the fast corner in one session, for repair
# of setup and hold together. The macro's single view serves both corners.
proc read_corner_views {slow_libs fast_libs macro_libs} {
    # The kit's fast XNOR2 and XOR2 views lack one timing group of the slow ones. Linking warns of each once the
    # design is timed, which would otherwise stop the reading of the constraints.
    suppress_message STA 1122
    define_corners slow fast
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach corner {slow fast} libs [list $slow_libs $fast_libs] {
        foreach lib [concat $libs $macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
}

# Clock latency at every register and macro clock pin, for each corner: mean, spread and extremes of the flops,
# and each macro pin against the flops' mean.
proc report_clock_arrivals {file macro_master} {
    set handle [open $file w]
    foreach corner {slow fast} {
        set flops {}
        foreach pin [all_registers -clock_pins] {
            set cell [get_name [[$pin instance] cell]]
            set latency [pin_latency $pin $corner]
            if {$latency ne "" && $cell ne $macro_master && ![string match ICG* $cell]} {
                lappend flops $latency
            }
        }
        set macros {}
        foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $macro_master"] -filter "is_clock == 1"] {
            lappend macros [list [get_full_name $pin] [pin_latency $pin $corner]]
        }
        if {![llength $flops]} {
            error "no clock latency found at the registers"
        }
        set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
        set low [tcl::mathfunc::min {*}$flops]
        set high [tcl::mathfunc::max {*}$flops]
        puts $handle [format "%-6s flops %5d  mean %6.1f  min %6.1f  max %6.1f  spread %6.1f ps" \
            $corner [llength $flops] $mean $low $high [expr {$high - $low}]]
        foreach item [lsort -index 0 $macros] {
            lassign $item name latency
            if {$latency eq ""} {
                error "no clock reaches $name"
            }
            puts $handle [format "%-6s %-52s %6.1f  against mean %+6.1f ps" $corner $name $latency [expr {$latency - $mean}]]
        }
    }
    close $handle
}

# Mean of the early and late rising arrival at a clock pin, in ps, or empty where no clock arrives.
proc pin_latency {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp {\(sym_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Extracted parasitics for timing, passed through a SPEF file, which every timer reads.
proc extract_for_timing {spef_file} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef_file
    read_spef $spef_file
}

# A buffer on every data input whose net reaches logic directly, next to the pin, so that the outside sees one
# known load. Clock inputs and inputs that already meet only buffers are left as they are.
proc buffer_input_ports {buffer} {
    set block [ord::get_db_block]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports} {
            continue
        }
        set net [$bterm getNet]
        set direct 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set direct 1
            }
        }
        if {!$direct} {
            continue
        }
        set name [regsub -all {\W} [$bterm getName] _]
        set pin [$bterm getBBox]
        set dbu [$block getDefUnits]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]
        insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] -location [list $x $y] \
            -buffer_name port_buffer_$name -net_name port_$name
        incr count
    }
    puts "buffered $count input ports"
}
