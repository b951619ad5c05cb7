# ============================================================================
# macro_off_grid.tcl
# Template SRAM half an M4 pitch off its track grid
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
set block [open_layout floorplan]

set macro [first_macro $block $template_master]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation $x [expr {$y + 24}]
check_macros
