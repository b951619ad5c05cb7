# ============================================================================
# sdc_input_unconstrained.tcl
# Functional SDC without the maximum delay of req_ready
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
open_layout placed 1

set sdc [edit_sdc $sdc_file $layout_dir/func.sdc {^set_input_delay .* -max 420 \[get_ports req_ready\]$} {}]
read_sdc_strict $sdc
check_constraint_gaps [file tail $sdc]
