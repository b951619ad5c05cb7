# ============================================================================
# supply_grid_cut.tcl
# Power grid with the M8 straps of VDD removed
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
set block [open_layout pdn]

set removed 0
foreach swire [[$block findNet $power_net] getSWires] {
  foreach box [$swire getWires] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M8"} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
if {$removed == 0} {
  error "no M8 shapes of $power_net"
}
check_supply_grid $power_net -floorplanning
