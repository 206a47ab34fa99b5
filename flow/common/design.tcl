# Options that only some place-and-route tools take come from the tool set-up, and are empty elsewhere.
set placement_options {}
set design_repair_options {}
set setup_repair_options {}
if {[info exists ::env(PNR_OPTIONS)]} {
    source $::env(PNR_OPTIONS)
}

# Technology, cell and macro views, and the Liberty of one corner (macros last).
proc read_views {cell_libs macro_libs} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib [concat $cell_libs $macro_libs] {
        read_liberty $lib
    }
}

# Wire parasitics of the kit, and the signal layers that estimates and routing may use.
proc set_wire_model {routing_layers} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal $routing_layers -clock $routing_layers
}

# A warning while the constraints are read is most often a pattern that matched nothing, so it stops the run.
proc read_constraints {sdc_file} {
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc_file} message]
    set text [utl::teeStringEnd]
    if {$failed} {
        error "$sdc_file: $message"
    }
    set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $text]
    if {[llength $warnings]} {
        error "$sdc_file: [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
}

proc write_stage {build_dir stage} {
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
    write_verilog $build_dir/$stage.v
    write_sdc $build_dir/$stage.sdc
}
