# ============================================================================
# shift.sdc
# Scan shift mode constraints of Galliwasp-KGU
# ============================================================================

# Times in ps and capacitances in fF. Both clock pins take the one 100 MHz
# tester clock, so the two clocks are timed together and the crossings of
# functional mode need no exception here. The flow reads this file again
# with clock_tree_built set to 1, as it does the functional one.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode holds scan_en high: every scan flip-flop takes its scan input and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# 2 ns each way against the 10 ns tester clock
set_input_delay  {*}$core_clock -max 2000 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_clock -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0    [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Core interfaces on clk, with their functional budgets
# ----------------------------------------------------------------------------

# Header, west edge
set_input_delay  {*}$core_clock -max 330 [get_ports {hdr_valid hdr_data[*] hdr_first hdr_last hdr_meta[*] hdr_profile[*]}]
set_input_delay  {*}$core_clock -min 0   [get_ports {hdr_valid hdr_data[*] hdr_first hdr_last hdr_meta[*] hdr_profile[*]}]
set_output_delay {*}$core_clock -max 330 [get_ports hdr_ready]
set_output_delay {*}$core_clock -min 0   [get_ports hdr_ready]

# Requests, north edge
set_output_delay {*}$core_clock -max 420 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$core_clock -min 0   [get_ports {req_valid req_data[*]}]
set_input_delay  {*}$core_clock -max 420 [get_ports req_ready]
set_input_delay  {*}$core_clock -min 0   [get_ports req_ready]

# Responses, north edge
set_input_delay  {*}$core_clock -max 420 [get_ports {rsp_valid rsp_data[*]}]
set_input_delay  {*}$core_clock -min 0   [get_ports {rsp_valid rsp_data[*]}]

# Merged results, east edge
set_output_delay {*}$core_clock -max 330 [get_ports {res_valid res_data[*] res_status[*]}]
set_output_delay {*}$core_clock -min 0   [get_ports {res_valid res_data[*] res_status[*]}]
set_input_delay  {*}$core_clock -max 330 [get_ports res_ready]
set_input_delay  {*}$core_clock -min 0   [get_ports res_ready]

# ----------------------------------------------------------------------------
# Register ring on ring_clk
# ----------------------------------------------------------------------------

set ring_clock [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_clock -max 4500 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring_clock -min 0    [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_clock -max 4500 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -min 0    [get_ports {ring_out_valid ring_out_data[*]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both reset pins stay asynchronous in this mode and keep the functional
# bound of one core period up to their synchronizers' first stages.

# Core reset into its synchronizer on clk
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells -hierarchical *u_core_reset_sync.first_stage*]
set_false_path -hold                    -from [get_ports rst_n]

# Ring reset into its synchronizers on ring_clk and clk
set_max_delay 833 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_cells -hierarchical {*u_ring_reset_sync.first_stage* *u_cfg_reset_sync.first_stage*}]
set_false_path -hold                    -from [get_ports ring_rst_n]
