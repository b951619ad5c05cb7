=================================================
Run r15: closing sign-off with the repair stage
=================================================

1. Runs
=======

Run r15 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit 9b7bc59 with an
empty build folder and an empty HOME, on 15 cores. It built every stage from synthesis to the
GDS, the repair stage included, ran the whole sign-off and the project's own checks, and wrote
the figures to ``runs/signoff.csv``. It took 60 minutes.

Its verdict lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 1081 s
    PASS  ir           2 of 2 items passed, 2170 s
    PASS  drc          3 of 3 items passed, 2648 s
            note: the deck ran on 90 of the die's 450 windows; --seed draws others
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS galliwasp_kgu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    checks-own PASS

Run r14 was the same command on a clean clone of commit ad1bcfe. Sign-off passed, 27 checks
with the lock check not applicable, because that clone had no locked limits to compare beside
it. The project's own clock check failed before its first layout session::

    timeout: failed to run command 'ROUTE_CHECKS=tools/route_checks.tcl': No such file or directory

Commit 5797735 had put the wiring hook's path in front of the layout tool's command, which
``timeout`` cannot run. Commit 5c80d43 exports the path instead. Every other own check of run
r14 passed, and its layout is the one of run r15, stage for stage.

2. Figures
==========

The figures below are sign-off's, but for those marked as the project's own checks. The
repair stage is compared with run r11, the last run without it.

=================================  ==================  ==================
Figure                             r11                 r15
=================================  ==================  ==================
Setup WNS, SS (ps)                 +61.4               +61.1
Hold WNS, FF, both modes (ps)      +6.3                +15.7
Port skew (ps)                     23.1                23.1
Static IR drop, VDD                1.41%               1.41%
Power at the workload, SS (mW)     161.7               162.0
DRC, LVS, router markers           0, pass, 0          0, pass, 0
Placed cells, no taps or fill      n/a                 65,194
Hold buffers (own check)           3.10%               4.77%
SLVT share (own check)             6.46%               6.17%
Insertion, clk and ring_clk, SS    334.1, 333.7 ps     334.1, 333.7 ps
Skew, clk, SS (own check)          54.0 ps             54.0 ps
Utilization (own check)            47.91%              47.91%
Testbench runs together            24.4 s              23.1 s
=================================  ==================  ==================

The placed cells are sign-off's count of standard cells, taps, fill and decap left out, the
cells that the SLVT share also counts. An earlier version of this record labelled the figure as
counted with taps and fill. The utilization is the plan's, on the floorplan's netlist.

3. Worst paths
==============

The worst setup path at SS and the worst hold path at FF of each mode are given below, from
sign-off's timing reports, shortened to the data path.

