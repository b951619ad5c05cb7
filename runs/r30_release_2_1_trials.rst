===========================================================
Run r30: release 2.1 trials, release 2.0 against the new bench
===========================================================

1. Runs
=======

Run r30 is the series of runs that took release 2.0 to release 2.1 on a new machine, on 15
cores with the tool versions of ``tools/README.rst``. Each ran in a clone of its own with an
empty build folder.

=========================================  =========  ==========================================================
Run                                        Commit     Result
=========================================  =========  ==========================================================
``make final``, release 2.0                940da72    Final DEF equal to run r29's (sha256 8175b6ce...)
Sign-off bench check, release 2.0 RTL      940da72    Four runs fail against the new testbench (section 2)
with the new testbench
``make bench-window``, 48 and 64 bytes     27af733+   Every run passes on the mended RTL
Sign-off bench check, mended RTL           27af733+   16 of 16 items, ``bench_max_latency_cycles`` 8
Frozen check of release 2.0's layout       940da72    3 of 3 items, 0 changes, against
against ``releases/2.0/interface.def``                ``releases/2.0/interface.def``
``make signoff``, release 2.1              cda46ba    Every check passed but ``record`` (section 3)
``make handoff``                           cda46ba    SDC read-back failed on the feed-through (section 4)
``make final`` and ``make handoff`` with   411fd49    Every view check passed
the feed-through buffer
=========================================  =========  ==========================================================

Commit 27af733+ is 27af733 with the three mends before they were committed.

2. Release 2.0 against the new testbench
========================================

The testbench counts each packet's latency as section 5 of the interface specification does,
in every run. On release 2.0's RTL, sign-off's bench check failed four runs::

    FAIL  bench        12 of 16 items passed, 86 s
      fail run/test=backpressure: BENCH FAIL: 28 mismatches ... latency of 8 counted edges
      fail run/test=timeouts: BENCH FAIL: 3 mismatches ... packet 46 slot 0 timed out:
           expected 01 and zero, seen 10 and 52adc83aae609745
      fail run/test=ring: BENCH FAIL: 102 mismatches ... latency of 8 counted edges
      fail run/test=reuse: BENCH FAIL: 8 mismatches ... latency of 8 counted edges

The largest counted latency printed by a run was 12 (runs printed 7, 7, 7, 7, 7, 7, 7, 7, 8,
9, 10 and 12). The token engine loaded a pace count of 3 at every packet start, so once one
start was late every later header of a full-rate stream started as late. The head timer
judged no slot before the head's context words, which the formatter writes with the packet's
last request, so a sent slot did not time out while ``req_ready`` held the later ones.

With the mends (commits 792275a, d3c8be7 and 54079df) every run passes at window depths of 48
and 64 bytes, and sign-off's bench check gives ``bench_max_latency_cycles`` 8, in
``test=ring`` and ``test=random +seed=1``, where a template word took the slot at a packet's
last beat. Every other run prints 7. The directed simulation of the third mend, ``make
check-mask-edge``, passes in about 2 s, and fails on the copy with the late mask read.

3. First layout of release 2.1
==============================

``make signoff`` ended with every check passed but ``record``, which compares the figures with
those that release 2.0's run recorded and fails where they differ beyond its tolerance, as
expected of a new layout::

    FAIL  record       18 of 20 items passed, 0 s
      fail setup_slack_ns: 0.017049, recorded as 0.038724 (within 0.0167)
      fail wire_length_um: 5.9636e+05, recorded as 5.835e+05 (within 1.17e+04)

Power was 87.25 mW, hold +14.1 ps, and the frozen comparison against release 2.0's interface
found 0 changes. The worst setup path is the mend of the late mask read, from the registered
profile through the lookup-enable table to the token registers (``u_intake.profile_in_q[3]`` to
``u_intake.token_last``, 20 cells, +17.0 ps at SS).

4. Feed-through in the hand-off read-back
=========================================

``make handoff`` failed on the read-back of its SDC files::

    FAIL sdc_figures func  ss through/setup/clk     reference pin    -7.72  figures    -7.72  loss allowed   0.00

The layout tool times a port delay from the late arrival of its reference register at launch
(307.8 ps) and the early one at capture (263.8 ps), without reconvergence credit, so it reads
``hdr_last`` to ``hdr_ready`` 44 ps worse than sign-off at SS (sign-off: +37.1 ps) and 26 ps
worse for hold at FF. The repair stage saw the same figure (-11.7 ps) and could not mend it
within its 16 ps hold margin. The path was an input buffer, an AOI21, an inverter pair added by
an earlier repair and a BUFx2 output buffer (57.6 ps of 111.6 ps at SS).

The repair stage now changes the output buffer of a failing feed-through to BUFx4f of the
same flavour after the hold repair (commit 411fd49). On the trial layout the tool then read
the feed-through at +3.2 ps setup at SS and +8.6 ps hold at FF, and ``make handoff`` passed.

5. Not run
==========

No DRC draw beyond sign-off's own was made on these trial layouts.
