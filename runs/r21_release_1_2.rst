====================================
Run r21: release 1.2, spare islands
====================================

1. Runs
=======

Run r21 ran on one clean clone of commit 707fd51 with an empty build folder and an empty HOME,
on 15 cores. The commands and their results are listed below.

==========================================  ==========  ==================================================
Command                                     Time        Result
==========================================  ==========  ==================================================
``make signoff SIGNOFF_FLAGS=--record``     30.5 min    Releases 1.0 and 1.1 rebuilt, both ``final.def``
                                                        files equal; SIGNOFF PASS on release 1.2, 30
                                                        passed, 4 not applicable; own checks passed
``make handoff``                            62 s        Views of release 1.2 and the spare report, every
                                                        view check passed, five faults caught
``make release``                            27.7 min    SIGNOFF PASS, 31 passed, 3 not applicable
``signoff run ... --only drc --seed 2``     20.2 min    DRC passed on another draw of 90 windows
``signoff run ... --only drc --seed 3``     20.8 min    DRC passed on another draw of 90 windows
==========================================  ==========  ==================================================

``make release`` and the two DRC draws, one after the other, ran side by side on the build that
``make signoff`` left, after ``make handoff``.

``make signoff`` built release 1.0 from synthesis to the GDS and release 1.1 by the ECO, and
``sha256sum --check`` found both ``final.def`` files equal, byte for byte, to those of runs r16
and r18 (``runs/release_layouts.sha256``). It then ran the spare stage on release 1.1's
repaired database, fill and GDS, drew the layout pictures, signed off release 1.2 and ran the
project's own checks on its database, and wrote the figures to ``runs/signoff.csv``. The
verdict lines::

    build/layout/final.def: OK
    build/eco1/layout/final.def: OK
    Spares: 45 islands, 945 cells added
    Spares: 5901 start registers on leaves of clock buffers
    Spares: 90 spare clock pins on 50 leaf nets
    PASS  frozen       6 of 6 items passed, 232 s
            note: clock_tree: frozen.except allows 90 changes
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS galliwasp_kgu_spares: 30 passed; not applicable: antenna, rebuilt, levels, record
    checks-own PASS
    115 passed, 0 failed
    235 passed, 0 failed
    check_spares PASS

The own checks were the scan shift simulation through all eight chains of the final netlist
(1,889 to 1,891 flip-flops each), the four-state reset simulation, the clock report at SS and
FF, the hold-buffer share, the SLVT share, the utilization, the floorplan check (115 items) and
the spare report (235 items).

2. Release 1.1 and release 1.2
==============================

The figures below are sign-off's, but for those marked as the project's own checks. Release 1.1's
come from run r18.

===========================================  ==============  ==============
Figure                                       Release 1.1     Release 1.2
===========================================  ==============  ==============
Cells added, removed, resized, moved         -               945, 0, 0, 0
Nets routed again                            -               273
Placed cells, no taps or fill                65,666          66,611
Cell area                                    11,027 um2      11,141 um2
Utilization, placed (own)                    52.40%          52.67%
Worst setup, SS (func)                       +36.0 ps        +35.9 ps
Worst hold, FF (func and shift)              +15.7 ps        +15.7 ps
Port skew                                    23.1 ps         23.1 ps
Clock skew, sign-off's figure                -               46.2 ps
IR drop VDD, VSS                             1.41%, 1.29%    1.41%, 1.29%
Power at the workload (estimate)             162.4 mW        162.5 mW
Leakage at SS                                3.0 mW          3.0 mW
DRC, LVS, router markers                     0, pass, 0      0, pass, 0
Mutants, control mutants                     29/30, 20/20    29/30, 20/20
clk insertion, skew at SS (own)              334.2, 54.1 ps  334.2, 54.0 ps
ring_clk insertion, skew at SS (own)         333.7, 6.2 ps   333.8, 6.2 ps
Hold buffers, SLVT share (own)               4.74%, 6.78%    4.69%, 6.69%
Scan chains (own)                            1,889 to 1,891  1,889 to 1,891
===========================================  ==============  ==============

