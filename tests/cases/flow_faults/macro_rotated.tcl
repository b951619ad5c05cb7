# ============================================================================
# macro_rotated.tcl
# Register-file macro turned by 180 degrees
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
set block [open_layout floorplan]

set macro [first_macro $block $regfile_master]
set box [$macro getBBox]
set corner [list [$box xMin] [$box yMin]]
$macro setPlacementStatus PLACED
$macro setOrient R180

# Back onto its old footprint, so that only the orientation is wrong
set box [$macro getBBox]
lassign [$macro getLocation] x y
$macro setLocation [expr {$x + [lindex $corner 0] - [$box xMin]}] [expr {$y + [lindex $corner 1] - [$box yMin]}]
check_macros
