=============================================================
Run r26: release 1.3 rebuilt, the starting point of release 2.0
=============================================================

1. Run
======

Run r26 ran ``make signoff`` on one clean clone of commit 41a2621 (release 1.3 with its
records) with an empty build folder and an empty HOME, on 15 cores, in 31.5 min. It is the
measured starting point of release 2.0's plan (plan, section 17), and it gives release 1.3's
final DEF, whose sum ``runs/release_layouts.sha256`` now holds.

The rebuilt ``final.def`` files of releases 1.0, 1.1 and 1.2 equal those of runs r16, r18 and
r21. Release run r25's own ``final.def`` of release 1.3 was not kept, so the sum recorded for
release 1.3 (472606a5...) is that of this rebuild of the same sources, and every later rebuild
(runs r27 and r28) gave the same file. Sign-off of release 1.3 gave the figures of run r25, and
one failure, expected at this commit::

    FAIL  lock         1 of 2 items passed, 0 s
    SIGNOFF FAIL galliwasp_kgu_eco2 (not signed off): 30 passed; failed: lock; not applicable:
      antenna, rebuilt, levels
    checks-own PASS

The lock now holds release 1.3's testbench, which this commit did not have. Every other check
passed: setup at SS +35.9 ps, hold at FF +15.7 ps, port skew 23.1 ps, IR drop 1.41%, power
162.53 mW, mutants 29 of 30 and 20 of 20 with survivor 12 as before.

2. Power by part
================

Sign-off's report of each instance gives the parts below (``power/instances.tsv``, SS, the
workload's activity from 4,438.6 to 7,850.6 ns). The fixed macro power of the specification,
33.0 mW, comes on top of the instances.

=======================================  ==========
Part                                     Power
=======================================  ==========
Register files' own, 12 macros           79.1 mW
Template SRAMs' own, 5 macros            17.3 mW
Flip-flops                               12.6 mW
Clock, hold and repair buffers           14.6 mW
Clock gates                              3.0 mW
Other gates                              3.0 mW
Fixed macro power                        33.0 mW
Total                                    162.5 mW
=======================================  ==========

Each macro's own power is given below. Of a register file's 6.59 mW, 6.46 mW is the internal
power of its two clock pins and 0.13 mW leakage; of a template SRAM's, 3.23 mW is its clock pin.

==========================================  =========  ========  =========  =========
Macros                                      Internal   Outputs   Leakage    Total
==========================================  =========  ========  =========  =========
Result banks, each of 8                     6.459 mW   0         0.129 mW   6.587 mW
Context store, each of 4                    6.466 mW   0 to      0.129 mW   6.596 to
                                                       0.005 mW             6.600 mW
Template SRAMs, each of 5                   3.229 mW   0.054 to  0.129 mW   3.412 to
                                                       0.167 mW             3.525 mW
==========================================  =========  ========  =========  =========

3. Accesses, clocks and macro paths
===================================

``make macro-activity`` on the RTL of release 1.3's function (commit cce97fc, rtl/ with ECO 1
and ECO 2 folded in, before the gates) counted the workload's measured window of 4,096 cycles:
the result banks 0 reads and 0 writes, each context store half 512 reads and 512 writes
(12.5% each), each template SRAM 4,096 reads (100%) and no write.

The project's clock summary of release 1.3's final database gives the macro clock pins below
(ps from the clock pin, extracted wires, 5% OCV; skew is the spread of the nominal arrival).

==============================  =====  =======  =======  =======  =======  =======  =======
Macros                          Pins   SS min   SS max   SS skew  FF min   FF max   FF skew
==============================  =====  =======  =======  =======  =======  =======  =======
Template SRAMs                  5      240.4    285.8    10.2     144.1    174.1    9.4
Context store                   8      257.6    295.6    3.6      146.2    168.7    3.3
Result banks                    16     239.7    293.4    20.5     139.1    169.8    11.8
Every register and macro pin    14801  239.7    334.1    54.0     139.1    203.6    41.6
==============================  =====  =======  =======  =======  =======  =======  =======

Sign-off's timing tables give the worst slack into the macros' pins and from their outputs to a
register (``scripts/macro_slack.py``), functional mode. A bank or context store read ends at
registers whose worst path starts elsewhere, so no path from their outputs is the worst of its
endpoint.

==================  ===============  ==============  ==============
Macros              Setup SS, into   Hold FF, into   Setup SS, from
==================  ===============  ==============  ==============
Result banks        +301.1 ps        +20.1 ps        none listed
Context store       +404.1 ps        +19.8 ps        none listed
Template SRAMs      +164.7 ps        +17.0 ps        +503.5 ps
==================  ===============  ==============  ==============
