source $::env(CHECK_SETUP)
source flow/common/design.tcl

read_views $::env(SLOW_CELL_LIBS) $macro_libs
read_db $::env(CHECK_DB)
set_wire_model $routing_layers

# The kit gives one set of wire resistances and capacitances, so the estimate serves every corner.
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
if {![file exists $::env(CHECK_SPEF)]} {
    error "no SPEF written for $::env(CHECK_DB)"
}
puts "wrote $::env(CHECK_SPEF)"
