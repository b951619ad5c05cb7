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
=====  ========  ===================  ==========  =========  ========  ========  =====  ===========

Run r01 is the first synthesis at a 64-byte window, whose slack is the synthesis estimate with
wires and buffering. Runs r02 and r03 use ideal clocks, before the clock tree. The placed
standard-cell area is the design area less the macros (20,441 and 20,462 um2 in all, with
10,393 um2 of macros). The first CI run took 464 s on a clean clone.

2. Records
==========

- ``r01_first_synthesis.rst``: cell count per unit, the window size, and the first long paths.
- ``r02_first_placement.rst``: outline, macro placement, grid and placed timing.
