======================================
Run r02: first floorplan and placement
======================================

1. Floorplan
============

The outline was derived from the synthesized netlist of a 48-byte window (49,995 cells): die
293.76 x 146.88 um and core 289.44 x 142.56 um, 2:1 east-west. Utilization as the plan defines
it, standard cells counted as their scan twins plus macros over the core area, is 47.86%
(9,354 um2 of cells and 10,393 um2 of macros over 41,263 um2).

2. Timing
=========

Placed timing at the slow corner, with ideal clocks, the 25 ps uncertainty and 5% derates,
was +82.9 ps WNS with 0 TNS (commit 5c10147). After the pacing fix and the reset masking the
CI run at commit 702f248 gave +47.5 ps with 0 TNS. Between runs with small changes the WNS
moved by about 30 ps, so these figures are read as a margin, not an exact slack.

3. Grid
=======

At the first strap pitches (M5 and M6 at 10.8 um, M8 and M9 at 21.6 um) the grid's own drop
estimate read 17.7% worst. The straps were then set to M5 0.12 um and M6 0.16 um at 5.4 um,
M7 0.544 um at 10.8 um (M6 and M8 run the same way, so M7 joins them) and M8 and M9 1.6 um at
21.6 um. The estimate before the clock tree then read 62 mV (9.9%) worst and 4 mV average on
VDD. It assumes the register-file Liberty power (6.6 mW per macro) rather than the
specification's 1.5 mW, and the tap buffers still drive their regions, so the worst pins sit
beside them. The sign-off drop check, at the workload's power and the specification's macro
powers, has not run yet.

4. Not run
==========

Hold repair, shift-mode timing and routing were not part of this run. A scratch global route
showed 8 tracks of overflow, mostly on M6, and +67.1 ps WNS on its parasitics.
