# ============================================================================
# start.tcl
# Start database of a layout change, timed on extracted wires
# ============================================================================

# Sourced after flow/settings.tcl, with start_db set to the database that
# the change starts from

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $start_db

set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_file
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Base timing on extracted wires
# ----------------------------------------------------------------------------

set rules_file $platform_dir/rcx_patterns.rules
define_process_corner -ext_model_index 0 $rules_file
extract_parasitics -ext_model_file $rules_file
write_spef $layout_dir/base.spef
read_spef $layout_dir/base.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
