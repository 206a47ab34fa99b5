read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(EXTRACT_LEFS)] {
    read_lef $lef
}

# The timer's units come from a library, and setRC.tcl needs them.
read_liberty [lindex $::env(SLOW_CELL_LIBS) 0]
read_def $::env(EXTRACT_DEF)

# The kit's via resistances, then the kit's extraction rules.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
