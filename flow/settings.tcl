# ============================================================================
# settings.tcl
# Layout settings of Galliwasp-KGU, by stage
# ============================================================================

set top_module     galliwasp_kgu
set layout_dir     [expr {[info exists ::env(LAYOUT_DIR)]     ? $::env(LAYOUT_DIR)     : "build/layout"}]
set synth_netlist  [expr {[info exists ::env(SYNTH_NETLIST)]  ? $::env(SYNTH_NETLIST)  : "build/synth/galliwasp_kgu.v"}]
set sdc_file       [expr {[info exists ::env(SDC_FILE)]       ? $::env(SDC_FILE)       : "constraints/func.sdc"}]
set shift_sdc      [expr {[info exists ::env(SHIFT_SDC_FILE)] ? $::env(SHIFT_SDC_FILE) : "constraints/shift.sdc"}]

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

set platform_dir   $::env(FLOW_HOME)/platforms/asap7
set lib_dir        $platform_dir/lib/NLDM
set tech_lef       $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs      [list \
                     $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                     $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                     $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs     [list \
                     $platform_dir/lef/fakeram_256x128.lef \
                     $platform_dir/lef/fakeregfile_128x64.lef]

set slow_libs {}
foreach vt {RVT LVT SLVT} {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_128x64.lib

set site_name      asap7sc7p5t
set tracks_file    $platform_dir/openRoad/make_tracks.tcl
set rc_file        $platform_dir/setRC.tcl
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICGx*DC*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline frozen with the RTL: die and core boxes in microns (llx lly urx ury)
set die_box             {0 0 293.76 146.88}
set core_box            {2.16 2.16 291.60 144.72}
set core_margin         2.16

# Utilization counts standard cells, with every flip-flop as its scan twin,
# plus macros, over the core area; the netlist must land in this band
set target_utilization  0.48
set utilization_band    0.01
set macro_x_step        0.432
set macro_orientations  {R0 MY}

# Macro groups by master and instance name
set template_master     fakeram_256x128
set regfile_master      fakeregfile_128x64
set context_pattern     {*context*}
set template_count      5
set regfile_count       12

# Offset of the register file pins from the M5 tracks, in microns, that of
# the mirrored macros
set regfile_track_offset 0.032
set regfile_probe_pin    {rdata_out[0]}

# Horizontal layout of the south edge, in microns.  Row pieces under 14 um
# beside a macro get no taps but their end caps.
set edge_band           14.04
set pin_channel         15.12
set group_gap           1.728
set macro_halo          1.08
set ring_gap            19.44
set tapped_row_min      14.0

# Taps within 30 um of every cell along the row
set tap_master          TAPCELL_ASAP7_75t_R
set tap_distance        25

# Pins by edge, as shares of the edge's length
set pin_hor_layer       M4
set pin_ver_layer       M5
set clock_pin_layer     M6
set request_span        {0.06 0.58}
set response_span       {0.62 0.94}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set power_net           VDD
set ground_net          VSS

set rail_width          0.018
set m5_strap            {width 0.12   spacing 0.072 pitch 5.4  offset 2.7}
set m6_strap            {width 0.16   spacing 0.096 pitch 5.4  offset 2.7}
set m7_strap            {width 0.544  spacing 0.48  pitch 5.4  offset 2.7}
set m8_strap            {width 1.8    spacing 3.6   pitch 10.8 offset 5.4}
set m9_strap            {width 1.8    spacing 3.6   pitch 10.8 offset 5.4}
set macro_m5_strap      {width 0.312  spacing 0.12  pitch 2.16 offset 0.54}
set cut_pitch_m6_m7     {0.34 0.08}
set cut_pitch_m8_m9     0.114
set m8_resistance       8.4e-3
set m9_resistance       8.9e-3

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Synchronizer flops keep their RTL names: first_stage, then q
set scan_chain_count      8
set synchronizer_pattern  {*first_stage*}
set lockup_cell           DLLx1_ASAP7_75t_R
set scan_buffer           BUFx4f_ASAP7_75t_R
set scan_leaf_fanout      32
set scan_tile_um          27.0

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------

set trunk_buffer        BUFx12f_ASAP7_75t_L
set tap_columns         4
set tap_rows            2

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set signal_layers       M2-M7
set clock_layers        M4-M7
set place_density       0.60
set setup_margin        0.0

# The reset pins reach the first stages of their synchronizers under
# set_max_delay alone, which check_setup lists as unconstrained
set max_delay_only_inputs    {rst_n ring_rst_n}
set max_delay_only_endpoints {
  u_core_reset_sync.first_stage*/D
  u_ring.u_cfg_reset_sync.first_stage*/D
  u_ring.u_ring_reset_sync.first_stage*/D
}

# ============================================================================
# Clock tree, routing and finishing
# ============================================================================

# ----------------------------------------------------------------------------
# Fast corner views
# ----------------------------------------------------------------------------

set fast_libs {}
foreach vt {RVT LVT SLVT} {
  lappend fast_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
lappend fast_libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_128x64.lib
set shift_sdc_file [expr {[info exists ::env(SHIFT_SDC_FILE)] ? $::env(SHIFT_SDC_FILE) : "constraints/shift.sdc"}]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_buffers       {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer   BUFx12f_ASAP7_75t_L
set clock_wire_layer    M5
set clock_max_skew      50
set tap_net_pattern     clk_tap_*
set macro_clock_pins    {clk wclk rclk}

# Registers behind one clock gate before the gate is copied, and the gate
# that drives them without a tree
set clock_gate_fanout   8
set clock_gate_cell     ICGx3_ASAP7_75t_L

# Macro clock pins lead the mean flip-flop arrival by this window (ps)
set macro_lead_min      20
set macro_lead_max      30
set macro_clock_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set macro_clock_buffer  BUFx4f_ASAP7_75t_L
set macro_buffer_delay  55
set macro_clock_gates   {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set macro_clock_gate    ICGx3_ASAP7_75t_L
set macro_gate_delay    60
set macro_candidates    6
set macro_rounds        3
set macro_size_step     10

# Hold slack kept in hand at placement and global route (ps); extraction
# took up to 12 ps of it
set hold_margin         10

# ring_clk root delay, to within this gap of the clk mean (ps)
set ring_delay_cell     BUFx2_ASAP7_75t_R
set ring_clock_gap      15
set ring_delay_limit    30

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Global routing capacity held back for the detailed router, by layer. M6
# keeps less back because its crossings over the result banks, between the
# power straps, are the only edges that overflowed at 0.25 and 0.15.
set route_adjustments   {M2-M7 0.25 M6 0.10}

# ----------------------------------------------------------------------------
# Post-route repair
# ----------------------------------------------------------------------------

# Hold slack aimed for on extracted wires (ps). Sign-off read the worst
# hold endpoints up to 1.2 ps worse than this extraction on the same layout,
# and the chip's flat timing reads hold 4 to 6 ps worse again.
set eco_hold_margin     16

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Each threshold flavour has its own implant, so gaps take fillers of all three
set filler_cells        {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                         FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Slew margin of the scan enable tree's repair in shift mode (percent)
set shift_slew_margin   15
