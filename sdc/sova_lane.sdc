if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "sova_lane.sdc: unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]

# CLOCK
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
puts "[file tail [info script]]: sym_clk functional period $functional_period ps"
set sym_period [expr {$shift ? 10000 : $functional_period}]
create_clock -name sym_clk -period $sym_period [get_ports sym_clk]
set_clock_uncertainty -setup [expr {$shift ? 75 : 30}] [get_clocks sym_clk]
set_clock_uncertainty -hold 8 [get_clocks sym_clk]

# MODE
# Case analysis holds the scan enable in each mode. The scan flops' SI arcs carry no condition on it, so both
# modes time the shift paths as well as the functional ones.
set_case_analysis $shift [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The survivor memory has only a typical view, so it gets twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# PORT ENVIRONMENT
set data_inputs [get_ports {rst_n smp_* cfg_* scan_in[*]}]
set data_outputs [all_outputs]
# Drivers name the slow library, so the timing views of the abstract are written with sdc_port_drivers set to 0.
if {![info exists ::sdc_port_drivers] || $::sdc_port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {sym_clk scan_en}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
}
set_load 5 $data_outputs

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set spine [at_mean_arrival sym_clk]

# A spine register drives every input and captures every output, so each path across the pin runs between two
# registers. The spine keeps 60% of the functional period (750 ps at 800 MHz), in both modes. An input changes
# no sooner than the fastest clock-to-output of a spine register at FF, 24.8 ps.
set spine_share [expr {round(0.6 * $functional_period)}]
set_input_delay {*}$spine -max $spine_share $data_inputs
set_input_delay {*}$spine -min 20 $data_inputs
set_output_delay {*}$spine -max $spine_share $data_outputs
set_output_delay {*}$spine -min 0 $data_outputs
