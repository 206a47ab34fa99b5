set placement_options {-random_seed 1}
set design_repair_options {-case_ports}
