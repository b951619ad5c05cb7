# ============================================================================
# supply_pin_open.tcl
# Placed cell with its VDD pin left unconnected
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
set block [open_layout placed]

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
check_supply_pins
