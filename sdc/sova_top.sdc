if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "sova_top.sdc: unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]

# CLOCKS
# Both clocks run at 100 MHz in scan shift.
# A speed grade gives its functional period in ns, from its sign-off configuration or the flow.
if {[info exists ::SYM_PERIOD_NS]} {
    set functional_period [expr {round(1000 * $::SYM_PERIOD_NS)}]
} elseif {[info exists ::env(SYM_PERIOD_NS)] && $::env(SYM_PERIOD_NS) ne ""} {
    set functional_period [expr {round(1000 * $::env(SYM_PERIOD_NS))}]
} elseif {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    error "[file tail [info script]]: grade $::env(GRADE) gives no SYM_PERIOD_NS"
} else {
    set functional_period 1250
}
set sym_period [expr {$shift ? 10000 : $functional_period}]
# The testbench runs fab_clk at twice the sym_clk period, so a grade whose sym_clk is faster than 800 MHz times
# fab_clk at the bench's period, which is shorter than the specification's 2.5 ns.
if {[info exists ::FAB_PERIOD_NS]} {
    set fab_functional_period [expr {round(1000 * $::FAB_PERIOD_NS)}]
} elseif {[info exists ::env(FAB_PERIOD_NS)] && $::env(FAB_PERIOD_NS) ne ""} {
    set fab_functional_period [expr {round(1000 * $::env(FAB_PERIOD_NS))}]
} else {
    set fab_functional_period 2500
}
set fab_period [expr {$shift ? 10000 : $fab_functional_period}]
puts "[file tail [info script]]: sym_clk functional period $functional_period ps, fab_clk $fab_functional_period ps"
create_clock -name sym_clk -period $sym_period [get_ports sym_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup [expr {$shift ? 75 : 30}] [get_clocks sym_clk]
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks {sym_clk fab_clk}]

# MODE
# Case analysis holds the scan enable in each mode. The scan flops' SI arcs carry no condition on it, so both
# modes time the shift paths as well as the functional ones.
set_case_analysis $shift [get_ports scan_en]

# CROSSINGS
# The clocks are asynchronous. Every path between them is a synchronizer input or held data behind a four-phase
# handshake, and each keeps a bound of one period of the faster clock, counted without clock latency.
set crossing_bound [expr {min($sym_period, $fab_period)}]
# Bound on the sym to fab crossings: counter snapshot, its handshake and the sym reset flag.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks sym_clk] -to [get_clocks fab_clk]
# Bound on the fab to sym crossings: configuration commit, its handshake and the fab reset flag.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks sym_clk]
# No hold check from sym to fab, since asynchronous clocks have no defined edge pair.
set_false_path -hold -from [get_clocks sym_clk] -to [get_clocks fab_clk]
# No hold check from fab to sym, for the same reason.
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks sym_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The survivor memory has only a typical view, so it gets twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# PORT ENVIRONMENT
set sample_inputs [get_ports {rx*_data[*] rx*_valid rx*_frame sym_rst_n}]
set decision_outputs [get_ports {dec*_hard[*] dec*_llr[*] dec*_valid dec*_frame}]
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready fab_rst_n}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
# Drivers name the slow library, so timing views are written with sdc_port_drivers set to 0.
if {![info exists ::sdc_port_drivers] || $::sdc_port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set sym [at_mean_arrival sym_clk]
set fab [at_mean_arrival fab_clk]

# SAMPLE AND DECISION PORTS
set_input_delay {*}$sym -max 500 $sample_inputs
set_input_delay {*}$sym -min 0 $sample_inputs
set_output_delay {*}$sym -max 560 $decision_outputs
set_output_delay {*}$sym -min 0 $decision_outputs

# AHB-LITE PORTS
set_input_delay {*}$fab -max 1250 $bus_inputs
set_input_delay {*}$fab -min 0 $bus_inputs
set_output_delay {*}$fab -max 1250 $bus_outputs
set_output_delay {*}$fab -min 0 $bus_outputs

# SCAN PORTS
# A chain holds registers of one clock, and which chain holds which is fixed by stitching, so every scan port
# carries both clocks and only the clock of its own chain finds paths. The tester keeps 250 ps on each side at
# speed and 2 ns in shift, in every speed grade.
set scan_budget [expr {$shift ? 2000 : 250}]
set_input_delay {*}$sym -max $scan_budget $scan_inputs
set_input_delay {*}$sym -min 0 $scan_inputs
set_input_delay {*}$fab -max $scan_budget -add_delay $scan_inputs
set_input_delay {*}$fab -min 0 -add_delay $scan_inputs
set_output_delay {*}$sym -max $scan_budget $scan_outputs
set_output_delay {*}$sym -min 0 $scan_outputs
set_output_delay {*}$fab -max $scan_budget -add_delay $scan_outputs
set_output_delay {*}$fab -min 0 -add_delay $scan_outputs
