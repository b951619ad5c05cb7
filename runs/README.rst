==========================
Galliwasp-KGU run records
==========================

1. Run table
============

Each run that decided something is listed below, failed runs too, with the commit of the
sources it ran on. Slacks are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 25 ps
setup uncertainty, hold at the fast corner with 8 ps. Area is the standard-cell area reported
by the stage, macros excluded.

=====  ========  ===================  ==========  =========  ========  ========  =====  ===========
Run    Commit    Stage reached        WNS (ps)    TNS (ps)   Hold WNS  Overflow  DRC    Area (um2)
=====  ========  ===================  ==========  =========  ========  ========  =====  ===========
r01    84a14c1   Synthesis            -18 (est.)  n/a        n/a       n/a       n/a    8,878
r02    5c10147   Placement            +82.9       0          n/a       n/a       n/a    10,048
r03    702f248   Placement (CI)       +47.5       0          n/a       n/a       n/a    10,069
r04    8ca59cc   Whole sign-off       n/a         n/a        -94.3     0         0      n/a
r05    8ca59cc   Whole sign-off       +33.6       0          +8.6      0         0      11,302
r06    8ca59cc   Whole sign-off       +29.8       0          +4.3      0         0      11,490
r07    b2e47b3   Timing checks        +31.0       0          +9.9      0         0      10,688
r08    b07e1f8   Timing checks        +21.1       0          +9.8      0         0      10,688
r09    3cdc637   Power and IR drop    +3.2        0          +7.8      0         0      10,869
r10    e174206   Whole sign-off       +61.4       0          +6.3      0         0      10,761
r11    f5a6f12   Whole sign-off       +61.4       0          +6.3      0         0      10,761
r12    f268152   Testbench, mutants   n/a         n/a        n/a       n/a       n/a    n/a
r13    5927dbe   Repair, timing       +61.1       0          +15.7     0         0      10,950
r14    ad1bcfe   Whole sign-off       +61.1       0          +15.7     0         0      10,950
r15    9b7bc59   Whole sign-off       +61.1       0          +15.7     0         0      10,950
r16    9c45b15   Release              +61.1       0          +15.7     0         0      10,950
r17    d2c655e   ECO sign-off         +50.4       0          +15.7     0         0      11,027
r18    ca81fe6   Release 1.1          +36.0       0          +15.7     0         0      11,027
r19    1707cb6   Spare trials         +35.9       0          +15.7     0         0      11,141
r20    06f3ee6   Release 1.2 (cand.)  +35.9       0          +15.7     0         0      11,141
r21    707fd51   Release 1.2          +35.9       0          +15.7     0         0      11,141
r22    1540476   ECO 2 trials         +35.9       0          +15.7     0         0      11,141
r23    b2532fd   Release 1.3 (cand.)  +35.9       0          +15.7     0         0      11,141
r25    1c66d31   Release 1.3          +35.9       0          +15.7     0         0      11,141
r26    41a2621   Release 1.3 rebuilt  +35.9       0          +15.7     0         0      11,141
r27    b0cc1b5   Release 2.0 trials   +50.1       0          +15.5     0         0      11,089
r28    a515f50   Release 2.0          +38.7       0          +15.3     0         0      11,082
r29    4e9a883   Release 2.0 repeat   +38.7       0          +15.3     0         0      11,082
r30    cda46ba   Release 2.1 trials   +17.0       0          +14.1     0         0      11,116
r31    411fd49   Release 2.1          +17.2       0          +14.1     0         0      11,116
=====  ========  ===================  ==========  =========  ========  ========  =====  ===========

Runs r04 and r05 ran on a layout whose netlist predates the RTL freeze, with the flow of
commit 8ca59cc (r04 with its first version); their RTL comparison fails for that reason, and
r04's setup figures were not kept. Run r06 is the first whole run on the
frozen RTL, built from a clean checkout. Its slacks and area are sign-off's, after its own
extraction, and its figures stand in ``runs/signoff.csv``. Runs r07 and r08 ran sign-off's
slack, clocks and electrical checks alone on routed layouts of later commits; their area is
the layout tool's.

Run r09 ran sign-off's power and IR drop checks alone on a layout with the new power grid, and
its slacks and area are the layout tool's. Runs r10 and r11 are whole runs of ``make signoff``,
r10 on a clean clone with an empty build folder. Both ended SIGNOFF PASS, and r11's figures
stand in ``runs/signoff.csv``.

