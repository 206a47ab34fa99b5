# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The platform gives M8 and M9 no resistance, which stops the drop analysis, so they get the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CORE GRID
# Rails on the rows, M5 straps in the spine and the strips, and an M8 and M9 mesh over the whole die, whose M9
# straps are the supply pins. M6 and M7 carry no straps, so they stay free for the crossing buses.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The default via arrays break the V6 spacing rule and fail the stream-out at V8, so both stacks spread their cuts.
# The M5 to M8 stacks keep to a few rows whatever the M8 width. An M6 pad over 0.64 um tall breaks the width
# limit, and a V7 array longer than the V6 array leaves its end cuts without M7 enclosure.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITION GRID
# Each partition's M5 supply pins meet the M8 straps by via stacks through M6 and M7 wherever they cross.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $lane_master
add_pdn_connect -grid partition -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows

pdngen
