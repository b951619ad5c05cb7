==================================================================
Run r29: release 2.0 repeated on a new machine, template input paths
==================================================================

1. Runs
=======

Run r29 repeated release run r28 on a new machine of the same kind, with the same tool
versions (``tools/README.rst``), on one clean clone of commit 4e9a883 with an empty build
folder and an empty HOME, on 15 cores. Commit 4e9a883 is release 2.0 (commit a515f50) with the
records of run r28 and ``scripts/macro_clocks.py``, which no stage reads. The commands and their
results are listed below.

==========================================  ==========  ==================================================
Command                                     Time        Result
==========================================  ==========  ==================================================
``make signoff SIGNOFF_FLAGS=--record``     32.9 min    SIGNOFF PASS, 30 passed, 4 not applicable; own
                                                        checks passed; ``runs/signoff.csv`` written
                                                        again equal to the committed file
``make release-layouts``                    13 s        Releases 1.0 to 1.3 equal runs r16, r18, r21
                                                        and r26 byte for byte
``make handoff``                            57 s        Every view check passed, five faults caught
``make release``                            32.6 min    SIGNOFF PASS, 31 passed, 3 not applicable,
                                                        record 20 of 20, nothing open
``signoff run ... --only drc --seed N``     18 to 22    DRC passed on each of seeds 2 to 22
                                            min each
``make drc-windows``                        58 s        298 of the die's 450 windows in the 22 draws,
                                                        OPEN (exit 1), since 152 were in none
``make macro-paths``                        20 s        Worst template SRAM input path of releases
                                                        1.3 and 2.0 (section 3)
==========================================  ==========  ==================================================

``make release`` ran beside the first six DRC draws (seeds 13 to 18, three at a time), and the
other draws ran five at a time after it. ``make macro-paths`` was added after this run (commit
c9debad) and ran on a copy of the run's build. The continuous integration command,
``.ci/run``, passed on a clean clone of commit 4e9a883 with an empty HOME in 672 s, beside the
sign-off, and again on a clean clone of commit bbb269a, which holds this run's scripts and
records, in 812 s.

2. Figures
==========

Every figure of run r28 came out the same. The verdict lines of ``make signoff`` and ``make
release``::

    SIGNOFF PASS galliwasp_kgu_gated: 30 passed; not applicable: antenna, rebuilt, levels, record
    checks-own PASS
    115 passed, 0 failed
    240 passed, 0 failed
    check_spares PASS
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS galliwasp_kgu_gated: 31 passed; not applicable: antenna, rebuilt, levels

The figures that sign-off wrote are those of run r28::

    synth_cells=50188 cell_area_um2=11082 wire_length_um=5.835e+05 power_mw=87.34
    setup_slack_ns=0.038724 hold_slack_ns=0.015324 timed_endpoints=68986 logic_power_mw=32.252

The final DEF and GDS of release 2.0 from this run have the SHA-256 sums below, for later
rebuilds to compare with. Run r28's files were not kept.

========================================================  ====================================================================
File                                                      SHA-256
========================================================  ====================================================================
``build/release-2.0/spares/layout/final.def``             8175b6ce1f91d5d45ab5caef12cdd560b125e0d5eb88d168f020db66e856c49d
``build/release-2.0/spares/layout/final.gds``             d8f809d84e99e1b21b5d3c21e023b77b79b8c3298b5917cd9b73c9d4c7ab1fe3
========================================================  ====================================================================

3. Template SRAM input paths
============================

Release 2.0's template SRAM input paths lost 77 ps of setup slack at SS against release 1.3
in run r28 (+164.7 ps to +87.7 ps at sign-off). ``make macro-paths`` times the worst path into
each template SRAM of both final layouts on one extraction with the kit's rules, without OCV,
and sums the data path's cell delays by threshold flavor. In both releases the path runs from
the intake's token profile register (``u_intake.tok_profile``) through the choice of the
lookup's template address into ``addr_in`` of template SRAM 0.

==============================  ==============  ==============  ==============
Part of the path, SS            Release 1.3     Release 2.0     Change
==============================  ==============  ==============  ==============
Launch clock at the register    192.7 ps        179.4 ps        -13.3 ps
Data path, launch cell to pin   485.2 ps        560.6 ps        +75.4 ps
Capture clock at the SRAM pin   150.9 ps        145.1 ps        -5.8 ps
Slack, layout tool              +241.0 ps       +173.1 ps       -67.9 ps
Slack, sign-off (5% OCV)        +164.7 ps       +87.7 ps        -77.0 ps
==============================  ==============  ==============  ==============

The data path is where the slack went, and its cells are of slower flavors. The report's
split of the worst path's cell delays (template SRAM 0)::

    release 1.3:                      release 2.0:
      SLVT  10 stages  312.8 ps         SLVT   1 stages   20.9 ps
      LVT    2 stages   29.9 ps         LVT    8 stages  284.3 ps
      RVT    3 stages  142.6 ps         RVT    5 stages  255.4 ps

In release 1.3 the launch register is an SLVT ``SDFHx1`` (53.0 ps to QN) that drives one SLVT
inverter; in release 2.0 it is an RVT ``SDFHx4`` (86.6 ps) that drives the profile decode's
nine gates and a hold buffer itself. Of the six logic cells of release 1.3's path that were
looked up by name in each database of release 1.0's layout (``u_intake._3107_``, ``_3153_``,
``_3154_``, ``_3157_``, ``_3165_`` and ``_3182_``), one is SLVT in the placed netlist, three
more are SLVT from the clock tree stage's database on, and two stay RVT. Which step of that
stage swapped them was not traced. In release 2.0 no repair step made this path's cells
faster, and none had to: the path keeps 87.7 ps of slack at sign-off. The loss is thus the
flavor mix of a path that does not bind, and the block's SLVT share fell from 6.69% to 4.47% at
the same time.

4. DRC draws
============

Sign-off's own draw and the draws of seeds 2 to 22, 22 in all, ran on this run's GDS, and each
passed. ``make drc-windows`` counts 298 of the die's 450 windows in their union, against 271 in
run r28's twelve draws. The draws do not fall evenly, since seeds 13 to 22 added only 27
windows. ``make drc-windows`` splits the windows by how much of each lies over a macro, from the
final DEF and the macros' LEF sizes (commit b7398a2, run on this run's build after the run)::

    union of the draws: 298 of 450 windows, 298 of 450 changed windows
    windows by macro area (17 macros): in all, drawn, not drawn
      wholly over a macro      28    0   28
      partly over a macro     160   94   66
      standard cells only     262  204   58
    drc_windows OPEN: 298 of 450 changed windows in a draw

The memories are fake macros without layout, so a window wholly over one holds only the wires
and straps above it. The other 124 windows that no draw reached passed the router's own check
and sign-off's routing check of the technology LEF's rules, but not the kit's deck.

5. What was not checked
=======================

The memories are the kit's fake SRAMs, so the macro path timing, the power and the IR drop are
estimates, as in run r28. Run r28's DRC draws and this run's ran on two builds; their GDS files
were not compared, since run r28's was not kept, so the union in section 4 counts only this
run's draws.
