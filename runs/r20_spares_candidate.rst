=========================================================
Run r20: first release run of release 1.2, spare clocks
=========================================================

1. Runs
=======

Run r20 ran on one clean clone of commit 06f3ee6 with an empty build folder and an empty HOME,
on 15 cores. ``make signoff SIGNOFF_FLAGS=--record`` rebuilt releases 1.0 and 1.1 from
synthesis, compared their ``final.def`` files with those of runs r16 and r18 (both equal, byte
for byte), built release 1.2 by the spare stage, signed it off and ran the project's own checks
on it, in 27.6 minutes. ``make handoff`` then wrote the views of release 1.2 in 53 s, and
``make release`` passed the release bars in 24.5 minutes, beside two more draws of the DRC
deck. The verdict lines::

    PASS  frozen       6 of 6 items passed, 232 s
            note: clock_tree: frozen.except allows 90 changes
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS galliwasp_kgu_spares: 30 passed; not applicable: antenna, rebuilt, levels, record
    checks-own PASS
    SIGNOFF PASS galliwasp_kgu_spares: 31 passed; not applicable: antenna, rebuilt, levels

Its figures: 945 cells added, none moved, removed or resized, 278 nets routed again, setup at
SS +35.9 ps, hold at FF +15.7 ps in both modes, power 162.53 mW, cell area 11,141 um2. The
spare report passed 235 items, with a worst reach of 33.45 um in the join unit.

2. What it showed
=================

The own clock report read a ``clk`` skew at SS of 62.8 ps over every sink, against 54.1 ps in
release 1.1 (run r18), and an earliest arrival of 228.1 ps, against 239.7 ps. Both came from
spare flip-flops: 34 of the 90 sat on nets that a clock buffer drives but that also feed clock
gates or further clock buffers, up to 12 ps ahead of the earliest register. The stage had taken
every net that a clock buffer drives and that clocks a sequential cell as a leaf, and the clock
gates are sequential cells. The skew stayed inside the specification's 80 ps and sign-off
passed, but the spares were not where the plan puts them, and a metal fix through one of them
would launch early and lose hold margin (review table, finding S6).

The spare report now fails a spare clock pin on a net above the leaves: on this run's layout it
fails 19 islands. The stage now takes a net as a leaf only when none of its sinks drives a clock
net. Release 1.2 was therefore not taken from this run, and run r21 is its release run.

3. Not kept
===========

The DRC deck ran on 90 windows in each of three draws (sign-off's own and ``--seed 2`` and
``--seed 3``), 184 of the die's 450 windows by the window positions read from their GDS files,
all passed. These draws judged this run's GDS, not release 1.2's.
