# ============================================================================
# regfile_on_track.tcl
# Register file moved back with its pins on M5 tracks
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
set block [open_layout floorplan]

# Each register file's pins stand 32 nm east of the M5 tracks, so a move
# of 32 nm to the west puts them on the tracks
set macro [first_macro $block $regfile_master]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation [expr {$x - round($regfile_track_offset * [$block getDbUnitsPerMicron])}] $y
check_macros
