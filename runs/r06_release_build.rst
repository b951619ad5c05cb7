===========================================
Run r06: whole sign-off of a clean checkout
===========================================

1. Run
======

Run r06 built commit 8ca59cc from a clean checkout with ``make backend`` (synthesis to GDS in
about 10 minutes on 8 threads) and ran the whole sign-off on it in both modes at the three
corners, with ``--record``, in 44 minutes. It is the first whole run on the frozen RTL. The
checkout had no locked limits beside it, so the lock check read N/A there; it passes in the
project's own tree and in CI.

2. Result
=========

The verdict was SIGNOFF FAIL with 25 checks passed and two failed, ``ir`` and ``clocks``. The
main figures are below, from the sign-off report.

====================================  ==============================  ======================
Figure                                Value                           Limit
====================================  ==============================  ======================
Setup slack, worst mode and corner    +29.8 ps (func, SS)             >= 0
Hold slack, worst                     +4.3 ps (func and shift, FF)    >= 0
Shift-mode setup slack, SS            +587.9 ps                       >= 0
Mean clk arrival, SS / FF             311.4 / 193.6 ps
Clock skew                            85.1 ps                         80 ps (specification)
Port skew, func SS                    56.6 ps                         41.65 ps (5% of period)
Router violations, DRC, LVS           0, 0 (57,928 stock markers),    none
                                      pass
Power at the workload, SS             164.1 mW (macros 129.3 mW)
Static IR drop, VDD / VSS             3.38% / 3.97%                   3%
Lines and branches covered            100% / 100%                     90%
Mutants caught, all / control         96.7% / 95.0%                   85% / 70%
Cells placed (with fill removed)      68,174, 11,490 um2
====================================  ==============================  ======================

The failing items read::

    fail port_skew/func/SS/clk: 0.056591 ns (at most 0.04165), u_intake.meta_in_q[1]$_DFF_P_/CLK
         at 0.2548, mean 0.3114; 240 of 1709 port registers over
    fail drop/VDD: 3.3802 % (at most 3), 21.3 mV at u_join.g_bank[2].g_half[1].u_bank.u_macro
    fail drop/VSS: 3.9668 % (at most 3), 25 mV at u_join.g_bank[1].g_half[1].u_bank.u_macro

The project's own checks on the same build: the scan shift simulation passed through all eight
chains of the final netlist, the four-state reset simulation passed, hold buffers were 6.07% of
cell area and SLVT 6.25% of cells. The clock report failed: clk insertion 377.1 ps at SS (997
of 1,733 port registers and macro pins over 350 ps), skew 92.8 ps over all sinks, and
``ring_clk`` insertion 371.8 ps.

3. Diagnosis
============

Clock. Every copy of a wide clock gate kept the first gate's tap, so one tap drove 4,290
flip-flops, 2,901 of which were nearer another tap, while another drove 468. The tap means
spread from 263 to 341 ps, which gave both the skew and the late port registers, and the
``ring_clk`` root delay, which follows clk's late mean, took ``ring_clk`` over the cap too.
Run r07 treats it.

IR drop. The worst points are the result-bank macros in the south-east, furthest from the
M9 supply pins along the straps. The check adds the specification's macro power (1.5 mW a
register file) to each macro's own Liberty power, which the typical-only register-file view
puts at 6.5 mW, so the macros draw 129.3 mW where the specification assumes 33 mW. The drop
figure is therefore an estimate on the high side. No own check at the specification's macro
power has been written yet, and the grid over the banks has not been changed. Both stay open.
