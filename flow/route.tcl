# ============================================================================
# route.tcl
# Global and detailed routing
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
define_corners ss ff
foreach lib $slow_libs {
  read_liberty -corner ss $lib
}
foreach lib $fast_libs {
  read_liberty -corner ff $lib
}
read_db $layout_dir/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file

source $rc_file
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Pin access of the register files
# ----------------------------------------------------------------------------

# The register file's signal pins on M4 stand 24 nm from its supply stripes
# at the same height. Where a pin lies on an M5 track, the router drops a
# via on it whose M4 enclosure breaks the spacing to the stripe, some 700
# markers a macro. Each such macro moves right until its pins lie between
# the tracks, where the mirrored macros already have them.
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set m5_grid   [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set m5_origin [lindex [$m5_grid getGridX] 0]
set m5_pitch  [expr {[lindex [$m5_grid getGridX] 1] - $m5_origin}]
set wanted    [expr {round($regfile_track_offset * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $regfile_master} {
    continue
  }
  set pin [[$inst findITerm [lindex $regfile_probe_pin 0]] getBBox]
  set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set offset [expr {($centre - $m5_origin) % $m5_pitch}]
  if {$offset != $wanted} {
    set shift [expr {($wanted - $offset + $m5_pitch) % $m5_pitch}]
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $shift}] $y
    $inst setPlacementStatus $status
    incr moved
  }
}
puts "Route: $moved register file macros moved off the M5 tracks"
detailed_placement

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $layout_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design

# Functional mode holds scan_en by case analysis, which keeps the repair off
# the scan enable tree. Its slew is repaired here with the case lifted, with a
# margin for the detailed routes.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $shift_slew_margin
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $layout_dir/congestion_repaired.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The ASAP7 technology LEF carries no antenna rules, so this check is empty
# and no diodes are placed
check_antennas

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $layout_dir/route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1
check_wiring

# The database and DEF are written ahead of extraction, which drops the
# router's patches
write_db  $layout_dir/routed.odb
write_def $layout_dir/routed.def

# ----------------------------------------------------------------------------
# Reports on extracted wires
# ----------------------------------------------------------------------------

extract_parasitics -for_timing
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
foreach scene {ss ff} {
  report_checks -path_delay max -scene $scene -format summary -digits 1
  report_checks -path_delay min -scene $scene -format summary -digits 1
  report_clock_skew -clock clk -scenes $scene -digits 1
  report_clock_latency -clock clk -scenes $scene -digits 1
}
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
