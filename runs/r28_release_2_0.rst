=================================================
Run r28: release 2.0, macro clocks gated by access
=================================================

1. Runs
=======

Run r28 ran on one clean clone of commit a515f50 with an empty build folder and an empty HOME,
on 15 cores. The commands and their results are listed below.

==========================================  ==========  ==================================================
Command                                     Time        Result
==========================================  ==========  ==================================================
``make signoff SIGNOFF_FLAGS=--record``     32.9 min    Release 2.0 from synthesis to GDS, releases 1.0
                                                        to 1.3 rebuilt for the frozen comparison; SIGNOFF
                                                        PASS, 30 passed, 4 not applicable; own checks
                                                        passed
``make release-layouts``                    9 s         The four ``final.def`` files of releases 1.0 to
                                                        1.3 equal those of runs r16, r18, r21 and r26
``make handoff``                            51 s        Views of release 2.0 and the spare report, every
                                                        view check passed, five faults caught
``make handoff-1.3``                        84 s        Views of release 1.3, for the comparison of the
                                                        abstracts
``make release``                            28.3 min    SIGNOFF PASS, 31 passed, 3 not applicable,
                                                        record 20 of 20, nothing open
``signoff run ... --only drc --seed N``     16 to 20    DRC passed on another draw of 90 windows, for
                                            min each    each of seeds 2 to 12
``make drc-windows``                        26 s        271 of the die's 450 windows in the twelve
                                                        draws
==========================================  ==========  ==================================================

``make release`` and the DRC draws ran side by side on the build that ``make signoff`` left,
after ``make handoff``, three draws at a time, and seeds 8 to 12 five at a time after them. The verdict lines of ``make signoff``::

    PASS  frozen       3 of 3 items passed, 245 s
    PASS  power        4 of 4 items passed, 693 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       3 of 3 items passed, 183 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS galliwasp_kgu_gated: 30 passed; not applicable: antenna, rebuilt, levels, record
    checks-own PASS
    115 passed, 0 failed
    240 passed, 0 failed
    check_spares PASS

The own checks were the scan shift simulation through all eight chains of the final netlist,
the four-state reset simulation on the RTL, the clock report at SS and FF, the hold-buffer
share, the SLVT share, the utilization, the floorplan check (115 items) and the spare report
(240 items, 46 islands, worst reach 32.8 um against 40 um).

2. Figures
==========

The targets and goals of release 2.0 are listed below beside release 1.3's (runs r25 and
r26). Slacks, IR drop and power are sign-off's; insertion, skew, hold buffers and SLVT share
are the project's own checks on the final database.

========================================  ================  ================  ================
Figure                                    Bound             Release 1.3       Release 2.0
========================================  ================  ================  ================
Power on the workload (goal)              110.0 mW          162.53 mW         87.34 mW
Logic power, power less macros' (goal)    33.2 mW           33.18 mW          32.25 mW
Setup at SS                               0                 +35.9 ps          +38.7 ps
Hold at FF, func and shift (goal)         +10 ps            +15.7 ps          +15.3 ps
Port skew                                 as specified      23.1 ps           23.7 ps
Insertion, latest at SS                   350 ps            334.1 ps          338.1 ps
Skew at SS, every register and macro pin  80 ps             54.0 ps           62.9 ps
Hold buffers                              10% of area       4.69%             4.13%
SLVT share                                35% of cells      6.69%             4.47%
IR drop, VDD                              3%                1.41%             1.03%
Synthesized cells                         about 48,000      50,384            50,188
Standard-cell area                                          11,141 um2        11,082 um2
Utilization at the floorplan              48%               47.91%            48.02%
Testbench, sign-off's RTL simulation      40 s              32.2 s            21.9 s
========================================  ================  ================  ================

The worst setup path at SS is a register path in the join unit's tag check
(``u_join.rsp_q[75]`` to ``u_join.check_lsb_q``), and the worst hold path at FF is a header
input into the window buffer (``hdr_data[142]``). The frozen comparison against release 1.3's
final DEF found the same pins, pin order and outline (3 of 3). The 17 macros stand where they
stood in release 1.3.

3. Power before and after
=========================

Sign-off's report of each instance gives the parts below, with the workload's activity from
4,438.6 to 7,850.6 ns. The plan's estimate (plan, section 17.4) stands beside them.

=======================================  ===========  ===========  ===========
Part                                     Release 1.3  Estimate     Release 2.0
=======================================  ===========  ===========  ===========
Fixed macro power                        33.0 mW      33.0 mW      33.0 mW
Result banks' own, 8 macros              52.7 mW      1.0 mW       1.03 mW
Context store's own, 4 macros            26.4 mW      3.8 mW       3.79 mW
Template SRAMs' own, 5 macros            17.3 mW      17.3 mW      17.27 mW
Flip-flops                               12.6 mW                   12.72 mW
Clock, hold and repair buffers           14.6 mW                   13.88 mW
Clock gates (of them the 29 macro gates  3.0 mW                    3.08 mW
0.10 mW)                                                           
Other gates                              3.0 mW                    2.57 mW
Logic                                    33.2 mW      32.9 mW      32.25 mW
Total                                    162.5 mW     88.0 mW      87.34 mW
=======================================  ===========  ===========  ===========

