# ============================================================================
# sdc_cell_misspelt.tcl
# Shift-mode SDC with a misspelt synchronizer pattern
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
open_layout placed 1

set sdc [edit_sdc $shift_sdc $layout_dir/shift.sdc \
  {\*u_core_reset_sync\.first_stage\*} {*u_core_reset_synch.first_stage*}]
read_sdc_strict $sdc -mode shift
