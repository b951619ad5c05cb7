# ============================================================================
# reroute.tcl
# Routes of a layout change, its database and reports
# ============================================================================

# Sourced after eco/start.tcl and the change, with stage_name, stage_db and
# the dictionary touched_nets of start nets whose pins changed

dict for {name net} $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $layout_dir/congestion_$stage_name.rpt
detailed_route -output_drc $layout_dir/${stage_name}_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1
source $::env(ROUTE_CHECKS)

write_db $stage_db

# ----------------------------------------------------------------------------
# Reports on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rules_file
write_spef $layout_dir/$stage_name.spef
read_spef $layout_dir/$stage_name.spef
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
