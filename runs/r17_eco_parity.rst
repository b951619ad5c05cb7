=====================================================
Run r17: request parity ECO on the release 1.0 layout
=====================================================

1. Runs
=======

Run r17 is the series of ECO stages and partial sign-offs that decided how the request parity
of release 1.1 is built (plan, section 14). Each ran on the main checkout, on the release 1.0
database that ``make backend`` rebuilt there from commit 4cb75d1. That rebuild gave the same
``final.def``, byte for byte, as the earlier build of the same flow, whose figures run r16
recorded. The slacks below are the layout tool's on its own extraction unless sign-off is named.

2. Where the tree comes from
============================

Three trees were tried. The figures are for the path from the last field bit through the tree
and the bypass into ``req_parity_q`` at SS.

=====================================  =======  ================  ===================================
Tree                                   Cells    Setup (ps)        Equivalence
=====================================  =======  ================  ===================================
Layout's own, pairs by location        474      +70.4             9 registers undecided
Synthesis's own, copied                725      -124.2 after      not run
                                                repair
Bit order in RTL and layout            467      +18.8             6 of 6 items passed
=====================================  =======  ================  ===================================

The layout's own tree, with neighbours paired by location, was fast, but synthesis had mapped
``^in_entry[379:0]`` into a tree of its own choosing, with full adders, AO32 cells and
inverters. Sign-off's equivalence could match no inner node between the two, and stopped::

    ERROR equiv        5 of 6 items passed, 436 s
            error registers: 9 of 15119 registers' next states are undecided:
            u_format.g_entry[0].data_q[382], u_format.g_entry[1].data_q[382], ...

Copying synthesis's own cone instead gave a tree of 725 cells that lay badly once placed: the
ECO stage read -345.1 ps of setup, and the repair stage left -124.2 ps. The patched RTL now
builds the tree in bit order, two-input XORs whose outputs synthesis keeps, and the ECO stage
builds the same tree in the layout with SLVT XOR2 cells, named after the RTL's nodes.
Equivalence then passed, and the tree lost about 50 ps against the one paired by location.

3. First whole sign-off of release 1.1
======================================

``make eco1-signoff`` ran on the working build of commit d2c655e, after the review's first fix
had put the nine registers on the scan chains as scan flip-flops. It failed five checks::

    FAIL  grid         6 of 7 items passed, 734 s
            fail pins: 1237122 supply pins are on no net of their kind: FILLER_0_10/VDD, ...
    FAIL  parasitics   0 of 3 items passed, 1030 s
            fail SS: 25 of 67266 loaded nets have no or partial parasitics: eco1_u_format._00783_, ...
    ERROR power        0 of 1 items passed, 1689 s
            error run: the parasitics do not fit the layout
            (net u_format.g_entry\[2\].data_q\[382\]$_DFF_P_ not found)
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL galliwasp_kgu_eco1 (not signed off): 26 passed; failed: grid, power, ir, parasitics, record

The stage had held every start net for the repair, the supply nets too, so the fill stage could
not tie the fill cells to them. New cells and nets had brackets in their names without the
escapes that the database gives the start's names, so the parasitics written for every net on a
new register's pin did not read back. Commit 285e45e leaves the supply nets free and escapes the
new names. A partial sign-off of the rebuilt layout then passed frozen, grid, parasitics, power
and IR drop. The record check needs the ECO's first row in ``runs/signoff.csv``, which run r18
writes.

The rest of that run passed, among them frozen, equivalence, the RTL comparison, gate
simulation, the testbench (4.00 cycles per packet, latency 7), coverage, mutants (survivor 12
as in release 1.0), slack (+50.4 ps setup, +15.7 ps hold), clocks, routing, LVS, DRC and the
goals (467 cells added, none moved or removed). Of the project's own checks on the
same layout, the scan shift simulation, the four-state reset run, the clock report (clk 334.2
ps, skew 54.1 ps at SS), the hold-buffer share (4.74%), the SLVT share (6.78%) and utilization
passed. The floorplan check failed one item::

    FAIL chain balance: lengths 1888 to 1897

Eight of the nine registers had joined chain 6 behind their nearest flip-flops. Commit ca81fe6
opens to each register only the chains that stay within two flip-flops of the shortest. The
chains are then 1,889 to 1,891 flip-flops long, with scan hops of 0.1 to 17.9 um.

The patched testbench passed all eleven runs in sign-off's bench check in 26.3 s together (the
release 1.0 testbench took 30.5 s on the machine under the same load), and failed every run on
the release 1.0 RTL and on the fault that inverts the parity.

4. Not run
==========

The release bars and the hand-off views of release 1.1 were not run on these builds. Run r18
runs them on a clean clone.
