======================================
Run r25: release 1.3, metal-only ECO 2
======================================

1. Runs
=======

Run r25 ran on one clean clone of commit 1c66d31 with an empty build folder and an empty HOME,
on 15 cores. The commands and their results are listed below.

==========================================  ==========  ==================================================
Command                                     Time        Result
==========================================  ==========  ==================================================
``make signoff SIGNOFF_FLAGS=--record``     43.0 min    Releases 1.0 to 1.2 rebuilt, the three
                                                        ``final.def`` files equal; SIGNOFF PASS on
                                                        release 1.3, 30 passed, 4 not applicable; own
                                                        checks passed
``make handoff``                            99 s        Views of release 1.3 and the spare report, every
                                                        view check passed, five faults caught
``make release``                            30.8 min    SIGNOFF PASS, 31 passed, 3 not applicable,
                                                        record 19 of 19
``signoff run ... --only drc --seed 2``     21.9 min    DRC passed on another draw of 90 windows
``signoff run ... --only drc --seed 3``     21.9 min    DRC passed on another draw
``signoff run ... --only drc --seed 4``     18.2 min    DRC passed on another draw
``signoff run ... --only drc --seed 5``     18.2 min    DRC passed on another draw
``signoff run ... --only drc --seed 6``     18.8 min    DRC passed on another draw
``signoff run ... --only drc --seed 7``     18.0 min    DRC passed on another draw
``signoff run ... --only drc --seed 8``     18.1 min    DRC passed on another draw
==========================================  ==========  ==================================================

``make release`` and the DRC draws ran side by side on the build that ``make signoff`` left,
after ``make handoff``, two to five draws at a time.

``make signoff`` built release 1.0 from synthesis to the GDS, release 1.1 by ECO 1 and release
1.2 by the spare stage, and ``sha256sum --check`` found the three ``final.def`` files equal,
byte for byte, to those of runs r16, r18 and r21 (``runs/release_layouts.sha256``). It then
built the patched copy of release 1.3 and its synthesis, ran the ECO stage on release 1.2's
final database, signed off release 1.3 and ran the project's own checks on its database, and
wrote the figures to ``runs/signoff.csv``. The verdict lines::

    build/layout/final.def: OK
    build/eco1/layout/final.def: OK
    build/spares/layout/final.def: OK
    ECO 2: 14 spares used, 34 nets to route, 14 of them new
    [INFO DRT-0199]   Number of violations = 0.
    ECO 2 splice: 34 nets routed again; layers with changed wires or vias: V1 (34) M1 (34)
      V2 (33) M2 (34) V3 (24) M3 (33) M4 (24)
    [INFO DRT-9905] check_wiring: 0 faults.
    PASS  frozen       16 of 16 items passed, 425 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       1 of 1 items passed, 216 s
    SIGNOFF PASS galliwasp_kgu_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
    checks-own PASS
    115 passed, 0 failed
    252 passed, 0 failed
    check_spares PASS

The own checks were the scan shift simulation through all eight chains of the final netlist,
the four-state reset simulation on the patched RTL, the clock report at SS and FF, the
hold-buffer share, the SLVT share, the utilization, the floorplan check (115 items) and the
spare report (252 items, with the 14 used spares checked against the gate-level patch).

2. Release 1.2 and release 1.3
==============================

The figures below are sign-off's, but for those marked as the project's own checks or as the
ECO stage's. Release 1.2's come from run r21.

===========================================  ==============  ==============
Figure                                       Release 1.2     Release 1.3
===========================================  ==============  ==============
Cells added, removed, resized, moved         945, 0, 0, 0    0, 0, 0, 0
Nets routed again                            273             34
Worst setup, SS (func)                       +35.9 ps        +35.9 ps
Worst hold, FF (func and shift)              +15.7 ps        +15.7 ps
New path to ``timer_ready2_q``, SS (stage)   -               +275.2 ps
Compare paths, SS (stage)                    +118.6 ps       +49.3 ps
New paths, hold at FF (stage)                -               +57.1 ps
Port skew                                    23.1 ps         23.1 ps
Clock skew, sign-off's figure                46.2 ps         46.2 ps
IR drop VDD, VSS                             1.41%, 1.29%    1.41%, 1.29%
Power at the workload (estimate)             162.5 mW        162.5 mW
DRC, LVS, router markers                     0, pass, 0      0, pass, 0
Mutants, control mutants                     29/30, 20/20    29/30, 20/20
Testbench runs in sign-off, time             11, 17.5 s      12, 32.2 s
clk insertion, skew at SS (own)              334.2, 54.0 ps  334.1, 54.0 ps
ring_clk insertion, skew at SS (own)         333.8, 6.2 ps   333.8, 5.7 ps
Hold buffers, SLVT share (own)               4.69%, 6.69%    4.69%, 6.69%
===========================================  ==============  ==============

The frozen comparison on release 1.2's final DEF passed all 16 items: base layers, pins, pin
order, outline, placement and clock tree, and each of M5 to M9 and V4 to V8, with 0 changes.
The spare report matched the 14 used spares (islands 22, 26 and 31) with the 14 lines of the
patch, and measured the reach of the unused spares at up to 62.21 um in seven of the eight
units (context store 33.10 um), against 40 um; this is a finding, not a failure.

3. Views
========

``make handoff`` wrote release 1.3's views and passed every view check. Its LEF abstract holds
the same 1,216 pins with the same shapes and the same obstructions as release 1.2's of run r21,
with the two supply pins at another place in the file. The clock arrivals written into the SDC
files move by at most 0.3 ps against release 1.2's, and the timing views differ only in the
figures of some arcs.

4. DRC windows of the change
============================

The wires of the 34 touched nets, before and after the change, lie in 24 of the die's 450
windows of 10 um. Sign-off's DRC draw and seven more (``--seed`` 2 to 8, each with its own
``--out``) all passed. ``make drc-windows`` placed each cut of a draw in its window and counted
them::

    changed windows: 24 of 450, on the wires of 34 nets
    draw build/signoff/galliwasp_kgu_eco2/drc: 90 windows, 6 of them changed
    draw build/signoff/drc_seed2/drc: 90 windows, 5 of them changed
    draw build/signoff/drc_seed3/drc: 90 windows, 1 of them changed
    draw build/signoff/drc_seed4/drc: 89 windows, 6 of them changed
    draw build/signoff/drc_seed5/drc: 90 windows, 5 of them changed
    draw build/signoff/drc_seed6/drc: 89 windows, 4 of them changed
    draw build/signoff/drc_seed7/drc: 89 windows, 4 of them changed
    draw build/signoff/drc_seed8/drc: 90 windows, 6 of them changed
    union of the draws: 248 of 450 windows, 15 of 24 changed windows
    drc_windows OPEN: 15 of 24 changed windows in a draw

Eight draws, the most that was planned, left nine changed windows unchecked by the kit's deck:
column 13 row 1, columns 15 and 16 of rows 0 to 2 (three windows), and column 18 rows 2 to 6
(five windows), along the path of ``timeout_nonzero`` to the join unit. The draw favours
windows that hold more wires, and these hold few. Their wires passed the router's own check in
the scratch session, the wiring check of the final database and sign-off's routing check of the
technology LEF's rules. Three draws read 89 windows, because two of their cuts fall in one
window by the count's placement of a cut at the median centre of its layers' boxes; the count
can therefore place a cut one window off at worst, and the list above may differ from the true
one by such a window.

