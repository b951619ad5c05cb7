# ============================================================================
# sdc_port_misspelt.tcl
# Functional SDC with a misspelt header port
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
open_layout placed 1

set sdc [edit_sdc $sdc_file $layout_dir/func.sdc \
  {^(set_input_delay .* -max 330 \[get_ports \{)hdr_valid } {\1hdr_vaild }]
read_sdc_strict $sdc
