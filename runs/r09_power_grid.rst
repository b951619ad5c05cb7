=====================================
Run r09: power grid over the banks
=====================================

1. Cause
========

Run r06 failed the static IR drop check at the result banks in the south-east, with 3.38%
(21.3 mV) on VDD and 3.97% (25.0 mV) on VSS against 3%. The check feeds each rail over the
full length of its M9 supply straps, so the drop lies between the straps and the macro pins.
Its current file for VSS, read segment by segment around the worst bank, gave these runs with
the highest drop (current times the strap resistance of the check's sheet values)::

    M6  4.0 um at 1.07 mA   10.2 mV   0.16 um strap to the nearest M7 strap
    M7  5.4 um at 2.28 mA    9.1 mV   0.544 um strap to the nearest M8 strap
    M8  4.6 um at 6.32 mA    7.3 mV   1.6 um strap to the nearest M9 strap
    M4  2.2 um at 0.21 mA    2.3 mV   inside the macro's supply bars
    M5  0.8 um at 0.62 mA    0.7 mV   macro grid

Each register file draws 12.7 mA at the check's macro power (its own 6.5 mW Liberty power plus
the specification's 1.5 mW), and the eight banks sit close together, so the thin M6, M7 and M8
runs carried the current of several banks at once. The macro grid and the M4 bars were not the
limit.

2. Change
=========

The M7 straps moved from a 10.8 um to a 5.4 um pitch, and the M8 and M9 mesh from 21.6 um to
10.8 um, widened from 1.6 to 1.8 um (below the 1.805 um at which the kit asks for two cuts
under a wide strap). That halves each of the three runs, and M9 now has 26 or 27 supply pin
straps a rail instead of 13. The M7 straps take about a fifth of that layer's tracks. M8 and
M9 carry no signals.

3. Result
=========

Both layouts below were built on this machine from the same netlist, the first with the flow
of commit 143261b and the grid of run r06, the second with the new grid and without the
register file move of commit 78c5ba6. Sign-off's power and IR drop checks were run alone on
each. The first repeats run r06's drop to within 0.1 mV.

=================================  ==================  ==================
Figure                             Grid of r06         New grid (r09)
=================================  ==================  ==================
Static IR drop, VDD                3.38% (21.3 mV)     1.41% (8.9 mV)
Static IR drop, VSS                3.96% (24.9 mV)     1.29% (8.1 mV)
Worst bank, VDD / VSS              2 upper / 1 upper   2 lower / 2 upper
Power at the workload, SS          160.9 mW            161.0 mW
Setup WNS after routing (ps)       +10.3               +3.2
Hold WNS after routing (ps)        +9.0                +7.8
M7 signal wire (um)                28,104              26,700
Router violations                  0                   0
=================================  ==================  ==================

The slacks are the layout tool's after detailed routing, not sign-off's. The drop figures are
on the high side for the reason given in the README: the check adds the specification's macro
power to the fake macros' own Liberty power. The whole sign-off of this grid is run r10.
