# ============================================================================
# cell_overlap.tcl
# Placed cell moved onto another
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
set block [open_layout placed]

set moved ""
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
    continue
  }
  if {$moved eq ""} {
    set moved $inst
    continue
  }
  lassign [$inst getLocation] x y
  $moved setOrient [$inst getOrient]
  $moved setLocation $x $y
  break
}
check_cell_placement
