====================================================
Runs r10 and r11: whole sign-off, first SIGNOFF PASS
====================================================

1. Runs
=======

Run r10 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit e174206, with an
empty build folder. It built every stage from synthesis to the GDS, ran the whole sign-off in
both modes and at every corner, and then the project's own checks. It took 64 minutes on 15
cores, 56 of them in sign-off. Against run r06 it carries the denser power grid of run r09
(commit 3cdc637), the clock gate taps and scan enable repair of runs r07 and r08, and the
register files placed off the M5 tracks in the floorplan (commit 78c5ba6).

Run r11 is the same command on a clone of commit f5a6f12, whose testbench drives and samples in
the clocks' own time steps (commit fe544d0). Its layout stages were taken from run r10's build
folder, because no input of theirs changed in content, and every check ran again.

2. Result
=========

Run r10 ended SIGNOFF PASS with 28 checks passed and 6 not applicable (frozen, antenna,
rebuilt, levels, faults, record), and all six of the project's own checks passed. The figures
below compare it with run r06.

====================================  ==================  ==================
Figure                                r06 (8ca59cc)       r10 (e174206)
====================================  ==================  ==================
Verdict                               FAIL, 25 passed     PASS, 28 passed
Setup WNS, SS (ps)                    +29.8               +61.4
Hold WNS, FF (ps)                     +4.3                +6.3
Port skew, SS (ps)                    56.6 (over 41.7)    23.1
Clock skew, sign-off (ps)             n/a                 46.2
Static IR drop, VDD / VSS             3.38% / 3.97%       1.41% / 1.29%
Power at the workload, SS (mW)        164.1               161.8
DRC violations, router markers        0, 0                0, 0
Placed cells                          68,174              62,642
clk insertion / skew, SS (own, ps)    377.1 / 92.8        334.1 / 54.0
ring_clk insertion, SS (own, ps)      371.8               333.7
Hold buffers, share of cell area      6.07%               3.10%
SLVT share of cells                   6.25%               6.46%
Testbench runs together (s)           n/a                 41.8
====================================  ==================  ==================

Run r11 ended SIGNOFF PASS as well, with the same 28 checks passed and all six own checks
passed, in 49 minutes. Its layout figures equal run r10's. The testbench runs took 24.4 s
together against 41.8 s, coverage stayed at 100% of lines and branches, mutants at 29 of 30 and
control mutants at 19 of 20, and the power at the workload read 161.7 mW over a window that
starts 1.8 ns later.

The own clock report of run r10 reads the final database with the extracted wires of the
hand-off's slow corner. That of run r06 read the routed database with global-routing wires.

3. What the checks left out
===========================

Sign-off's notes on run r10 say what it did not judge. ASAP7 has no LVS deck, so LVS traced
the GDS's metal and vias to the cells' pins and extracted no device. The DRC deck ran on 90 of
the die's 450 windows, and 95,690 markers in 14 rules that stock blocks also break were not
judged. The kit has no antenna rules. The 17 macros are black boxes taken as their LEF pins,
and their timing, power and IR drop rest on typical-only fake views, so those figures are
estimates. The drop check adds the specification's macro power to each macro's own Liberty
power, which puts the macros at 129.4 mW where the specification assumes 33 mW.

The testbench runs took 41.8 s together in run r10, over the specification's 40 s, and 24.4 s in
run r11.

4. Report excerpt
=================

The verdict lines of run r11, and those of its own checks, read::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 70 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  structure    7 of 7 items passed, 83 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 154 s
    PASS  coverage     3 of 3 items passed, 157 s
    PASS  crossings    7 of 7 items passed, 260 s
    PASS  placement    4 of 4 items passed, 561 s
    PASS  grid         7 of 7 items passed, 709 s
    PASS  lvs          7 of 7 items passed, 807 s
    PASS  equiv        6 of 6 items passed, 871 s
    PASS  parasitics   3 of 3 items passed, 958 s
    PASS  electrical   13 of 13 items passed, 959 s
    PASS  slack        36 of 36 items passed, 964 s
    PASS  corners      11 of 11 items passed, 964 s
    PASS  rtl          6 of 6 items passed, 1046 s
    PASS  macros       11 of 11 items passed, 1452 s
    PASS  gatesim      22 of 22 items passed, 1727 s
    PASS  power        4 of 4 items passed, 1944 s
    PASS  routing      6 of 6 items passed, 2311 s
    PASS  ir           2 of 2 items passed, 2499 s
    PASS  exceptions   3 of 3 items passed, 2556 s
    PASS  constrained  19 of 19 items passed, 2556 s
    PASS  clocks       16 of 16 items passed, 2556 s
    PASS  sdc          21 of 21 items passed, 2558 s
    PASS  drc          3 of 3 items passed, 2714 s
    PASS  mutants      2 of 2 items passed, 2748 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS galliwasp_kgu: 28 passed; not applicable: frozen,
        antenna, rebuilt, levels, faults, record

    scan_shift_sim PASS
    reset_x_sim PASS
    PASS ss clk insertion: 334.1 ps at most over 14704 sinks,
        0 of 1732 port registers and macro pins over 350 ps
    PASS ss clk skew: 54.0 ps over all sinks,
        52.5 ps over port registers and macro pins
    PASS ff clk insertion: 203.6 ps at most over 14704 sinks,
        0 of 1732 port registers and macro pins over 350 ps
    PASS ff clk skew: 41.6 ps over all sinks,
        40.3 ps over port registers and macro pins
    clock_report PASS
    PASS hold buffer area: 3.10 %
        (3872 cells named hold*, 333.5 um2 of 10761.3 um2; limit 10 %)
    PASS SLVT share: 6.46 % of 62642 cells without taps, fill and decap (limit 35 %)
    PASS utilization: 47.91 %
        (cells 9375 um2 with scan flip-flops, macros 10393 um2, core 41263 um2; target 48.0 +- 1.0)
    check_utilization PASS
    checks-own PASS
