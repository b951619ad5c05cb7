# ============================================================================
# func.sdc
# Functional mode constraints of Galliwasp-KGU
# ============================================================================

# Times in ps and capacitances in fF, the units of the ASAP7 Liberty files.
# The flow reads this file again once the clock tree is built, with
# clock_tree_built set to 1: clocks are then propagated and port budgets
# count from the mean clock arrival at the registers.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 833   [get_ports clk]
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

# Functional mode holds scan shift off, so the scan multiplexers pass data
# and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Core interfaces on clk
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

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

# Scan ports carry nothing while scan_en is 0. They get the header budget so
# that the chain ends stay timed in this mode.
set_input_delay  {*}$core_clock -max 330 [get_ports {scan_in[*]}]
set_input_delay  {*}$core_clock -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 330 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -min 0   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# ----------------------------------------------------------------------------
# Register ring on ring_clk
# ----------------------------------------------------------------------------

set ring_clock [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_clock -max 4500 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring_clock -min 0    [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_clock -max 4500 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -min 0    [get_ports {ring_out_valid ring_out_data[*]}]

# The last scan chain ends on the ring_clk flip-flops, behind its lockup
# latch, so its output takes the scan budget on ring_clk
set_output_delay {*}$ring_clock -max 330  [get_ports {scan_out[7]}]
set_output_delay {*}$ring_clock -min 0    [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------

# Each crossing is bounded to one core period without clock latency, and
# hold is not checked across it. 833 ps is far below the time that the
# receiving logic allows, and it leaves a full period for the offset between
# the two clock trees.

# Request toggle, ring_clk to its synchronizer on clk. The handshake's round
# trip of 30 ns counts on the first stage seeing a change within one core
# period.
set_max_delay 833 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_cells -hierarchical *u_request_sync.first_stage*]
set_false_path -hold                    -from [get_clocks ring_clk] -to [get_cells -hierarchical *u_request_sync.first_stage*]

# Hold register, ring_clk, to the core's line register and write request.
# The hold register is loaded on the ring_clk edge that flips the request
# toggle and stays stable until the acknowledge returns. The core loads it at
# least two clk edges after the toggle reaches the first stage, so one core
# period bounds it with a period to spare.
set_max_delay 833 -ignore_clock_latency -from [get_cells -hierarchical *u_node.hold_*] -to [get_clocks clk]
set_false_path -hold                    -from [get_cells -hierarchical *u_node.hold_*] -to [get_clocks clk]

# Acknowledge toggle, clk to its synchronizer on ring_clk
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_cells -hierarchical *u_ack_sync.first_stage*]
set_false_path -hold                    -from [get_clocks clk] -to [get_cells -hierarchical *u_ack_sync.first_stage*]

# Drop and timeout counts in Gray code, clk to their synchronizers on
# ring_clk. A count can step on every clk edge, so its bits must reach the
# first stage within one core period of each other for a sample to read
# either the old or the new value.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_cells -hierarchical {*u_drop_count_sync.first_stage* *u_timeout_count_sync.first_stage*}]
set_false_path -hold                    -from [get_clocks clk] -to [get_cells -hierarchical {*u_drop_count_sync.first_stage* *u_timeout_count_sync.first_stage*}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both reset pins are asynchronous and enter two-flop synchronizers, which
# then act synchronously. Each pin is bounded to one core period up to its
# first stages, and hold is not checked from it.

# Core reset into its synchronizer on clk
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells -hierarchical *u_core_reset_sync.first_stage*]
set_false_path -hold                    -from [get_ports rst_n]

# Ring reset into its synchronizers on ring_clk and clk. With this bound the
# core copy asserts within three clk cycles of the pin.
set_max_delay 833 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_cells -hierarchical {*u_ring_reset_sync.first_stage* *u_cfg_reset_sync.first_stage*}]
set_false_path -hold                    -from [get_ports ring_rst_n]
