==================================
Run r19: spare-cell island trials
==================================

1. Runs
=======

Run r19 is the series of spare stages and sign-off trials that built the islands of release 1.2
on the main checkout, each on the build of release 1.1 that the same checkout had made. The
figures below are those that the trials printed; their logs were not kept.

========  ===========================  ==============================================================
Trial     Sources                      What ran, and what it showed
========  ===========================  ==============================================================
1         Commit 4921878               The spare stage with every spare flip-flop's clock pin tied
                                       low, and a whole sign-off of the new configuration:
                                       SIGNOFF FAIL on two checks, 29 passed
2         Commit 1707cb6               The spare stage with the clock pins on leaf nets, and the
                                       structure, frozen, equivalence, RTL, electrical, slack,
                                       routing, constraints, clocks and goals checks alone: every
                                       check passed
3         Commit ac7d421               The ECO and spare stages on shared start and reroute steps:
                                       the layout of trial 2 again, and release 1.1's
                                       ``final.def`` unchanged
========  ===========================  ==============================================================

2. Tied clock pins
==================

In trial 1 the clock pins of the 90 spare flip-flops were tied low with their other inputs, so
that the clock tree kept its loads. Two checks failed:

- ``frozen``: the comparison of the clock tree with release 1.1's ``final.def`` counted the 90
  new registers as 90 changes of the tree. Its ``except`` list may excuse only spare clock pins
  on leaf nets, and a tied clock pin is not one.
- ``record``: no figures of the new configuration stood yet in ``runs/signoff.csv``, which the
  recording run writes.

Every other check passed, among them the constraints check, equivalence with release 1.1's RTL,
the RTL comparison, DRC, the mutants (29 of 30) and the goals. Its figures: 945 cells added, 222
nets routed again, setup at SS +36.0 ps, hold at FF +15.7 ps in both modes, power 162.40 mW of
which 2.9975 mW leakage, utilization 52.67%, 66,611 placed cells, IR drop on VDD 1.41%. The
whole run took 51.6 minutes. The tied pins also left 90 register clock pins unclocked, which
the timer reports.

The stage was changed to put each spare flip-flop's clock pin on the leaf net of the nearest
start register whose leaf a clock buffer drives (plan, section 15.2), and the configuration
excepts the spares' names with that reason. The leaf nets are freed of their hold for the
connection and held again before the nets are routed.

3. Clock pins on leaf nets
==========================

In trial 2 the stage put the 90 clock pins on 57 leaf nets, five of them ``ring_clk`` leaves
beside the ring node. The frozen check passed with the note that the ``except`` list allows 90
changes, and the partial run's figures were: 945 cells added, 278 nets routed again (the tie
nets, the 57 leaf nets and the nets that the router moved), setup at SS +35.9 ps, hold at FF
+15.7 ps in both modes, clock skew 62.4 ps as sign-off measures it and port skew 23.1 ps. The
goals check passed every goal that a partial run measures and reported the others as not
measured.

The spare report on that layout listed 45 islands of 18 spares and three ties, 810 spares and
135 ties, every input tied and every output open, and a worst reach of 33.45 um, in the join
unit; the other units' worst reach lay between 24.8 and 33.4 um, against the plan's 40 um.

4. The shared steps
===================

In trial 3 the ECO stage of release 1.1 and the spare stage read their database and route their
touched nets again through the same sourced steps, ``eco/start.tcl`` and ``eco/reroute.tcl``.
The rebuilt ``final.def`` of release 1.1 equals run r18's byte for byte, and the spare stage
wrote the same layout as before the change.
