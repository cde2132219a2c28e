# ============================================================================
# place_release.tcl : top logic pulled into its region, channels opened
# ============================================================================
# The global placer spreads cells out of the held areas by density alone,
# and leaves some beside the registers placed ahead. Each movable cell that
# reaches into a held area is moved to the nearest point of the region
# inside the margin, and is legalized there while the blockages stand.
set pulled 0
lassign [list $held_x1 [$die yMin] $held_x2 $held_y2] x1 y1 x2 y2
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} continue
    set width  [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set new_x [expr {max($x1, min($x2 - $width, [$box xMin]))}]
    set new_y [expr {max($y1, min($y2 - $height, [$box yMin]))}]
    $inst setLocation $new_x $new_y
    incr pulled
}
detailed_placement

foreach blockage $held_blockages {
    odb::dbBlockage_destroy $blockage
}
foreach inst $fixed_insts {
    $inst setPlacementStatus PLACED
}
puts "top region        $pulled cells pulled in from the held areas"
