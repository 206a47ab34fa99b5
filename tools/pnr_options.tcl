set placement_options {-random_seed 1}
set design_repair_options {-case_ports}
# Setup repair changes only the cells of failing paths. Left to itself it ends by sizing every cell together once
# its own steps stall, which at the top's tree stage swapped 589 cells to SLVT for one endpoint 4 ps short of aim.
set setup_repair_options {-few_cells}
