====================================
Run r18: release 1.1, request parity
====================================

1. Runs
=======

Run r18 ran on one clean clone of commit ca81fe6 with an empty build folder and an empty HOME,
on 15 cores. ``make signoff SIGNOFF_FLAGS=--record`` built release 1.0 from synthesis to the
GDS, signed it off and ran the project's own checks on it, then applied the ECO's patches,
synthesized the patched copy, ran the ECO stage and the base's repair, fill and GDS stages on
the ECO's folder, signed off release 1.1 and ran the own checks on it. It took 112 minutes and
wrote both configurations' figures to ``runs/signoff.csv``. ``make handoff`` then wrote the
views of release 1.1 in 96 s, and ``make release`` ran the release bars of release 1.1 on the
same build.

The verdict lines of the two sign-offs::

    SIGNOFF PASS galliwasp_kgu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    checks-own PASS
    PASS  frozen       6 of 6 items passed, 734 s
            note: clock_tree: frozen.except allows 9 changes
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       1 of 1 items passed, 143 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS galliwasp_kgu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
    checks-own PASS

Release 1.0 was rebuilt byte for byte: its ``final.def`` equals the one of the build whose
figures run r16 recorded, and its sign-off figures equal run r16's (setup +61.1 ps, hold +15.7
ps, power 161.95 mW). The floorplan check on the ECO's final layout and chain list passed 115
items.

2. The ECO
==========

The figures below are sign-off's, but for those marked as the project's own checks.

===========================================  ==============  ==============
Figure                                       Release 1.0     Release 1.1
===========================================  ==============  ==============
Cells added, removed, resized, moved         -               472, 0, 0, 0
Nets routed again                            -               1,069
Worst setup, SS (func)                       +61.1 ps        +36.0 ps
Worst hold, FF (func and shift)              +15.7 ps        +15.7 ps
``req_data[380]`` output, SS                 constant        +246.8 ps
Port skew                                    23.1 ps         23.1 ps
IR drop VDD, VSS                             1.41%, 1.29%    1.41%, 1.29%
Power at the workload (estimate)             162.0 mW        162.4 mW
Cell area                                    10,950 um2      11,027 um2
DRC, LVS, router markers                     0, pass, 0      0, pass, 0
Mutants, control mutants                     29/30, 20/20    29/30, 20/20
clk insertion, skew at SS (own)              334.1, 54.0 ps  334.2, 54.1 ps
Hold buffers, SLVT share (own)               4.77%, 6.17%    4.74%, 6.78%
Scan chains (own)                            1,888 to 1,889  1,889 to 1,891
===========================================  ==============  ==============

The 472 cells are the 379 gates of the parity tree, 79 cells of the read multiplexer and load
enable copied from the resynthesized netlist, the nine parity registers and five buffers of the
repair stage. The nets routed again are those that the stage touched (the field bits that the
tree reads, the clock leaves and scan enables of the new registers, the scan links that they
join, the tie net and the port net of ``req_data[380]``) and those that the repair changed.

The worst setup path of release 1.1 is the bypass into ``req_parity_q`` from the field bit that
arrives last, through the nine tree levels (sign-off's report, times in ns)::

    0.2973 ^ u_xbar.key[229]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.6303 v eco1_parity_0_114/Y (XOR2x1_ASAP7_75t_SL)
    0.9225 v eco1_parity_8_0/Y (XOR2x1_ASAP7_75t_SL)
    1.0366 v eco1_u_format._12959_/Y (AO32x1_ASAP7_75t_R)
    1.0368   data arrival time
    1.0728   data required time
    0.0360   slack (MET)

The next paths are those of release 1.0 (+66.7 ps into ``u_join.check_pending_q``). The worst
hold at FF is the scan path of release 1.0 into ``u_intake``'s header buffer at +15.7 ps, in
both modes. The new registers' worst hold, at FF in the scan links that they joined, is +22.0
ps (``u_format.g_entry[3].data_q[382]`` behind ``u_format.g_entry[5].data_q[352]``).

3. Hand-off and release
=======================

``make handoff`` wrote every view of release 1.1 into ``build/eco1/handoff/``. The abstract
check passed 19 items, the port figures of the timing views passed (1,506 clock-to-output arcs,
FF at 0.50 to 0.60 of SS), the SDC files read back at their corners passed in both modes, and
the five faults of the views were caught. The clock summary and port figures of the
integration notes, sections 4.1 and 4.2, are this run's.

``make release`` ran every check of release 1.1 again with the release bars, in 42 minutes.
The record check compared 19 figures with the ones just written, and the report marks the run
as a release with no check left out::

    PASS  faults       1 of 1 items passed, 259 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS galliwasp_kgu_eco1: 31 passed; not applicable: antenna, rebuilt, levels

4. Not run
==========

``make handoff-1.0`` and ``make release-1.0`` were not run on this build; release 1.0's views
and release bars stand as run r16 made them, on the same ``final.def``. The DRC deck ran on 90
of the die's 450 windows, and its 95,958 markers in the rules that stock blocks also break were
not judged.
