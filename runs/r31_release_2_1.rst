==========================
Run r31: release 2.1
==========================

1. Runs
=======

Run r31 built and signed off release 2.1 on one clean clone of commit 411fd49 with an empty
build folder and an empty HOME, on 15 cores, with the tool versions of ``tools/README.rst``.
The commands and their results are listed below.

==========================================  ==========  ==================================================
Command                                     Time        Result
==========================================  ==========  ==================================================
``make signoff SIGNOFF_FLAGS=--record``     34.5 min    SIGNOFF PASS, 30 passed, 4 not applicable; own
                                                        checks passed; ``runs/signoff.csv`` written
``make handoff``                            73 s        Every view check passed, five faults caught
``make release``                            28.3 min    SIGNOFF PASS, 31 passed, 3 not applicable,
                                                        record 20 of 20, nothing open
``signoff run ... --only drc --seed N``     18 to 19    DRC passed on each of seeds 2 to 6
                                            min each
``make drc-windows``                        1 min       227 of the die's 450 windows in the six
                                                        draws, OPEN (exit 1), since 223 were in none
==========================================  ==========  ==================================================

The continuous integration command, ``.ci/run``, passed on a clean clone of commit 74b9327
(release 2.1 with the tools README) with an empty HOME in 655 s, beside ``make release``, and
again on a clean clone of commit 2edb793, which holds the shared simulation runner code and
this run's records, in 658 s.

2. Figures
==========

The verdict lines of ``make signoff`` and ``make release``::

    SIGNOFF PASS galliwasp_kgu_gated: 30 passed; not applicable: antenna, rebuilt, levels, record
    checks-own PASS
    115 passed, 0 failed
    245 passed, 0 failed
    check_spares PASS
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS galliwasp_kgu_gated: 31 passed; not applicable: antenna, rebuilt, levels

The figures against release 2.0's release run:

=============================================  ================  ================
Figure                                         Release 2.0, r28  Release 2.1, r31
=============================================  ================  ================
Largest counted latency of any bench run       12 (r30)          8
Setup slack, SS                                +38.7 ps          +17.2 ps
Hold slack, FF, both modes                     +15.3 ps          +14.1 ps
Port skew                                      23.7 ps           18.9 ps
Power on the workload                          87.34 mW          87.25 mW
Logic power                                    32.25 mW          32.13 mW
Synthesized cells                              50,188            51,098
Cell area                                      11,082 um2        11,116 um2
Wire length                                    583,498 um        596,376 um
IR drop, SS                                    1.03%             1.09%
Bench, twelve runs                             21.9 s            30.3 s
clk insertion and skew, SS (own check)         338.1, 62.9 ps    333.0, 56.8 ps
Hold buffers, SLVT share (own checks)          4.13%, 4.47%      4.12%, 5.02%
Spare islands, reach                           46, 32.8 um       47, 32.9 um
=============================================  ================  ================

The worst setup path is the mend of the late mask read, from ``u_intake.profile_in_q[3]``
through the lookup-enable table and the lowest-slot logic to ``u_intake.token_last``, 20
cells. Hold is worst at FF on paths from the ``rsp_data`` inputs into the response register
(+14.1 ps). The frozen comparison found 0 changes in release 2.0's pins, pin order and outline.
The five faults of the configuration were caught, and every mutant of the draw was killed.

The final DEF and GDS have the SHA-256 sums below; the layout equals that of the trial build of
run r30 after its repair stage changed.

=============================================  ==================================================================
File                                           SHA-256
=============================================  ==================================================================
``build/release-2.1/spares/layout/final.def``  8cc7e6448f9b5306368883ae500c27b521c2a338b6c3836a55e07a93df28cf50
``build/release-2.1/spares/layout/final.gds``  a0fbc7a9ea04758d25350dbd8f979085ffe2e5cf1aae677db2654b36f711c54f
=============================================  ==================================================================

3. Views
========

``make handoff`` read each SDC file back in the layout tool. Register-to-output paths lost 6.4
to 42.1 ps of reconvergence credit and met their budgets, and the feed-through read +3.2 ps
setup at SS and +8.6 ps hold at FF::

    PASS sdc_figures func  ss through/setup/clk     reference pin     3.18  figures     3.18  loss allowed   0.00
    PASS sdc_figures func  ff through/hold/clk      reference pin     8.61  figures     8.61  loss allowed   0.00

4. DRC
======

Sign-off's own draw and the draws of seeds 2 to 6, five at a time after ``make release``, all
passed; each also counted 92,000 to 96,000 markers in the 13 rules that stock blocks break
too, which sign-off does not judge. ``make drc-windows`` counts them against the whole die,
since every window of the new layout changed::

    union of the draws: 227 of 450 windows, 227 of 450 changed windows
    windows by macro area (17 macros): in all, drawn, not drawn
      wholly over a macro      28    0   28
      partly over a macro     160   56  104
      standard cells only     262  171   91
    drc_windows OPEN: 227 of 450 changed windows in a draw

The 223 windows that no draw held passed the router's check and sign-off's routing check of the
technology LEF's rules only.

5. Not run
==========

No scan test patterns were generated. The older releases were not rebuilt in this run; they
build at commit 940da72.
