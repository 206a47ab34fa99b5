# A broken floorplan for the floorplan check: the second macro turned to face west, one decision pin moved
# to the west edge, one cell dropped into the read bus strip above the macro row and a supply via put on the
# fourth macro's bars next to its pin edge.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        lappend macros [list [[$inst getBBox] xMin] $inst]
    }
}
set second [lindex [lsort -integer -index 0 $macros] 1 1]
$second setPlacementStatus PLACED
$second setOrient MY
$second setPlacementStatus LOCKED

set pin [lindex [[$block findBTerm det_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm det_valid]]
odb::dbBox_create $pin $layer 0 [$box yMin] 480 [expr {[$box yMin] + $height}]
$pin setPlacementStatus PLACED

foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
        set bounds [$second getBBox]
        $inst setLocation [expr {[$bounds xMin] + 2000}] [expr {[$bounds yMax] + 1080}]
        break
    }
}

set fourth [lindex [lsort -integer -index 0 $macros] 3 1]
set edge [[$fourth getBBox] xMin]
foreach swire [[$block findNet VSS] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] && [$box getBlockVia] ne "NULL" && [$box yMin] > [[$fourth getBBox] yMin]
            && [$box yMax] < [[$fourth getBBox] yMax]} {
            odb::dbSBox_create $swire [$box getBlockVia] [expr {$edge + 80}] [expr {([$box yMin] + [$box yMax]) / 2}] STRIPE
            break
        }
    }
}
