# ============================================================================
# sdc_reset_unbounded.tcl
# Functional SDC without the core reset's maximum delay
# ============================================================================

# The core reset synchronizer's first stage passes the gate by name only
# while set_max_delay times it

source [file join [file dirname [info script]] load.tcl]
open_layout placed 1

set sdc [edit_sdc $sdc_file $layout_dir/func.sdc {^set_max_delay .*-from \[get_ports rst_n\].*$} {}]
read_sdc_strict $sdc
check_constraint_gaps [file tail $sdc]
