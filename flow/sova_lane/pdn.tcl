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

# VIAS AT THE PIN EDGE
# A strap that passes near a macro's pin edge puts its via to a supply bar within 40 nm of the pin ends, the
# deck's M4 tip-to-tip rule, which the router does not hold against the macro. Such vias are removed. The bar
# keeps the vias of the other straps across the macro.
set block [ord::get_db_block]
set reach [expr {round($pin_edge_clearance * [$block getDefUnits])}]
set pin_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        set box [$inst getBBox]
        set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
        lappend pin_edges [list $edge [$box yMin] [$box yMax]]
    }
}
set removed 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {[[$via getBottomLayer] getName] ne "M4"} {
                continue
            }
            foreach pin_edge $pin_edges {
                lassign $pin_edge edge bottom top
                if {[$box xMax] > $edge - $reach && [$box xMin] < $edge + $reach
                    && [$box yMin] >= $bottom && [$box yMax] <= $top} {
                    odb::dbSBox_destroy $box
                    incr removed
                    break
                }
            }
        }
    }
}
puts "removed $removed supply vias at macro pin edges"

# WIDER STRAPS OVER THE MACROS
# A macro draws its current along a span that has no rails, so each M5 strap that crosses a macro is widened.
# M5 takes rectangles only, so the wide box covers the strap's whole length. pdngen draws one width a layer,
# so the wide box is added to the strap's own wiring.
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
