==================================
Run r22: ECO 2 trials, metal alone
==================================

1. First layouts
================

Run r22 built release 1.3 on the build folder of the working checkout, on release 1.2's final
database (``final.def`` equal to run r21's), and signed it off before the testbench of the
change had landed. Its layout stage is that of commit df8b0e6, and its sources those of commit
1540476.

The first gate-level patch was a tree in levels across the 14 bits: seven pairs, then NORs,
NANDs and an AOI22. The stage picked each gate's spare by the nearest free one of its cell, so
the second gate of each cell went to the other island, and the tree crossed between islands 22
and 26 five times. The routed length was 900 um, with five nets of 61 to 73 um inside what
should have been one island's logic, and the new path kept +154.8 ps at SS.

The patch was then split into two trees of six gates, bits 0 to 6 and 7 to 13, whose cells one
island holds each, joined by an AOI22. The joining gate still went to island 22, away from the
timer stage, because its picks counted only the cells that drive it. The stage now also counts
the loads of a later gate that the output feeds, which moved it to island 26 and shortened
``timeout_nonzero`` from 118 to 88 um.

==========================================  ==========  ==========  ==========
Figure (the stage's own timing)             Levels      Two trees   Two trees,
                                                                    loads counted
==========================================  ==========  ==========  ==========
Islands used                                22, 26, 31  22, 26, 31  22, 26, 31
Routed length of the 34 nets                900 um      759 um      746 um
Longest new net                             96 um       118 um      88 um
Setup at SS through the tree                +154.8 ps   +211.5 ps   +275.2 ps
Hold at FF through the new AND2             +57.1 ps    +57.1 ps    +57.1 ps
Router markers                              0           0           0
==========================================  ==========  ==========  ==========

Each layout took about 30 s from the database to the final DEF: under 2 s to wire the spares,
6 s for the routes, 6 s to splice them and 8 s for the final database and timing. The scratch
session held 67,383 nets as 1,477,624 special shapes, and the router found no marker after its
third pass.

2. Sign-off of the last layout
==============================

The whole sign-off of the last layout passed every check but two::

    PASS  frozen       16 of 16 items passed, 396 s
    PASS  equiv        6 of 6 items passed, 674 s
    PASS  rtl          6 of 6 items passed, 896 s
    PASS  drc          3 of 3 items passed, 1564 s
    PASS  goals        11 of 11 items passed, 0 s
    FAIL  faults       0 of 1 items passed, 165 s
            fail timeout_zero_expires: no item of bench went from pass to fail
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL galliwasp_kgu_eco2 (not signed off): 29 passed; failed: faults, record

The fault was not caught because the copy's testbench was still release 1.2's, which never
writes a ``TIMEOUT`` of 0; the run that does was added next, and a run of ``--only faults`` on
it then failed the faulted copy in that run alone. The record check fails until a run with
``--record`` has written the configuration's row. The frozen comparison found no change in the
base layers, pins, pin order, outline, placement and clock tree, and none in M5 to M9 and V4
to V8, and counted 34 nets routed again.

=====================================  ==============  ==============
Figure                                 Release 1.2     Run r22
=====================================  ==============  ==============
Cells added, removed, moved, resized   945, 0, 0, 0    0, 0, 0, 0
Nets routed again                      273             34
Worst setup, SS (func)                 +35.9 ps        +35.9 ps
Worst hold, FF (func and shift)        +15.7 ps        +15.7 ps
Port skew                              23.1 ps         23.1 ps
IR drop VDD                            1.41%           1.41%
Power at the workload (estimate)       162.5 mW        162.5 mW
Mutants                                29/30           29/30
=====================================  ==============  ==============

3. Views and the DRC windows
============================

``make handoff`` wrote release 1.3's views in 133 s with every view check passing. Its LEF
abstract holds the same 1,216 pins with the same shapes and the same obstructions as release
1.2's. Only the place of the two supply pins in the file differs, because the final database
of release 1.3 is read back from its DEF.

The touched nets' wires, before and after, lie in 24 of the die's 450 windows of 10 um. Release
1.2's three draws of run r21 held 10 of them, which shows that the window count reports a
window that no draw covered.