Run r01 is the first synthesis at a 64-byte window, whose slack is the synthesis estimate with
wires and buffering. Runs r02 and r03 use ideal clocks, before the clock tree. The placed
standard-cell area is the design area less the macros (20,441 and 20,462 um2 in all, with
10,393 um2 of macros). The first CI run took 464 s on a clean clone.

Run r12 ran the testbench at window depths of 64 and 96 bytes in the simulator, and sign-off's
mutant, bench, coverage and design checks at 48 bytes, on the RTL and testbench of commit
f268152. It reached no layout stage, and its synthesis at 48 bytes gave the same netlist as
before the depth check.

Run r13 built the layout with the new repair stage on the main checkout and ran sign-off's
placement, electrical, slack and routing checks on it alone. Runs r14 and r15 are whole runs of
``make signoff SIGNOFF_FLAGS=--record`` on clean clones with empty build folders. Both ended
SIGNOFF PASS, and r14's own clock check failed on the wiring hook's path. Run r15's figures
stand in ``runs/signoff.csv``. From run r13 on, the area is sign-off's cell area of the final
layout. Run r16 is the release: the same command, ``make handoff`` and ``make release`` on one
clean clone of commit 9c45b15. Its figures, which equal run r15's, stand in
``runs/signoff.csv``.

Run r17 is the series of ECO stages and partial sign-offs that built the request parity of
release 1.1 on the main checkout, and its row gives the first whole sign-off of the ECO's
configuration, which failed on the fill cells' supply pins and on parasitics of new nets. Run
r18 is release 1.1: ``make signoff SIGNOFF_FLAGS=--record``, which builds and signs off both
releases, ``make handoff`` and ``make release`` on one clean clone of commit ca81fe6. Its row
gives release 1.1; its release 1.0 figures and ``final.def`` equal run r16's. Both
configurations' figures stand in ``runs/signoff.csv``.

Run r19 is the series of spare stages and sign-off trials that built the islands of release
1.2 on the main checkout; its row gives the partial sign-off of trial 2, whose clock pins are on
leaf nets. The first whole trial, with the spare clock pins tied low, failed the frozen
comparison of the clock tree. Run r20 is the first release run of release 1.2, which passed on
one clean clone of commit 06f3ee6 but showed 34 spare flip-flops on nets above the clock gates;
release 1.2 was not taken from it. Run r21 is release 1.2: ``make signoff
SIGNOFF_FLAGS=--record``, which rebuilds releases 1.0 and 1.1 byte for byte and builds and signs
off release 1.2, ``make handoff``, ``make release`` and two more DRC draws on one clean clone of
commit 707fd51. Its figures stand in ``runs/signoff.csv`` under ``galliwasp_kgu_spares``.

Run r22 is the series of ECO 2 layouts and the first whole sign-off of release 1.3 on the main
checkout; its row gives that sign-off, which failed only the fault check, on a testbench without
the run that writes a ``TIMEOUT`` of 0, and the record check. Run r23 is the first release run
of release 1.3 on one clean clone of commit b2532fd. Its sign-off failed on the fault patch,
whose context no longer matched, and its clock report showed a hand-off extraction with the
LEF's layer resistance; release 1.3 was not taken from it, and run r24, a second candidate, was
stopped in its sign-off. Run r25 is release 1.3: ``make signoff SIGNOFF_FLAGS=--record``, which
rebuilds releases 1.0 to 1.2 byte for byte and builds and signs off release 1.3, ``make
handoff``, ``make release`` and further DRC draws on one clean clone of commit 1c66d31. Its
figures stand in ``runs/signoff.csv`` under ``galliwasp_kgu_eco2``.

Run r26 rebuilt release 1.3 from an empty build folder on a new machine, as the starting point
of release 2.0. Its figures equal run r25's, and its sign-off failed only the lock check,
because the lock now holds release 1.3's testbench. Run r27 is the series of release 2.0 trial
builds; its row gives the sign-off of the build with release 1.3's pinout, which failed only the
fault whose text a clean run also printed and the record check. Run r28 is release 2.0: ``make
signoff SIGNOFF_FLAGS=--record``, ``make release-layouts``, ``make handoff``, ``make release`` and
further DRC draws on one clean clone of commit a515f50. Its figures stand in
``runs/signoff.csv`` under ``galliwasp_kgu_gated``.

