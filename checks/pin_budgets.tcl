set run $::env(PIN_BUDGETS_RUN)
set corner $::env(PIN_BUDGETS_CORNER)
set out_file $::env(PIN_BUDGETS_OUT)
set delay [dict get {SS max FF min} $corner]

# INPUTS
# The partition's sign-off run: its netlist, its extraction of the corner and the constraints that it wrote for
# the functional mode.
set netlist $run/sova_lane/final.v
set spef $run/signoff/sova_lane/parasitics/$corner.spef
set sdc $run/signoff/sova_lane/timing/func/$corner/effective.sdc
foreach file [list $netlist $spef $sdc] {
    if {![file exists $file]} {
        error "missing $file"
    }
}

set cell_libs [dict get {SS CHECK_SLOW_LIBS FF CHECK_FAST_LIBS} $corner]
foreach lib [concat $::env($cell_libs) $::env(SLOW_MACRO_LIBS)] {
    read_liberty $lib
}
read_verilog $netlist
link_design sova_lane
read_spef $spef

# Sign-off writes its constraints in ns and fF, and the kit's Liberty counts in ps.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $sdc
puts "session $corner: $netlist, $spef, $sdc"

# WORST PATH FROM EACH INPUT
# One path to each endpoint that the input reaches, so that every input path that sign-off lists can be found.
set stream [open $out_file.part w]
foreach port [lsort -dictionary [lmap port [all_inputs] {get_full_name $port}]] {
    if {$port in {sym_clk scan_en}} {
        continue
    }
    set paths [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $paths]} {
        puts $stream [list $port none none]
        continue
    }
    foreach path $paths {
        puts $stream [list $port [get_full_name [get_property $path endpoint]] \
            [format %.4f [expr {[get_property $path slack] * 1e3}]]]
    }
}
puts $stream done
close $stream
file rename -force $out_file.part $out_file
puts "wrote $out_file"
