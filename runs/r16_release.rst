==========================
Run r16: release 1.0
==========================

1. Runs
=======

Run r16 is the release of commit 9c45b15. On one clean clone of that commit, with an empty build
folder and an empty HOME on 15 cores, it ran the three commands below in turn.

==========================================  ==========  ===========================================
Command                                     Time        Result
==========================================  ==========  ===========================================
``make signoff SIGNOFF_FLAGS=--record``     62 min      SIGNOFF PASS, 28 passed, 6 not applicable;
                                                        checks-own PASS
``make handoff``                            2 min       Every view built, its checks pass and its
                                                        five faults are caught
``make release``                            51 min      SIGNOFF PASS, 29 passed, 5 not applicable
==========================================  ==========  ===========================================

``make signoff`` built every stage from synthesis to the GDS, the repair stage included, and
wrote the figures to ``runs/signoff.csv``. They equal those of run r15 on commit 9b7bc59 in
every digit that the file keeps, and the layout picture came out the same, because the commits
between change no layout input and the layout tool runs with a fixed thread count. The
testbench's eleven runs took 23.5 s together (r15: 23.1 s).

Its verdict lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 1021 s
    PASS  ir           2 of 2 items passed, 2275 s
    PASS  drc          3 of 3 items passed, 2779 s
            note: the deck ran on 90 of the die's 450 windows; --seed draws others
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS galliwasp_kgu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    checks-own PASS

``make release`` ran sign-off again on the same build with the release bars, which allow no
open item and count no extra testbench. This configuration has neither. Since the run did not
write the figures, its record check compared them with ``runs/signoff.csv``. Its verdict
lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 3040 s
            note: survivor 12 (all): rtl/sram_1r1w_128x64.sv:17: u_join.u_state.g_context[0].g_slot[0].u_entry_gate.clk inverted at pin rclk of u_join.u_context.g_half[0].u_issue.u_macro
    PASS  drc          3 of 3 items passed, 2998 s
            note: the deck ran on 90 of the die's 450 windows; --seed draws others
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS galliwasp_kgu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release, with no check left out. The record check found the 19
figures within 2% of those that the first command had just written, and every other check gave
the verdict of the first command again. The release bars thus added nothing that failed.

2. Figures
==========

The figures below are sign-off's, but for those marked as the project's own checks.

=================================  ==================
Figure                             r16
=================================  ==================
Setup WNS, SS                      +61.1 ps
Hold WNS, FF, both modes           +15.7 ps
Port skew                          23.1 ps
Static IR drop, VDD and VSS        1.41%, 1.29%
Power at the workload, SS          162.0 mW
DRC, LVS, router markers           0, pass, 0
Placed cells, no taps or fill      65,194
Cell area                          10,949.7 um2
Wire length                        581,003 um
Hold buffers (own check)           4.77%
SLVT share (own check)             6.17%
Utilization (own check)            47.91%
Insertion, clk and ring_clk, SS    334.1, 333.7 ps
Skew, clk, SS (own check)          54.0 ps
Mutants, all and control           29 of 30, 20 of 20
Testbench runs together            23.5 s
=================================  ==================

The placed cells are sign-off's count of standard cells, taps, fill and decap left out, the
cells that the SLVT share also counts. An earlier version of this record labelled the figure as
counted with taps and fill. The utilization is the plan's, on the floorplan's netlist.

The worst paths are those of run r15, described in its record.

3. Hand-off
===========

``make handoff`` wrote every view of the integration notes, section 8, from the final database
of the run. Its checks printed the lines below, shortened.

::

    check_abstract PASS                      19 pin, obstruction and supply items passed
    clock_report PASS                        clk 334.1 ps and ring_clk 333.7 ps at SS
    port_timing PASS                         FF arcs at 0.50 to 0.60 of SS
    PASS sdc_figures func  ss input/setup/clk       reference pin    67.65  figures    67.65
    PASS sdc_figures func  ss output/setup/clk      reference pin   136.91  figures   125.89
    PASS sdc_figures func  ss through/hold/clk      reference pin    14.40  figures    14.40
    fault abstract-edge: caught
    fault abstract-layer: caught
    fault abstract-supply: caught
    fault port-timing: caught
    fault sdc-figures: caught

The SDC read-back gave every input and feed-through class the slack of the block's own
constraints, in both modes at both corners. The register-to-output classes lost 11.0 ps
(``clk``) and 33.0 ps (``ring_clk``) at SS, and 6.5 and 15.4 ps at FF, the reconvergence credit
that the figures cannot carry, and still met their budgets.

4. Not checked
==============

The DRC deck ran on 90 of the 450 windows in each sign-off run. ASAP7 has no LVS deck and no
antenna rules. Paths through the SRAMs, power and IR drop are estimates on the fake SRAM views.
No scan test patterns were generated.
