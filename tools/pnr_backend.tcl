# The tree builder spends skew on timing unless a limit bounds it, and aims at the slew given here at the
# register and macro clock pins.
set clock_tree_options [list -max_skew $clock_max_skew -max_slew $clock_max_slew]

# After the route, timing is repaired on extracted wires, with new routing and extraction in each round.
set routed_repair [list repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]]