Each macro's own power is listed below. A result bank now draws only its leakage, since no
clock edge reaches it on the workload; a context store macro draws 0.815 mW of clock-pin power,
12.5% of its two pins' 6.46 mW; a template SRAM is clocked on every cycle, as before.

==================================  =============  =============
Macros                              Release 1.3    Release 2.0
==================================  =============  =============
Result banks, each of 8             6.587 mW       0.129 mW
Context store, each of 4            6.596 to       0.945 to
                                    6.600 mW       0.949 mW
Template SRAMs, each of 5           3.412 to       3.426 to
                                    3.525 mW       3.517 mW
==================================  =============  =============

``make macro-activity`` on the release's RTL counted the same accesses as for release 1.3's
function (run r26): no bank access, 512 reads and 512 writes of each context store half and
4,096 reads of each template SRAM in 4,096 cycles, and found each of the 29 macro clock pins
clocked exactly in those cycles (47 items passed).

4. Macro clocks
===============

Each macro clock pin's path from the ``clk`` pin, its latest arrival at SS and its lead over the
mean register arrival are listed below, from ``scripts/macro_clocks.py`` on each release's final
netlist and the project's clock reports (extracted wires of the hand-off's slow corner). Levels
count the cells on the path, the trunk's included; the last one is the macro's clock buffer in
release 1.3 and its clock gate in release 2.0. The gated nets from gate to pin are 1.3 to 7.0
um long.

=======================  ===========  ===========  =============  =============  =============  =============
Macro clock pin          Levels, 1.3  Levels, 2.0  SS late, 1.3   SS late, 2.0   Lead SS, 1.3   Lead SS, 2.0
=======================  ===========  ===========  =============  =============  =============  =============
bank 0.0 rclk            5 BUFx3      5 ICGx3         288.7 ps       268.9 ps        13.6 ps        32.6 ps
bank 0.0 wclk            5 BUFx3      5 ICGx3         288.0 ps       268.8 ps        14.3 ps        32.6 ps
bank 0.1 rclk            5 BUFx4f     5 ICGx3         272.0 ps       276.8 ps        29.5 ps        25.6 ps
bank 0.1 wclk            5 BUFx4f     5 ICGx3         272.0 ps       277.5 ps        29.5 ps        25.0 ps
bank 1.0 rclk            5 BUFx3      5 ICGx3         289.1 ps       268.9 ps        13.3 ps        32.5 ps
bank 1.0 wclk            5 BUFx3      5 ICGx3         288.4 ps       268.1 ps        13.9 ps        33.2 ps
bank 1.1 rclk            5 BUFx3      5 ICGx3         293.4 ps       273.9 ps         9.2 ps        28.2 ps
bank 1.1 wclk            5 BUFx3      5 ICGx3         292.7 ps       273.4 ps         9.8 ps        28.7 ps
bank 2.0 rclk            5 BUFx3      5 ICGx2         287.2 ps       279.2 ps        15.0 ps        22.0 ps
bank 2.0 wclk            5 BUFx3      5 ICGx2         286.6 ps       279.1 ps        15.6 ps        22.0 ps
bank 2.1 rclk            5 BUFx4f     5 ICGx2         271.9 ps       273.4 ps        29.6 ps        26.8 ps
bank 2.1 wclk            5 BUFx4f     5 ICGx2         271.9 ps       274.3 ps        29.6 ps        25.9 ps
bank 3.0 rclk            5 BUFx3      5 ICGx2         287.9 ps       280.6 ps        14.4 ps        20.7 ps
bank 3.0 wclk            5 BUFx3      5 ICGx2         287.2 ps       279.8 ps        15.0 ps        21.4 ps
bank 3.1 rclk            5 BUFx3      5 ICGx2         293.0 ps       273.4 ps         9.5 ps        27.0 ps
bank 3.1 wclk            5 BUFx3      5 ICGx2         292.4 ps       273.0 ps        10.1 ps        27.3 ps
context 0 issue rclk     5 BUFx3      6 ICGx3         295.5 ps       280.7 ps         7.2 ps        20.9 ps
context 0 issue wclk     5 BUFx3      6 ICGx3         294.8 ps       280.5 ps         7.9 ps        21.1 ps
context 0 meta rclk      5 BUFx3      6 ICGx4         294.0 ps       275.7 ps         8.5 ps        25.8 ps
context 0 meta wclk      5 BUFx3      6 ICGx3         294.0 ps       283.0 ps         8.5 ps        18.8 ps
context 1 issue rclk     5 BUFx3      6 ICGx3         295.6 ps       280.1 ps         7.2 ps        21.4 ps
context 1 issue wclk     5 BUFx3      6 ICGx3         294.9 ps       279.7 ps         7.8 ps        21.8 ps
context 1 meta rclk      5 BUFx3      6 ICGx3         292.3 ps       281.3 ps        10.1 ps        20.3 ps
context 1 meta wclk      5 BUFx3      6 ICGx3         291.7 ps       280.8 ps        10.8 ps        20.7 ps
template 0 clk           7 BUFx4f     5 ICGx2         285.6 ps       275.1 ps        17.9 ps        24.8 ps
template 1 clk           7 BUFx4f     5 ICGx2         285.8 ps       273.5 ps        17.9 ps        26.3 ps
template 2 clk           6 BUFx3      6 ICGx3         276.0 ps       274.5 ps        26.5 ps        26.0 ps
template 3 clk           6 BUFx3      6 ICGx3         274.2 ps       271.8 ps        28.1 ps        28.5 ps
template 4 clk           7 BUFx6f     6 ICGx3         277.8 ps       273.8 ps        25.4 ps        26.5 ps
=======================  ===========  ===========  =============  =============  =============  =============

