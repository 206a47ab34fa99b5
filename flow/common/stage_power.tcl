source $::env(POWER_SETUP)
source flow/common/design.tcl

set stage $::env(POWER_STAGE)
set report_file $::env(POWER_REPORT)

# VIEWS AND DATABASE
# Power is priced at the typical corner, as sign-off prices it. The macro has a single, typical view.
read_views $::env(TYPICAL_CELL_LIBS) $macro_libs
read_db $::env(POWER_DB)

# CONSTRAINTS
# From the clock tree on, the port budgets count from the tree's mean arrival, as in the flow's own stages.
if {$stage ni {floorplan place}} {
    set ::clock_tree_built 1
}
read_constraints $sdc_file
if {$stage ni {floorplan place}} {
    set_propagated_clock [all_clocks]
}

# PARASITICS
# Estimated from the placement as the flow's stages estimate them, or read from an extraction when one is given.
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set parasitics "read from $::env(POWER_SPEF)"
} else {
    set_wire_model $routing_layers
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}

# ACTIVITY
# The file gives rates per ns, and the timer counts in its own time unit. Every line must find its pin or port.
set activity_file $::env(POWER_ACTIVITY)
set activity_ns [expr {1e-9 / [sta::unit_scale time]}]
source $activity_file
set handle [open $activity_file]
set expected [regexp -all -line {^set_power_activity } [read $handle]]
close $handle
with_output_to_variable annotation {report_activity_annotation}
set annotated 0
foreach {line source count} [regexp -all -inline -line {^\s*(input|user)\s+(\d+)\s*$} $annotation] {
    incr annotated $count
}
puts "activities set $annotated of $expected"
if {$annotated != $expected} {
    error "[expr {$expected - $annotated}] activities in $activity_file found no pin or port in $::env(POWER_DB)"
}

# POWER BY GROUP
with_output_to_variable power_json {report_power -format json -digits 6}
set groups {Clock clock Sequential sequential Combinational combinational Macro macro Pad pad Total total}
foreach {group label} $groups {
    if {![regexp "\"$group\": \\{(\[^\}\]*)\\}" $power_json -> body]} {
        error "no $group group in the power report"
    }
    foreach part {internal switching leakage total} {
        if {![regexp "\"$part\": (\[-+0-9.eE\]+)" $body -> watts]} {
            error "no $part power of $group in the power report"
        }
        set power($label,$part) [expr {$watts * 1e3}]
    }
    set power($label,added) 0.0
}

# MACRO POWER
# Sign-off adds the specification's power of each memory macro at full rate to the macros' own, outside the
# internal, switching and leakage figures. The figure is read from the limits.
set handle [open $::env(POWER_LIMITS)]
set table ""
set added_note {}
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*\[([^\]]+)\]} $line -> table]} {
        continue
    }
    if {$table eq "power.macro_mw" && [regexp {^\s*(\w+)\s*=\s*([0-9.]+)} $line -> master milliwatts]} {
        set count [llength [get_cells -quiet -filter "ref_name == $master" *]]
        set power(macro,added) [expr {$power(macro,added) + $count * $milliwatts}]
        lappend added_note "$count x $milliwatts mW ($master)"
    }
}
close $handle
if {![llength $added_note]} {
    error "no macro power in $::env(POWER_LIMITS)"
}
set power(total,added) $power(macro,added)
foreach label {macro total} {
    set power($label,total) [expr {$power($label,total) + $power(macro,added)}]
}

# REPORT
set handle [open $report_file w]
puts $handle "stage $stage, database $::env(POWER_DB)"
puts $handle "parasitics $parasitics"
puts $handle "activity $activity_file, $annotated pins and ports"
puts $handle "added to the macros: [join $added_note {, }]"
puts $handle ""
puts $handle [format "%-14s %9s %9s %9s %9s %9s" group internal switching leakage added total]
foreach {group label} $groups {
    if {$label eq "pad" && $power(pad,total) == 0.0} {
        continue
    }
    set row [format "%-14s" $label]
    foreach part {internal switching leakage added total} {
        append row [format " %9.3f" $power($label,$part)]
    }
    puts $handle $row
}
puts $handle "(mW)"
close $handle
puts "wrote $report_file"
