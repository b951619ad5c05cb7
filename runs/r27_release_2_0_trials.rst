==========================================
Run r27: release 2.0 trials
==========================================

1. Runs
=======

Run r27 is the set of trial builds that brought release 2.0 to its release run. Each ran on a
clean clone of the commit named, with an empty build folder.

=====  ========  ==================================  ==================================================
Build  Commit    Command                             Result
=====  ========  ==================================  ==================================================
a      495e6c7   Releases 1.0 to 1.3 from            The four ``final.def`` files equal those of runs
                 ``releases/1.0``                    r16, r18, r21 and r26
b      ac9382d   ``make final``, RTL with ECO 1      Layout tool's worst setup +18.7 ps, hold +7.9 ps
                 and ECO 2 folded, no macro gate     before repair; the flow of release 2.0 runs
c      b86f9f7   ``make final`` and sign-off, with   SIGNOFF FAIL: frozen (1,187 pins and 1,112 in
                 the macro gates                     pin order differ from release 1.3); 86.90 mW
d      b0cc1b5   ``make final`` and sign-off, with   SIGNOFF FAIL: faults (the open-gate fault's text)
                 release 1.3's pinout                and record (no row yet); 87.60 mW; own checks
                                                     passed
e      d5e6745   ``make release-layouts``            The four ``final.def`` files equal, with the
                                                     final clock tree stage
f      d5e6745   ``signoff run`` of release 1.0,     Lock, design and bench passed on release 1.0's
                 ``--only lock,design,bench``        frozen sources and testbench
g      b36ea09   ``.ci/run``, empty HOME             Passed in 795 s, beside other runs
h      a515f50   ``make final``, ``make              Macro gates sized down to ICGx1: leads 18.8 to
                 release-checks``                    33.2 ps at SS, clock skew 62.9 ps; own checks
                                                     passed
=====  ========  ==================================  ==================================================

2. Pins placed afresh
=====================

Build c placed the pins by the floorplan's constraints, as release 1.0 did, and the new
netlist gave another order within each edge's span. Sign-off's frozen comparison against
release 1.3's final DEF failed::

    FAIL  frozen       1 of 3 items passed, 273 s
      fail pins: 1187 changes: hdr_data[0] (was M4 0.0 110.304 0.084 110.328, is M4 0.0 100.416
        0.084 100.44), ...
      fail pin_order: 1112 changes: ...

The chip takes release 2.0 in place of release 1.3 only with the same pinout. The floorplan now
reads each pin's layer, place and size from ``flow/pinout.tcl``, which ``scripts/pinout.py``
writes from release 1.3's final DEF (``make pinout``), and release 1.0's floorplan runs the pin
commands it always ran. Build d passed the frozen comparison (3 of 3), and its floorplan DEF
holds the 1,214 signal pins of release 1.3 with the same shapes and status.

3. Gated macros in the layout
=============================

The clock stage found the 29 gates and hung each on the register tree in place of its macro's
clock buffer::

    Clock: 0 macro clock pins and 29 macro clock gates taken off the taps
    Clock: 29 macro clock buffers and gates, 17 moved up, 9 resized

Build d gave the figures below against release 1.3 (run r26). Slacks are sign-off's; power is
sign-off's on the workload.

=======================================  ===========  ===========
Figure                                   Release 1.3  Build d
=======================================  ===========  ===========
Power                                    162.53 mW    87.60 mW
Logic power (power less macros')         33.18 mW     32.52 mW
Macros' power, own and fixed             129.36 mW    55.09 mW
Setup at SS                              +35.9 ps     +50.1 ps
Hold at FF                               +15.7 ps     +15.5 ps
Port skew                                23.1 ps      24.3 ps
IR drop, VDD                             1.41%        1.03%
Synthesized cells                        50,384       50,188
=======================================  ===========  ===========

Build c, with the pins placed afresh, drew 86.90 mW with 31.80 mW of logic, and its worst setup
path (+1.1 ps, from ``req_ready``) followed the pins that had moved. The worst setup path into a
gate's enable in build d is the template SRAM's, from ``u_intake.tok_profile[1]`` through the
lookup-enable choice, at +140.5 ps at SS; hold at FF into the gates' enables is +126.9 ps or
more.

The own clock report of build d found the macro clock pins 18.9 to 45.4 ps ahead of the mean
register arrival at SS, and the clock's skew at 74.8 ps against the 80 ps limit (54.0 ps in
release 1.3). The gates of four result banks and two template SRAMs had stayed at ICGx3, the
smallest size that the clock stage could choose, 40.5 to 44.6 ps ahead at the tree stage. With
ICGx1 and ICGx2 added below the ICGx3 start, build h sized 23 gates and measured the figures
below on the extracted wires of the hand-off's slow corner.

=================================  ===========  ===========  ===========
Macro clock pins, SS               Release 1.3  Build d      Build h
=================================  ===========  ===========  ===========
Lead over the mean arrival         7.2 to 29.6  18.9 to 45.4 18.8 to 33.2
Template SRAMs, min to max         240.4-285.8  222.4-273.4  237.3-275.1
Context store, min to max          257.6-295.6  237.8-281.9  238.7-283.0
Result banks, min to max           239.7-293.4  220.2-276.2  231.5-280.6
Skew, every register and macro     54.0         74.8         62.9
=================================  ===========  ===========  ===========

4. Faults and CI
================

The open-gate fault (``tests/cases/faults/macro_gate_open.patch``) first named a text that the
clean run also prints (``... 0 clock edges for 0 cycles with a write enable`` on a bank), so
sign-off refused it. It now names the failing pin's line, ``FAIL result_bank_0_0 wclk``, and
build g's CI run found all three faults caught.

The older releases' layouts rebuilt from ``releases/1.0`` and the ECO patches equal their
release runs' byte for byte after every change to the flow scripts that they share (builds a
and e).