The macro pins' groups are summarized below, in ps, as the clock summary gives them.

==============================  ============================  ============================
Macros                          Release 1.3, SS min-max skew  Release 2.0, SS min-max skew
==============================  ============================  ============================
Template SRAMs                  240.4-285.8, 10.2             237.3-275.1, 3.7
Context store                   257.6-295.6, 3.6              238.7-283.0, 7.0
Result banks                    239.7-293.4, 20.5             231.5-280.6, 12.5
Every register and macro pin    239.7-334.1, 54.0             231.5-338.1, 62.9
==============================  ============================  ============================

At FF the macro pins lead by 16.4 to 24.2 ps, and the clock's skew is 42.0 ps.

5. Macro paths
==============

The worst slacks into the macros' pins and from their outputs, functional mode, are listed
below (``scripts/macro_slack.py`` on sign-off's timing tables). A bank or context store read
ends at registers whose worst path starts elsewhere.

==================  ===============  ===============  ==============  ==============
Macros              Setup SS, 1.3    Setup SS, 2.0    Hold FF, 1.3    Hold FF, 2.0
==================  ===============  ===============  ==============  ==============
Result banks        +301.1 ps        +346.5 ps        +20.1 ps        +19.2 ps
Context store       +404.1 ps        +381.6 ps        +19.8 ps        +21.1 ps
Template SRAMs      +164.7 ps        +87.7 ps         +17.0 ps        +20.4 ps
Template outputs    +503.5 ps        +510.8 ps        +153.7 ps       +143.6 ps
==================  ===============  ===============  ==============  ==============

The gates' enables meet setup at SS by +71.0 ps or more (the template SRAM 0 gate, from
``u_intake.tok_profile[1]`` through the choice of the profile's lookup enables) and hold at FF
by +126.3 ps or more. The template SRAMs' input paths, from the intake's token registers,
lost 77 ps against release 1.3 in the new layout and keep +87.7 ps; the cause was not traced.

6. Views
========

The LEF abstract of release 2.0 holds the same outline, the same 1,216 pins with the same
shapes and directions and the same obstructions as release 1.3's (``make handoff-1.3`` in the
same run); only the two supply pins stand at another place in the file. The scan chains are
stitched anew: seven of 1,890 and one of 1,889 flip-flops, 15,119 in all, in another order than
release 1.3's. The Liberty views, SPEF, netlist and GDS are those of the new layout.

7. Release bars and DRC
=======================

``make release`` ran every check again with the release bars on the same build::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS galliwasp_kgu_gated: 31 passed; not applicable: antenna, rebuilt, levels

Sign-off's DRC draw and the draws of seeds 2 to 12 all passed. ``make drc-windows`` places each
cut of a draw in the window of the median centre of its layers' shapes, and counts 271 of the
die's 450 windows in the union of the twelve draws (238 after the first seven); some draws count
88 or 89 windows, where two cuts fall in one window by that rule. Since every window of release
2.0 is new, the other 179 windows were not checked by the kit's deck. Their wires passed the router's own check and
sign-off's routing check of the technology LEF's rules. Markers of the rules that stock blocks
of the kit also break are not judged.

8. What was not checked
=======================

The memories are the kit's fake SRAMs, so the macro power, its saving by the gates, the macro
path timing and the IR drop are estimates. No scan test pattern was generated. The template
SRAMs' input paths lost 77 ps of setup slack against release 1.3, and the cause was not traced.
