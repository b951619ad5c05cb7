# ============================================================================
# place.tcl
# Placement, scan chains, clock trunk and repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] gates.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $layout_dir/pdn.odb
read_sdc_strict $sdc_file
check_constraint_gaps [file tail $sdc_file]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

source $rc_file
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# First global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains and clock trunk
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] clock_trunk.tcl]

add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------------
# Final global placement
# ----------------------------------------------------------------------------

global_placement -incremental -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
global_connect
check_cell_placement
check_supply_pins

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
check_supply_grid $power_net
check_supply_grid $ground_net

# Drop before the clock tree, fed over the M9 straps; each tap buffer still
# drives its whole region, so the drop beside it reads high
analyze_power_grid -net $power_net -source_type STRAPS
analyze_power_grid -net $ground_net -source_type STRAPS

# ----------------------------------------------------------------------------
# Constraint checks on the placed netlist
# ----------------------------------------------------------------------------

# Scan stitching and repair change the netlist, so both modes are checked
# here. Reading shift mode drops the functional constraints of the session.
check_constraint_gaps [file tail $sdc_file]
read_sdc_strict $shift_sdc -mode shift
set_mode shift
check_constraint_gaps [file tail $shift_sdc]

write_db      $layout_dir/placed.odb
write_def     $layout_dir/placed.def
write_verilog -remove_cells [list $tap_master] $layout_dir/placed.v
