# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5, which are also the partition's supply pins. The top feeds them from M8
# through M6 and M7, so nothing here goes above M5.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# MACRO GRID
# Each macro's supply pins are M4 bars across its width, joined to the core straps that pass over it.
define_pdn_grid -name survivor_memory -voltage_domains CORE -macro -cells $macro_master -halo $macro_halo
add_pdn_connect -grid survivor_memory -layers {M4 M5}

pdngen

# WIDER STRAPS OVER THE MACROS
# A macro draws its current along a span that has no rails, so each M5 strap that crosses a macro is widened.
# M5 takes rectangles only, so the wide box covers the strap's whole length. pdngen draws one width a layer,
# so the wide box is added to the strap's own wiring.
set block [ord::get_db_block]
set strap_layer [[ord::get_db_tech] findLayer M5]
set half [expr {round($macro_strap_width * [$block getDefUnits] / 2)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        lappend macro_boxes [$inst getBBox]
    }
}
set widened 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $strap_layer} {
                continue
            }
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            foreach macro $macro_boxes {
                if {$centre - $half > [$macro xMin] && $centre + $half < [$macro xMax]
                    && [$box yMin] <= [$macro yMin] && [$box yMax] >= [$macro yMax]} {
                    odb::dbSBox_create $swire $strap_layer [expr {$centre - $half}] [$box yMin] \
                        [expr {$centre + $half}] [$box yMax] STRIPE
                    incr widened
                }
            }
        }
    }
}
puts "widened $widened straps over the macros"
