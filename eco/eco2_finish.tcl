# ============================================================================
# eco2_finish.tcl
# Database, netlist and timing of release 1.3
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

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
read_def $layout_dir/final.def

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Wiring and placement
# ----------------------------------------------------------------------------

source $::env(ROUTE_CHECKS)
check_placement -verbose

# The database read back from the DEF takes the LEF's layer resistance, so
# the layer settings of the earlier stages are set before it is written, as
# the hand-off extraction reads them from it
source $rc_file
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

# Wire length of each net routed again
set dbu [$block getDbUnitsPerMicron]
set touched_file [open $layout_dir/touched_nets.txt]
foreach name [split [string trim [read $touched_file]] "\n"] {
  set net [$block findNet $name]
  puts [format "ECO 2 net: %-22s %3d pins %7.2f um" $name [llength [$net getITerms]] \
          [expr {[[$net getWire] getLength] / double($dbu)}]]
}
close $touched_file

write_db      $layout_dir/final.odb
write_verilog -remove_cells [concat $tap_master $filler_cells] $layout_dir/final.v

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_file

set rules_file $platform_dir/rcx_patterns.rules
define_process_corner -ext_model_index 0 $rules_file
extract_parasitics -ext_model_file $rules_file
write_spef $layout_dir/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $layout_dir/final.spef
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The new paths: into the spare tree from the TIMEOUT registers, and from the
# tree into the gated timer stage
set gated_stage [get_pins -of_objects [get_nets timer_ready2_next] -filter "direction == input"]
report_checks -through [get_nets timeout_nonzero] -path_delay max -corner ss \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -through [get_nets timeout_nonzero] -path_delay min -corner ff -digits 1
report_checks -to $gated_stage -path_delay max -corner ss -digits 1
report_checks -to $gated_stage -path_delay min -corner ff -digits 1
report_net -digits 1 timeout_nonzero

# The compare paths from the TIMEOUT registers, whose QN nets gained a pin
set compare_ends [get_pins u_join.expired_q*/D]
report_checks -from [get_cells u_ring.u_core.timeout*] -to $compare_ends -path_delay max -corner ss -digits 1
report_checks -from [get_cells u_ring.u_core.timeout*] -to $compare_ends -path_delay min -corner ff -digits 1
