===============================================
Run r07: clock gate copies on their nearest tap
===============================================

1. Change
=========

Commit b2e47b3 makes each copy of a clock gate take its clock from the tap nearest its
registers, lets a gate of at most eight registers drive them with no tree below it, and uses
ICGx3 in LVT for the gates. Trunk and placement are unchanged. The run started from the placed
database of run r06 and went through the clock tree, routing and the GDS. A trial with SLVT
tree buffers was worse (insertion 334.5 ps, skew 74.2 ps) and was dropped, and
``repair_clock_tree`` after the tree changed nothing.

2. Result
=========

The table below compares run r06 with r07, both measured by the project's clock report on the
routed database with global-routing wires, and timing by the layout tool's own extraction.

=================================  ===============  ===============
Figure                             r06              r07
=================================  ===============  ===============
clk insertion, SS / FF             377.1 / 231.0    332.5 / 198.7
clk skew, SS / FF                  92.8 / 61.3      55.6 / 43.7
ring_clk insertion, SS / FF        371.8 / 199.1    337.2 / 178.3
Setup WNS, func SS                 -15.2            +12.1
Hold WNS, func FF                  +9.0             +7.7
Hold buffers (share of cell area)  8,327 (6.07%)    3,526 (2.77%)
Standard cells                     68,174           62,160
SLVT share of cells                6.25%            3.66%
Clock report                       FAIL             PASS
=================================  ===============  ===============

Routing ended with 0 overflow and 0 violations. Sign-off's slack, clocks and electrical checks
were then run alone on this layout. Slack (36 of 36 items, setup +31.0 ps, hold +9.9 ps) and
clocks (16 of 16, so the port skew of run r06 is cleared) passed, and electrical failed::

    fail slew/func/SS: 28 pins over; worst load_slew12993/A 0.3414 ns (at most 0.32),
         u_intake.g_buffer[1].g_slice[0].u_gate.u_icg_copy20/SE 0.3413 ns (at most 0.32)

3. Scan enable slew (run r08)
=============================

The failing pins are on the scan enable tree, which now reaches the gate copies at their own
taps. Functional mode holds ``scan_en`` by case analysis, so the repair never worked on that
tree, and a repair in shift mode at the clock-tree stage found nothing to mend on estimated
wires. Commit b07e1f8 lifts the case for one repair on the global routes with a 15% slew
margin, which mended 4 nets with 5 buffers and 4 resized cells. Run r08 (commit b07e1f8, from the clock tree of
r07) passed slack (36 of 36, setup +21.1 ps and hold +9.8 ps), clocks (16 of 16) and
electrical (13 of 13). The project's clock report on it
read clk insertion 332.6 ps and skew 55.6 ps at SS, hold buffers 2.76% of cell area and SLVT
3.54% of cells. The macro clock pins lead the mean flip-flop arrival by 6.4 to 33.6 ps against the plan's 20
to 30 ps, and ``ring_clk`` insertion is 12.8 ps under the cap. Both remain to be tightened. A
whole sign-off run on commit b07e1f8 has not been made.
