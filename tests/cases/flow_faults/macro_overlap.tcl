# ============================================================================
# macro_overlap.tcl
# Result bank moved onto its neighbour
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
set block [open_layout floorplan]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $regfile_master && ![string match $context_pattern [$inst getName]]} {
    lappend banks $inst
  }
}
set moved [lindex $banks 1]
lassign [[lindex $banks 0] getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + round($macro_x_step * [$block getDbUnitsPerMicron])}] $y
check_macros