Run r29 repeated run r28 on a new machine, on one clean clone of commit 4e9a883, with the same
figures; its ``--record`` wrote ``runs/signoff.csv`` again unchanged.

Run r30 is the series of trials of release 2.1: release 2.0 against the new testbench, the
mended RTL, and the first layout, whose row gives its whole sign-off, which failed only the
record check against release 2.0's figures, and whose hand-off failed on the feed-through. Run
r31 is release 2.1: ``make signoff SIGNOFF_FLAGS=--record``, ``make handoff``, ``make release``
and further DRC draws on one clean clone of commit 411fd49. Its figures stand in
``runs/signoff.csv`` under ``galliwasp_kgu_gated``, in place of release 2.0's.

2. Records
==========

- ``r01_first_synthesis.rst``: cell count per unit, the window size, and the first long paths.
- ``r02_first_placement.rst``: outline, macro placement, grid and placed timing.
- ``r04_first_signoff.rst``: the first two whole sign-off runs, their failures and fixes.
- ``r06_release_build.rst``: the whole sign-off of a clean checkout of the frozen RTL.
- ``r07_clock_taps.rst``: clock gate copies on their nearest tap, insertion and skew, and the
  scan enable tree's slew (run r08).
- ``r09_power_grid.rst``: the IR drop at the result banks and the denser power grid.
- ``r10_first_pass.rst``: the first whole sign-off that passed, and its repeat on the faster
  testbench (run r11).
- ``r12_window_depths.rst``: the check on the window depth, the testbench at 64 and 96 bytes,
  and the mutant survivors.
- ``r13_post_route_repair.rst``: the repair stage on the routed database, and the hold
  endpoints by class before and after.
- ``r15_closing.rst``: the closing sign-off with the repair stage and the frozen outline, its
  worst paths, and run r14.
- ``r16_release.rst``: release 1.0, the whole sign-off, the hand-off views and the release
  bars on one clean checkout.
- ``r17_eco_parity.rst``: the request parity ECO, the three parity trees tried, the first whole
  sign-off of release 1.1 and its failures.
- ``r18_release_1_1.rst``: release 1.1 and the rebuilt release 1.0 on one clean checkout, the
  ECO's frozen figures, its binding paths, the hand-off views and the release bars.
- ``r19_spare_islands.rst``: the spare stage's trials, the tied clock pins that failed the
  frozen comparison, and the clock pins on leaf nets.
- ``r20_spares_candidate.rst``: the first release run of release 1.2 and the spare flip-flops
  above the clock gates that its clock report showed.
- ``r21_release_1_2.rst``: release 1.2 on one clean checkout with the rebuilt older releases,
  the frozen figures, the islands and their reach, the DRC draws, the hand-off views and the
  release bars.
- ``r22_eco2_trials.rst``: the gate trees of ECO 2, the spare picks, the routes with every other
  wire held, and the first sign-off of release 1.3.
- ``r23_release_1_3_candidates.rst``: the first release candidates of release 1.3, the fault
  patch that no longer applied, and the layer resistance of the database read back from DEF.
- ``r25_release_1_3.rst``: release 1.3 on one clean checkout with the rebuilt older releases,
  the frozen figures, the used spares, the DRC windows of the change, the hand-off views and the
  release bars.
- ``r26_release_1_3_rebuild.rst``: release 1.3 rebuilt, its power by part and by macro, the
  macros' accesses on the workload, their clock arrivals and path slacks.
- ``r27_release_2_0_trials.rst``: the older releases rebuilt from their frozen sources, the
  first layouts with gated macros, the pinout that failed the frozen comparison, and the fault
  text.
- ``r28_release_2_0.rst``: release 2.0 on one clean checkout, its power, macro accesses, macro
  clocks and macro paths before and after, the views, the release bars and the DRC draws.
- ``r29_release_2_0_repeat.rst``: release 2.0 repeated on a new machine, the template SRAM
  input paths of releases 1.3 and 2.0 by threshold flavor, and the DRC draws on one GDS.
- ``r30_release_2_1_trials.rst``: release 2.0 against the testbench that counts every run's
  latency, the mended RTL, the first layout of release 2.1, and the feed-through that the
  layout tool read without reconvergence credit.
- ``r31_release_2_1.rst``: release 2.1 on one clean checkout, its figures against release 2.0,
  the views, the release bars and the DRC draws.
