# ============================================================================
# synth.tcl
# Synthesis of Galliwasp-KGU with gatesyn
# ============================================================================

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_DIR)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner (SS, 0.63 V, 100 C) in every threshold class that make lists.
# The first file sets the time unit (ps), so the macros' typical-only views,
# which are in ns, come last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

# Weak cells as the platform bars them. Every flip-flop must have a scan twin
# with the same QN output, so DFFHQx4 goes with the falling-edge, set-reset and
# scan flops; layout swaps DFFHQNx* for SDFHx*.
set_dont_use {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFFHQx4_ASAP7_75t_* DFFL*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* SDF*_ASAP7_75t_*
}

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $top -parameter WINDOW_BYTES=$::env(WINDOW_BYTES) {*}$::env(SYNTH_RTL)

# The top's units stay modules, so that their cells carry the unit's name in
# the flat netlist; their borders are registered. Modules below them are
# flattened, which keeps the names that the constraints use, such as
# u_node.hold_data, inside one level.
set_keep_hierarchy {kgu_intake kgu_template kgu_xbar kgu_format kgu_join kgu_ring}

# Registers pair by name with the RTL for the sign-off register check, also
# where they are constant or equal from reset on.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates are instantiated in the clock_gate wrapper. One whose enable is
# held by a constant would otherwise be removed, so all are kept.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]

# ----------------------------------------------------------------------------
# Synthesis and results
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results                    > $out_dir/results.txt
report_estimate -path_count 4     > $out_dir/estimate.txt
report_checks -path_count 20      > $out_dir/paths.txt
report_cell_usage                 > $out_dir/cell_usage.txt
report_check_types -violators     > $out_dir/electrical.txt
report_self_check                 > $out_dir/self_check.txt

write_netlist -flat -paths $out_dir/$top.v