Functional mode, setup at SS, +61.1 ps. The feed-through from ``hdr_last`` to ``hdr_ready``
takes 87 ps inside the block, between the 330 ps of the input budget and the 330 ps of the
output budget, both counted from the mean clock arrival (the reference register's clock pin)::

    Startpoint: hdr_last (input port clocked by clk)
    Endpoint: hdr_ready (output port clocked by clk)
      0.3102 ^ u_xbar.stage1_bits[33][3][0]$_DFF_P_/CLK      reference arrival
      0.6402 v input external delay                          330 ps budget
      0.6623 v input8427/Y (BUFx6f_ASAP7_75t_SL)
      0.6830 ^ u_intake._3088_/Y (AOI21x1_ASAP7_75t_SL)
      0.7059 ^ rebuffer2255/Y (BUFx6f_ASAP7_75t_SL)
      0.7256 ^ output8613/Y (BUFx12f_ASAP7_75t_SL)
      0.7271 ^ hdr_ready (out)                               data arrival
      0.7882   required: 1.1432 arrival - 0.025 uncertainty - 0.330 output budget
      0.0611   slack (MET)

It is bounded by the two port budgets that the specification sets: 833 - 330 - 330 - 25 =
148 ps are left for the path. Register-to-register paths have at least +66.7 ps.

Shift mode, setup at SS, +617.7 ps. At the 100 MHz test clock every register path has several
nanoseconds, so the worst is the reset pin ``rst_n`` into its synchronizer, under the one-period
bound of ``set_max_delay``::

    Startpoint: rst_n (input port)
    Endpoint: u_core_reset_sync.first_stage$_DFF_P_
      0.1567 ^ rebuffer946/Y (INVx2_ASAP7_75t_R)
      0.1628 ^ u_core_reset_sync.first_stage$_DFF_P_/D       data arrival
      0.7805   required: 0.833 max_delay - 0.0525 library setup
      0.6177   slack (MET)

Both modes, hold at FF, +15.7 ps. A direct scan connection between two header buffer registers,
whose capture clock arrives 27 ps after the launch clock, since they hang on different leaves
of one tap::

    Startpoint: u_intake.g_buffer[0].g_slice[0].slice_q[247]$_DFF_P_ (clk)
    Endpoint: u_intake.g_buffer[0].g_slice[0].slice_q[148]$_DFF_P_ (clk)
      0.1713 ^ slice_q[247]$_DFF_P_/CLK                      launch clock
      0.2108 v slice_q[247]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      0.2110 v slice_q[148]$_DFF_P_/SI                       data arrival
      0.1985 ^ slice_q[148]$_DFF_P_/CLK                      capture clock
      0.1954   required: + 0.008 uncertainty - 0.0153 pessimism removed + 0.0041 hold
      0.0157   slack (MET)

It is bounded by the repair stage's hold margin of 16 ps: the repair read this end at or just
above its margin on its own extraction, and sign-off's extraction reads it 0.3 ps lower. The
shift mode gives the same path, since hold does not depend on the period.

4. Repair stage
===============

The repair stage of run r15 printed the hold endpoints under 20 ps at FF by class, on its own
extraction, before and after the repair. The shift mode gave the same counts.

==============  ===================  ===================
Class           Before               After
==============  ===================  ===================
Port            193, worst +7.5      10, worst +8.5
Macro pin       24, worst +14.0      3, worst +18.4
Scan input      3,324, worst +10.0   1,023, worst +16.1
Crossing        none under 20        none under 20
Register        26, worst +15.0      none under 20
==============  ===================  ===================

The port class ends at +8.5 ps on the feed-through from ``hdr_last`` to ``hdr_ready``, which
the layout tool reads 24 ps worse than sign-off (+32.7 ps there). It added 2,552 hold buffers
and resized 111 cells, and the router left no violation. The layout of run r15 is the one of
runs r13 and r14, stage for stage, and sign-off's classes stand in the record of run r13.

5. Macro clock pins
===================

The project's clock report of run r15 gives the lead of the macro clock pins over the mean
nominal arrival of the ``clk`` registers as 6.9 to 29.4 ps at SS and 12.9 to 27.9 ps at FF.
The four pins with the least lead are the context store's issue-word register files, at 6.9
to 7.6 ps. Sign-off's tables give the SRAM paths below.

=====================================  ===========  ===========
Path                                   SS           FF
=====================================  ===========  ===========
Setup into SRAM pins                   +165.2 ps    +413.0 ps
Setup out of SRAM pins                 +503.4 ps    +399.7 ps
Hold into SRAM pins                    +76.3 ps     +17.0 ps
Hold out of SRAM pins                  +142.0 ps    +153.8 ps
=====================================  ===========  ===========

Hold into the SRAM pins at FF is the only figure that a smaller lead reduces, and the repair
stage holds it at its margin. The plan's window now accepts 5 to 35 ps (plan, section 7.1).

6. Not checked
==============

The DRC deck ran on 90 of the die's 450 windows, as sign-off draws them. Two more draws on the
GDS of run r15 (``signoff run --only drc --seed 2`` and ``--seed 3``, each with its own output
folder) passed as well, with no marker outside the rules that stock blocks break. By the window
positions read from their GDS files, the three draws cover 185 of the 450 windows, and the
other 265 were not checked. ASAP7 has no LVS deck and no antenna rules. Paths, power and IR drop
at the 17 fake SRAMs are estimates.
