==========================================
Run r23: release 1.3 candidates, two finds
==========================================

1. First candidate
==================

Run r23 ran ``make signoff SIGNOFF_FLAGS=--record`` on one clean clone of commit b2532fd with an
empty build folder and an empty HOME, on 15 cores, in 37 minutes. It rebuilt releases 1.0 to 1.2
byte for byte, built release 1.3 and passed every check of its sign-off but one::

    build/layout/final.def: OK
    build/eco1/layout/final.def: OK
    build/spares/layout/final.def: OK
    ERROR faults       0 of 1 items passed, 1 s
            error timeout_zero_expires: patch exited with 1: 1 out of 1 hunk FAILED
    SIGNOFF FAIL galliwasp_kgu_eco2 (not signed off): 29 passed; failed: faults
    checks-own PASS
    115 passed, 0 failed
    252 passed, 0 failed
    check_spares PASS

The fault patch carried the RTL patch's comment as context, and the comment had been reworded
after the fault was written, so the patch no longer applied. CI ran only the testbench of the
patched copy, not its fault, and did not see it. Commit 747bef2 mended the context and added the
fault check of the patched copy to CI, where it applies the patch on every landing.

The other figures of run r23 equal those of release 1.3's release run: setup +35.9 ps at SS,
hold +15.7 ps at FF in both modes, 34 nets routed again, no cell added, moved, removed or
resized, and no change in the base layers or in M5 to M9.

2. Clock report of the first candidate
======================================

The project's clock report of run r23 read release 1.3's ``clk`` insertion at SS as 341.0 ps and
its skew as 55.5 ps, against 334.2 and 54.0 ps for release 1.2 in run r21, though the clock tree
and its wires are the same in both DEFs and sign-off's clock arrivals did not move (288.0 ps at
SS in both). The table compares the clock nets of the two hand-off SPEF files.

===========================================  ============  ============
Net, total resistance                        Release 1.2   Run r23
===========================================  ============  ============
``clk_trunk_middle_net``                     2,226 ohm     2,450 ohm
``clk_tap_2_0_net``                          2,265 ohm     2,726 ohm
``clknet_leaf_88_clk_tap_2_0``               1,916 ohm     2,625 ohm
===========================================  ============  ============

Their capacitances were equal. The hand-off extraction takes each layer's resistance from the
database, and release 1.3's database is read back from its final DEF with the LEF's values,
where the databases of the earlier releases carry the layer settings of the layout stages. The
ECO stage now sets them before it writes the database. Extraction of release 1.3's new database
then gave the three nets the same resistance as release 1.2's (2,226, 2,265 and 1,916 ohm), and
``final.def`` did not change. Run r24, a second candidate on commit 747bef2, was stopped in its
sign-off once this was found, and release run r25 ran on the mended stage.
