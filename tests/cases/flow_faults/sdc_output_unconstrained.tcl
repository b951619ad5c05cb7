# ============================================================================
# sdc_output_unconstrained.tcl
# Functional SDC without the maximum delay of the result outputs
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
open_layout placed 1

set sdc [edit_sdc $sdc_file $layout_dir/func.sdc \
  {^set_output_delay .* -max 330 \[get_ports \{res_valid .*$} {}]
read_sdc_strict $sdc
check_constraint_gaps [file tail $sdc]
