# Removes the row sites inside a box, so that neither taps nor cells go there, and keeps the pieces of each
# row on either side.
proc cut_rows_in {left bottom right top} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set box_left [expr {round($left * $dbu)}]
    set box_right [expr {round($right * $dbu)}]
    set box_bottom [expr {round($bottom * $dbu)}]
    set box_top [expr {round($top * $dbu)}]
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds yMax] <= $box_bottom || [$bounds yMin] >= $box_top
            || [$bounds xMax] <= $box_left || [$bounds xMin] >= $box_right} {
            continue
        }
        set site [$row getSite]
        set width [$site getWidth]
        lassign [$row getOrigin] x y
        set name [$row getName]
        set orient [$row getOrient]
        set count [$row getSiteCount]
        odb::dbRow_destroy $row
        set before [expr {($box_left - $x) / $width}]
        if {$before > 0} {
            odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $before $width
        }
        set first_after [expr {($box_right - $x + $width - 1) / $width}]
        if {$first_after < $count} {
            odb::dbRow_create $block ${name}_east $site [expr {$x + $first_after * $width}] $y $orient \
                HORIZONTAL [expr {$count - $first_after}] $width
        }
    }
}
