===========================================
Runs r04 and r05: first whole sign-off runs
===========================================

1. Layout
=========

Runs r04 and r05 took the placed database of run r02 through the clock tree, routing, fill and
the GDS, and ran the whole sign-off in both modes at the three corners. Their netlist is older
than the pacing fix of commit 52c7eea, so the checks that compare the layout with the RTL or run
the bench on the netlist fail in both for that reason alone.

The stages gave the figures below in run r05, as the layout tool reports them before sign-off's
own extraction.

================================  ===============  =========  ================================
Stage                             Setup WNS / TNS  Hold WNS   Note
================================  ===============  =========  ================================
Clock tree and repair             +26.5 / 0 ps     +9.5 ps    shift-mode hold -48.8 to +10.0
Global route, after repair        +22.0 / 0 ps     +10.5 ps   0 overflow
Detailed route, extracted         +38.4 / 0 ps     +6.8 ps    0 router violations
================================  ===============  =========  ================================

2. Run r04
==========

Run r04 failed on the items below (from the sign-off report).

- The netlist could not be read: a clock trunk buffer and a net were both named
  ``clk_tap_0_0``. The finishing stage now renames nets that carry a driving instance's name.
- ``port_buffers``: 38 ports (``hdr_meta[19]`` and others) met logic with no buffer. The clock
  tree stage now buffers every port before repair.
- ``hold/func/FF`` -0.9 ps at ``rsp_data[68]``, and ``hold/shift`` -94 ps from
  ``u_ring.u_node.hold_word[2]`` to ``u_ring.u_core.tpl_wr_word[2]``. In shift mode both clocks
  come from one tester clock, and the ``ring_clk`` tree arrived 186 ps before the ``clk`` tree
  (114 ps against 300 ps). Nine delay buffers at the ``ring_clk`` root now balance the two.
- ``port_skew/func/SS/clk``: 42.1 ps against 41.65 ps (5% of the period) at
  ``u_intake.meta_in_q[26]``. It read 38.5 ps in r05, after both changes above, and which of them
  moved it was not isolated.

Detailed routing first left about 2,100 markers beside the register-file macros. The macros in
orientation R0 on the 0.432 um column grid put their M4 pins on M5 tracks, so the router dropped
vias 24 nm from the macros' supply bars. The routing stage moves those six macros 32 nm east,
the offset that the mirrored ones already have, and routing then ends with 0 violations. The
floorplan should place them there itself. That is listed as open.

3. Run r05
==========

Run r05 passed 22 checks, among them slack (36 of 36 items, setup +33.6 ps and hold +8.6 ps
after sign-off's extraction), clocks, electrical, routing, DRC, LVS, grid, equivalence with the
synthesized netlist, bench, coverage (100% of lines and branches) and mutants. It failed on:

- ``rtl``, ``gatesim``, ``power`` and ``ir``: the netlist predates commit 52c7eea (807 of 15,107
  registers differ, and the bench on the netlist sees last beats three edges apart).
- ``crossings``: ``u_ring.u_node.hold_word`` to ``u_ring.u_core.tpl_wr_word`` and to
  ``scan_out[7]`` were not listed. The hold word now joins the qualified crossing, and
  ``scan_out[7]``, which the last chain's ``ring_clk`` flip-flops drive, is timed on
  ``ring_clk``.
- ``exceptions``: the constraints file was changed while the run read it, so its line numbers
  no longer matched and three exceptions were reported without a reason and ten with no path.
- ``record``: no earlier figures in ``runs/signoff.csv``.

The clock figures of r05 at SS were a mean ``clk`` arrival of 304 ps, a skew of 73.9 ps and a
port skew of 38.5 ps. The macro clock pins led the mean flip-flop arrival by 10.7 to 30.7 ps, so
eight register-file macros lead by less than the planned 20 ps.