The 945 cells are 45 islands of 18 spares and three tie cells. The nets routed again are the
135 tie nets, the 50 leaf nets that gained a spare clock pin and the nets whose wires the router
moved beside them. The hold-buffer and SLVT shares fall because the spares add area and cells,
all RVT, and no buffer. The worst setup path is release 1.1's parity bypass into
``req_parity_q`` (sign-off's report, times in ns)::

    0.2973 ^ u_xbar.key[229]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.6303 v eco1_parity_0_114/Y (XOR2x1_ASAP7_75t_SL)
    0.9225 v eco1_parity_8_0/Y (XOR2x1_ASAP7_75t_SL)
    1.0366 v eco1_u_format._12959_/Y (AO32x1_ASAP7_75t_R)
    1.0368   data arrival time

The worst hold at FF is release 1.0's scan path into ``u_intake``'s header buffer, +15.7 ps in
both modes. The 90 spare flip-flops add 88 ``clk`` and 2 ``ring_clk`` sinks; the earliest
``clk`` arrival at SS stays at 239.7 ps and the skew at 54.0 ps, where run r20, with spares
above the clock gates, read 228.1 and 62.8 ps.

3. The islands
==============

The spare report of this run's final DEF lists 45 islands, 810 spares and 135 tie cells, every
spare input on its island's tie nets (7 to 19 pins each, 1.7 to 6.4 um of half perimeter), every
output open and every spare clock pin on a leaf net. The worst distance from each unit's cells to the
nearest spare of each type, centre to centre, is listed below against the plan's reach of 40 um.

=====================  ======  ==========  ==========================
Unit                   Cells   Reach (um)  Farthest cell
=====================  ======  ==========  ==========================
Header intake          3,624   29.94       ``u_intake.meta_in_q[22]``
Key crossbar           13,071  31.94       ``u_xbar._22577_``
Template read          1,592   29.75       ``u_template.line_meta[51]``
Request formatter      8,943   32.02       ``u_format.g_entry[6].data_q[325]``
Join unit              20,516  33.45       ``u_join.spare_data_q[2]``
Context store          261     24.79       a context macro's clock buffer
Ring node              2,707   32.53       ``u_ring.u_core.lookup_enable[81]``
Clock tree and repair  14,952  33.43       a port buffer, ``input8611``
=====================  ======  ==========  ==========================

The lines of the spare report for one island and for the reach::

    PASS island 22 clocks: 2 spare clock pins: spare_22_16 on clknet_leaf_12_ring_clk (7 start sinks), spare_22_17 on clknet_leaf_19_ring_clk (17 start sinks)
    PASS island 22 outputs: 18 of 18 outputs open
    PASS reach join: 33.45 um worst over 14 masters (OR2x2_ASAP7_75t_R from u_join.spare_data_q[2]$_DFF_P_), 20516 standard cells, limit 40 um
    INFO worst reach: 33.45 um in unit join, limit 40 um

4. Hand-off, release and DRC
============================

``make handoff`` wrote every view of release 1.2 into ``build/spares/handoff/``, with the spare
report as ``spare_report.txt``. The abstract check passed 19 items, the port figures of the
timing views passed (1,506 clock-to-output arcs, FF at 0.50 to 0.60 of SS), the SDC files read
back at their corners passed in both modes, and the five faults of the views were caught. The
clock summary, port figures and arrivals of the integration notes, sections 4.1, 4.2 and 8.1,
are this run's.

``make release`` ran every check of release 1.2 again with the release bars. The record check
compared the figures with the ones just written, and the report marks the run as a release with
no check left out::

    PASS  faults       1 of 1 items passed, 166 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS galliwasp_kgu_spares: 31 passed; not applicable: antenna, rebuilt, levels

The DRC deck ran on 90 windows in sign-off's own draw and in each of the draws with ``--seed 2``
and ``--seed 3``, each with its own output folder, and passed in all three. By the window
positions read from their GDS files, the three draws cover 184 of the die's 450 windows;
the other windows were not checked. The release bars' draw took the same windows as
sign-off's. The 96,323 markers of sign-off's draw lie in the 14 rules that
stock blocks of the kit also break, and were not judged.

5. Not run
==========

``make signoff-1.1``, ``make signoff-1.0``, ``make handoff-1.1``, ``make handoff-1.0`` and the
older releases' release bars were not run on this build; their sign-offs, views and release
bars stand as runs r18 and r16 made them, on the same ``final.def`` files. No test patterns
were generated.
