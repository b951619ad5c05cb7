================================
Galliwasp-KGU integration notes
================================

1. Design
=========

Galliwasp-KGU builds lookup keys from packet headers and joins the search results for one 200G
packet pipe. Each pipe of the network processor has one instance, placed between the header
parser and the look-aside controller. It is delivered as a flat hard block in ASAP7 with 17
SRAM macros. Its ports and registers are specified in the Galliwasp-KGU interface
specification, and its floorplan and clocking in the Galliwasp-KGU plan.

These notes cover release 2.1, a new mask set with release 2.0's ports, register map, outline
and pinout, in which three faults of the earlier releases at the ports are mended (section 1.5).
Release 2.0 has release 1.3's function in the same outline and with the same pinout, and its
macro clock pins are gated by the accesses of their cycle to save power (section 1.4). Release 1.3 is release 1.2, the block as it first went to masks,
changed in metal alone so that a ``TIMEOUT`` of 0 turns the slot timeout off (section 3.3).
Release 1.2 is release 1.1, which adds the parity of each request in ``req_data[380]`` by an
ECO on the layout of release 1.0, with 45 islands of spare cells added for fixes in metal alone
(section 9). The figures come from release run r31, which built and signed off release 2.1 from
an empty build folder and wrote the hand-off views of section 8, unless another run is named.
Figures of release 2.0 come from run r28, of release 1.3 from run r25, of release 1.2 from run
r21, of release 1.1 from run r18, and of release 1.0 from run r16. The older releases build at
commit 940da72, where their ``make handoff-1.0`` to ``make handoff-1.3`` targets stand.

1.1 Releases
------------

The releases are listed below. Release 1.1 keeps the outline, pins, pin order, placement and
clock tree of release 1.0, and adds 472 cells on free sites. Release 1.2 keeps those of release
1.1 in the same way and adds 945 spare and tie cells. Release 1.3 keeps every cell of release
1.2 in its place and changes only wires. Releases 2.0 and 2.1 are laid out anew from synthesis,
and keep release 1.3's outline, pins and pin order, so a chip that has floorplanned release 1.0
takes any later release without a change of its own floorplan.

=======  ========  ============================================  ===============================
Release  Commit    Change at the ports                           Views
=======  ========  ============================================  ===============================
1.0      9c45b15   First release. ``req_data[383:380]`` are 0    ``make handoff-1.0``, in
                                                                 ``build/handoff/``
1.1      ca81fe6   ``req_data[380]`` is the even parity of       ``make handoff-1.1``, in
                   ``req_data[379:0]`` while ``req_valid`` is    ``build/eco1/handoff/``
                   high. No other port, latency or throughput
                   changes
1.2      707fd51   None. Spare cells for metal fixes, with       ``make handoff-1.2``, in
                   their inputs tied and outputs open            ``build/spares/handoff/``
1.3      1c66d31   None. A ``TIMEOUT`` of 0 turns the slot       ``make handoff-1.3``, in
                   timeout off, where release 1.2 timed every    ``build/eco2/handoff/``
                   pending slot of the head packet out at once
2.0      a515f50   None. Release 1.3's function, with each       ``make handoff`` at 940da72, in
                   macro clock pin gated by its accesses         ``build/release-2.0/handoff/``
2.1      411fd49   Latency of 7 counted edges after back-        ``make handoff``, in
                   pressure too, a sent slot of the head times   ``build/release-2.1/handoff/``
                   out while later slots wait, a queued
                   packet's mask taken at the edge after its
                   first beat (section 1.5)
=======  ========  ============================================  ===============================

In release 1.1 the nine new registers join scan chains 3, 5, 6 and 7 (section 6), so the chain
lists of releases 1.0 and 1.1 differ, and their timing views differ only in the arcs to
``req_data[380]``, which now has a clock-to-output arc where release 1.0 had a constant. Release
1.2 keeps release 1.1's chain list, netlist function and ports; its views differ from release
1.1's in the spare and tie cells of the netlist, GDS and SPEF, in the routes of the tie nets,
of the 50 leaf nets that clock the spare flip-flops and of the nets that the router moved
(273 nets routed again in all), and in the new spare report.

Release 1.3 keeps release 1.2's cells, fill, pins, chain list and clock tree. Fourteen spare
gates in islands 22, 26 and 31 are wired into the logic: 14 nets are new, the 14 QN nets of the
``TIMEOUT`` register and the old next-state net of the timer stage gain or move a pin, and five
tie nets lose the inputs that were cut. Its views differ from release 1.2's in those 34 nets of
the netlist, DEF, GDS and SPEF, and in the timing views' figures. The LEF abstract holds the
same 1,216 pins, shapes and obstructions as release 1.2's, and only the two supply pins stand
at another place in the file, because the final database is read back from the DEF. Of the
masks, only M1, V1, M2, V2, M3, V3 and M4 change, on the wires of the 34 nets. The base layers
and M5 to M9 with V4 to V8 are those of release 1.2, as the frozen comparison of release 1.3's
sign-off found.

1.2 Outline
-----------

The outline is listed below.

=================================  ==============================================================
Item                               Value
=================================  ==============================================================
Die                                293.76 x 146.88 um (43,147.47 um2), origin at the lower left
Core                               2.16 um inside the die on every side, 289.44 x 142.56 um
Standard-cell rows                 ASAP7 7.5-track rows, 0.27 um high
Macros                             5 ``fakeram_256x128`` and 12 ``fakeregfile_128x64``, inside
                                   the core
Utilization                        48.21% of the core at the floorplan in release 2.1
                                   (48.02% in release 2.0, 47.91% in releases 1.0 to 1.3),
                                   cells and macros; 52.61% in the final layout, with taps,
                                   repair and clock buffers and spares, fill and decap not
                                   counted
Signal layers                      M1 to M7
Supply layers                      M8 and M9, with the supply pins on M9
=================================  ==============================================================

1.3 Pins
--------

Pins are grouped by interface along the edges, as listed below. The abstract places each pin on
its planned edge and layer, which ``make handoff`` checks.

========  ======================================================================  ======  =====
Edge      Ports                                                                   Pins    Layer
========  ======================================================================  ======  =====
West      ``hdr_*`` (data 256, meta 64, profile 6 and four controls), ``rst_n``   331     M4
West      ``clk``, at the middle of the edge                                      1       M6
North     ``req_*`` in the west part (data 384, valid, ready), ``rsp_*`` in the   467     M5
          east part (data 80, valid)
East      ``res_*`` (data 320, status 8, valid, ready)                            330     M4
South     ``ring_*`` (two data buses of 32, two valids, clock, reset),            85      M5
          ``scan_*`` (in 8, out 8, enable)
Total                                                                             1,214
========  ======================================================================  ======  =====

The chip should reach the signal pins from their own edge. The abstract obstructs M1 to M8
over the whole outline, because the block's routing and its M8 mesh fill them, so no chip wire
can cross the block below M9. M9 holds only the supply pins and carries no obstruction.


1.4 Release 2.0 for the chip
----------------------------

Release 2.0 is a new mask set. Its function, ports, register map and behaviour at the ports are
release 1.3's, and the testbench of release 1.3 passes on it unchanged. What changes for the
chip is listed below.

==================  ==============================================================================
Item                Release 2.0 against release 1.3
==================  ==============================================================================
Outline, pins       The same die, the same 1,214 signal pins and two supply pins, with the same
                    shapes, layers and order, as sign-off's frozen comparison found
LEF abstract        The same size, pins and obstructions; only the supply pins stand at another
                    place in the file
Layout              Placed and routed anew from synthesis; the 17 macros stand where they stood,
                    every other cell, wire and fill shape is new, so every mask changes
Macro clocks        Each macro clock pin is driven by a clock gate beside it, which passes only
                    the edges of the cycles in which the macro port reads or writes (section 4.1)
Power               87.34 mW on the sustained workload, against 162.53 mW (section 5.3)
IR drop             VDD 1.03%, VSS 0.86% of the block's own share, against 1.41% and 1.29%
Scan                New chain order, same eight chains and ports; macros clocked in shift as
                    before (section 6)
Timing views        New Liberty, SPEF and SDC files of the new layout, with the figures of section
                    4.2; the same arcs, budgets and clocks
Spare cells         46 islands of release 1.2's mix in new places (section 9)
==================  ==============================================================================

A chip that has floorplanned release 1.3 takes release 2.0 in its place. It must read the new
timing views and SPEF, since every path's figures change, and the new chain order for its test
program.

1.5 Release 2.1 for the chip
----------------------------

Release 2.1 is a new mask set with release 2.0's ports, register map, outline, pins and pin
order, as sign-off's frozen comparison found. Its behaviour at the ports differs from that of
every earlier release in the three ways below, in each of which the earlier releases break the
interface specification.

==============================  ==================================================================
Interface specification         Releases 1.0 to 2.0, and release 2.1
==============================  ==================================================================
Section 5, latency              After a stall of ``req_ready``, a result backlog or a template
                                word in the template slot, every later packet of a full-rate
                                stream started late, and its latency went over 7 counted edges (up
                                to 12 in the testbench). In release 2.1 it is at most 7, or 8 when
                                a template word takes the slot at the packet's last beat
Section 7, timeouts             A sent slot of the head did not time out while ``req_ready`` held
                                the packet's later slots. In release 2.1 it times out at
                                I + ``TIMEOUT`` + 2, and never before I + 4
Sections 3 and 11, lookup       A queued packet that started at the edge after its first beat read
enables                         its mask one edge late, so a ring reset acting at that edge took
                                its lookups away. In release 2.1 the mask is taken at the edge
                                after the first beat
==============================  ==================================================================

Firmware that worked round the first fault by spacing headers after a stall, or that waited for
a held packet's later slots before counting a timeout, needs no such care with release 2.1. The
chip must read the new timing views, SPEF and chain order, as for release 2.0. The power on the
sustained workload is 87.25 mW (section 5.3), and the worst setup path inside the block is
+17.2 ps at SS.

2. Clocks and resets
====================

The chip must supply the clocks and resets listed below.

================  ==============================  ==================================================
Pin               Supply                          Requirement
================  ==============================  ==================================================
``clk``           1.2 GHz (0.833 ns) in           Free-running during and after reset
                  functional mode, the tester
                  clock (10 ns) in shift mode
``ring_clk``      100 MHz (10 ns), asynchronous   Free-running during and after reset
                  to ``clk``, the tester clock
                  in shift mode
``rst_n``         Core reset, active low,         Low for at least 4 ``clk`` cycles with the clock
                  asynchronous                    running
``ring_rst_n``    Ring reset, active low,         Low for at least 4 ``ring_clk`` cycles with both
                  asynchronous                    clocks running
``scan_en``       0 in functional mode, 1 in      Both clocks come from one tester clock while it is
                  shift mode                      1
================  ==============================  ==================================================

The block has no clock divider and forwards no clock. Every port on ``clk`` is timed against
that clock, and the ring ports against ``ring_clk``. Both reset pins are synchronized inside the
block, so they need no timing relation to either clock. Each has a bound of one ``clk`` period
to its synchronizer's first stage in the block's constraints.

2.1 Reset sequence
------------------

At power-up both resets must be applied together, because the core's configuration registers
belong to the ring reset and the packet state to the core reset. The order below is
recommended.

1. Start both clocks and hold ``rst_n`` and ``ring_rst_n`` low for at least 40 ns.
2. Release ``ring_rst_n``. The ring is ready three ``ring_clk`` edges later.
3. Release ``rst_n``. The core then drains for ``DRAIN`` cycles (4,096 by default, 3.4 us)
   with ``hdr_ready`` low.
4. Write the templates, then the lookup enables, ``TIMEOUT`` and ``DRAIN``.
5. Start header traffic.

Headers sent before step 4 is complete retire with no lookups.

2.2 One reset alone
-------------------

Either reset can be applied alone in service. What each does at the ports is listed below, and
the interface specification, section 11, gives the edges.

======================  ==========================================  ==========================================
Ports                   Core reset alone                            Ring reset alone
======================  ==========================================  ==========================================
``hdr_ready``           Low from the edge at which the reset acts,  Low while the reset acts inside the core
                        then low for ``DRAIN`` cycles after it
                        ends
``req_valid``           Low from the edge at which the reset acts   Unchanged, requests go on
                        until new packets produce requests
``rsp_*``               Responses dropped during the reset and the  Taken as usual
                        drain, counted during the drain
``res_valid``           Low from the edge at which the reset acts   Unchanged, results go on
                        until new packets retire
``ring_out_*``          Unchanged, the ring node goes on            ``ring_out_valid`` low while the reset
                                                                    acts, and arriving words dropped
======================  ==========================================  ==========================================

A core reset loses every packet that has not transferred its result and keeps the
configuration, so it can be used to recover the packet path. Its ``DRAIN`` must cover the
controller's longest response time. A ring reset loses the frame in flight and any handover not
yet acknowledged, clears every lookup enable and sets ``TIMEOUT`` and ``DRAIN`` to their
defaults, so the enables must be written again afterwards. Packets already accepted keep their
lookups.


3. Programming
==============

3.1 Ring frames
---------------

The block is one node of the daisy-chained register ring, with one register stage and no
back-pressure. A frame addresses the block by its hop count, which is the number of nodes
between the ring's master and the block. Every node ahead of the target decrements it, and the
target acts on the frame when it arrives as 0. Frame format and register map are given in the
interface specification, section 10.

A template line is written with one six-word frame for each of its five words. The frame below
writes word k of template a for a block at hop count 2.

======  ==============  ====================================================================
Word    Value           Contents
======  ==============  ====================================================================
0       0x02050000      Header, hop count 2, write, N = 5, first address 0x0000
1 to 4  data            ``LINE0`` to ``LINE3``, bits 31:0 to 127:96 of template word k
5       256 k + a       ``TEMPLATE_WRITE``, word k at [10:8], template address a = {profile,
                        lookup} at [7:0]
======  ==============  ====================================================================

Frames of this length may follow each other without a gap, since they keep the handover spacing
of four ``ring_clk`` cycles. ``LOOKUP_ENABLE``, ``TIMEOUT`` and ``DRAIN`` are handover registers
too, so each must be written in its own frame, four ``ring_clk`` cycles or more after the
previous handover write. A read frame returns with the response flag (bit 22) set and the data
words replaced. Reading ``STATUS`` until bit 0 is 0 shows that the last handover has been
applied.

3.2 Template rewrite in service
-------------------------------

A template word write never collides with a lookup, but a rewrite of five words is not atomic.
A profile in service is changed in the sequence below.

1. Write ``LOOKUP_ENABLE`` with the profile and a mask of 0.
2. Read ``STATUS`` until bit 0 is 0.
3. Wait until every header that was open at step 2 has ended, which the parser's longest
   header time bounds.
4. Write the five words of each lookup that changes.
5. Write ``LOOKUP_ENABLE`` with the profile and its new mask.

Packets of the profile accepted between steps 1 and 5 retire with no lookups. Each template word
written costs the header path at most one packet slot of four cycles.

3.3 Timeout off
---------------

From release 1.3 a ``TIMEOUT`` of 0 turns the slot timeout off, for example while the search
processor is stepped or debugged. Every slot then waits for its response. A response that never
comes holds its packet at the head of retirement, and once the contexts and the request FIFO
fill, ``hdr_ready`` stays low. The response, a write of a non-zero ``TIMEOUT``, a ring reset
(which sets the default of 2,048) or a core reset ends the wait. A core reset keeps
``TIMEOUT`` at 0, and a ring reset turns the timeout back on, so firmware must write 0 again
after it. To turn the timeout back on after a long stop, write 1, read ``STATUS`` until bit 0 is 0,
wait at least 1.92 us (192 ``ring_clk`` cycles) and then write the working value. A packet that
has waited 2^15 cycles or more is judged by its elapsed time modulo 2^15 and could otherwise
wait up to ``TIMEOUT`` cycles more at the head, for each packet of a full queue (interface
specification, sections 7, 13.4 and 13.12). While ``TIMEOUT`` is 1, every packet that reaches
the head has its unanswered slots timed out, so headers should be held upstream until the
working value is written. In releases 1.0 to 1.2 a ``TIMEOUT`` of 0 times out every
pending slot of the head packet at once, and must not be written.


4. Clocking
===========

4.1 Clock tree and insertion cap
--------------------------------

``clk`` enters at the middle of the west edge and runs on a trunk of placed buffers along the
core's centre line to eight taps, below which the leaves are built. ``ring_clk`` has a small
tree of its own in the ring zone on the south edge. Every register and macro clock pin is
reached within the specification's cap of 350 ps of insertion and 80 ps of skew at SS. The
header parser and the look-aside controller must meet the same 350 ps cap at their port
registers, so that the two sides of each interface are clocked near the same time.

The clock report of section 8 gives the insertion at every port register and macro clock pin at
both corners. Its summary by interface and macro type is listed below, in ps from the clock pin,
with extracted wires and 5% OCV. Min is the earliest early arrival and max the latest late
arrival of the group, and skew is the spread of the nominal arrival within it.

============================================  ============  ======  =======  =======  =======  =======  =======  =======
Sinks                                         Clock         Pins    SS min   SS max   SS skew  FF min   FF max   FF skew
============================================  ============  ======  =======  =======  =======  =======  =======  =======
``hdr_*`` port registers                      ``clk``       879     254.4    329.7    28.3     159.7    203.5    16.6
``req_*`` port registers                      ``clk``       405     249.3    323.3    28.6     154.6    192.5    12.5
``rsp_*`` port registers                      ``clk``       81      248.9    325.9    31.9     154.2    196.0    16.4
``res_*`` port registers                      ``clk``       331     271.2    325.8    6.4      164.0    197.6    6.2
``ring_*`` port registers                     ``clk``       1       279.8    329.6    0.0      174.4    203.4    0.0
``ring_*`` port registers                     ``ring_clk``  369     277.3    332.4    10.2     145.9    174.3    6.2
``scan_*`` port registers                     ``clk``       7       248.0    330.8    35.2     154.2    202.5    21.0
``scan_*`` port registers                     ``ring_clk``  1       281.8    327.9    0.0      149.3    172.1    0.0
``rst_*`` port registers                      ``clk``       1       272.4    315.2    0.0      166.0    190.0    0.0
Template SRAMs, ``fakeram_256x128``           ``clk``       5       239.2    294.8    20.4     142.4    172.6    9.7
Context store, ``fakeregfile_128x64``         ``clk``       8       238.5    282.7    6.9      140.3    169.3    7.4
Result banks, ``fakeregfile_128x64``          ``clk``       16      231.6    285.3    15.9     137.8    169.1    8.8
Every register and macro pin                  ``clk``       14816   231.6    333.0    56.8     137.8    205.4    42.5
Every register and macro pin                  ``ring_clk``  438     277.3    332.4    10.2     145.9    174.3    6.2
============================================  ============  ======  =======  =======  =======  =======  =======  =======

The macro clock pins hang on the register tree, each behind its clock gate as in release 2.0,
and are clocked ahead of the mean register arrival, as the plan, sections 7 and 17.3, derives.

4.2 Port budgets
----------------

Each interface's budget of the specification is the outside's share of the clock period,
counted from the mean clock arrival at the block's registers. The block takes the rest, less the
25 ps setup uncertainty, and every budget has a minimum of 0. Every input is assumed driven by
``BUFx4_ASAP7_75t_R`` and every output loaded with 10 fF. The budgets and the figures of the
block's Liberty views at each interface are listed below, in ps from the clock pin, at 20 ps
(SS) and 10 ps (FF) input transitions. Setup and hold are the largest constraint of the
interface's inputs, and the output columns give the latest and the earliest clock-to-output.

============  ============  =========  =======  =======  =======  =======  =======  =======  =======  =======
Ports         Clock         Budget     Setup    Setup    Hold     Hold     Out max  Out max  Out min  Out min
                            in/out     SS       FF       SS       FF       SS       FF       SS       FF
============  ============  =========  =======  =======  =======  =======  =======  =======  =======  =======
``hdr_*``     ``clk``       330/330    136      50       231      144      630      345      450      264
``req_*``     ``clk``       420/420    42       -0       197      129      520      293      400      234
``rsp_*``     ``clk``       420/-      -81      -75      204      138      -        -        -        -
``res_*``     ``clk``       330/330    64       19       225      134      634      336      410      238
``ring_*``    ``clk``       4500/4500  -226     -147     -        -        -        -        -        -
``ring_*``    ``ring_clk``  4500/4500  578      271      236      124      492      248      431      221
``scan_*``    ``clk``       330/330    -21      -48      196      128      581      316      457      263
``scan_*``    ``ring_clk``  -/330      -        -        -        -        519      262      487      251
``rst_*``     ``clk``       -/-        -52      -58      -        -        -        -        -        -
============  ============  =========  =======  =======  =======  =======  =======  =======  =======  =======

The Liberty figures include the block's own clock insertion, which the views carry on the clock
pin: 241 to 312 ps for ``clk`` and 293 to 317 ps for ``ring_clk`` at SS, 143 to 193 ps and 154
to 166 ps at FF. The one combinational arc, from ``hdr_last`` to ``hdr_ready``, takes 81 to 93
ps at SS and 44 to 49 ps at FF. The ``ring_*`` input on ``clk`` is the ring reset's second
synchronizer, and ``rst_*`` the core reset's, whose one-period bound stands in the SDC files
and not in the views.

In shift mode the scan ports have 2 ns each way against the 100 MHz tester clock, and the other
ports keep their functional budgets. The modes and the budgets of every port are derived in the
plan, section 8.

4.3 Hold margin for the chip
----------------------------

Hold at the fast corner is at least +14.1 ps at every endpoint of the block, in both modes. The
post-route repair stage holds every endpoint to a margin of 16 ps on its own extraction, which
sign-off reads up to 0.7 ps lower. The chip's flat timing reads hold inside a block 4 to 6 ps
worse than the block alone, which leaves about 10 ps of the block's margin for the chip's own
clock and extraction differences.


5. Power
========

5.1 Grid and supply pins
------------------------

The grid uses M1 and M2 rails, M5 and M6 straps, M7 straps that join M6 to the mesh, and a mesh
of 1.8 um straps at a 10.8 um pitch on M8 and M9. The supply pins are the M9 straps, which run
north to south over the whole outline: 26 for VDD and 27 for VSS. The chip's grid must join
every M9 strap along its length.

5.2 IR drop
-----------

The specification allows a static drop of 3% of each rail at SS in all. The block's own drop,
fed over the full length of every M9 strap, is listed below with the share left to the chip's
grid up to the straps.

======  ================  ================  ================
Rail    Block (r31)       Limit             Left to the chip
======  ================  ================  ================
VDD     1.09%, 6.9 mV     3%, 18.9 mV       1.91%, 12.0 mV
VSS     1.09%, 6.9 mV     3%, 18.9 mV       1.91%, 12.0 mV
======  ================  ================  ================

The worst drop lies at the result banks in the east half. The drop check adds the
specification's macro power (3.0 mW for each ``fakeram_256x128`` and 1.5 mW for each
``fakeregfile_128x64``) to each macro's own Liberty power, so the block's share is on the high
side.

5.3 Power at the sustained workload
-----------------------------------

Sign-off measured the power of the final netlist with its parasitics on the testbench's
sustained workload, one packet every four cycles with four lookups each, in functional mode at
SS and 1.2 GHz. The parts are listed below for release 2.1 (run r31), release 2.0 (run r28)
and release 1.3 (run r26, equal to run r25). The result is an estimate, because the macros' share rests on the fake SRAM
views.

=======================================  ===========  ===========  ===========
Part                                     Release 1.3  Release 2.0  Release 2.1
=======================================  ===========  ===========  ===========
Fixed macro power of the specification   33.0 mW      33.0 mW      33.0 mW
Result banks' own, 8 register files      52.7 mW      1.0 mW       1.0 mW
Context store's own, 4 register files    26.4 mW      3.8 mW       3.8 mW
Template SRAMs' own, 5 SRAMs             17.3 mW      17.3 mW      17.3 mW
Flip-flops                               12.6 mW      12.7 mW      12.6 mW
Clock, hold and repair buffers           14.6 mW      13.9 mW      13.9 mW
Clock gates                              3.0 mW       3.1 mW       3.0 mW
Other gates                              3.0 mW       2.6 mW       2.6 mW
Total                                    162.5 mW     87.3 mW      87.2 mW
Of the total, leakage                    3.0 mW       2.9 mW       2.9 mW
=======================================  ===========  ===========  ===========

The macros' views charge every edge of a clock pin, 3.23 mW a pin at 1.2 GHz, whatever the
enables. In release 2.0 a macro pin sees an edge only in a cycle in which its port reads or
writes: on the workload no result bank is accessed, each context store half is read and
written in 12.5% of cycles, and each template SRAM is read on every cycle. A compiled memory's
view charges a deselected edge only a few percent of an access, so the chip's power with real
memories would be far lower in release 1.3 and the saving of release 2.0 far smaller than
these figures show (plan, section 17.5). At lower packet rates, or with fewer lookups, the
template SRAMs' gates save too. The activity comes from a simulation without cell delays, so
glitch power is left out.


6. Scan
=======

Full scan uses eight chains from ``scan_in[i]`` to ``scan_out[i]``, stitched by location after
the first global placement. Every register of the block's function is on a chain. In release
1.1 each of the nine parity registers sits directly behind a nearby ``clk`` flip-flop, in a
chain chosen so that the chains stay within two flip-flops of each other. Release 1.2 keeps
release 1.1's chains; its 90 spare flip-flops are on no chain (section 9). Release 1.3 keeps
them too, and uses no spare flip-flop. Releases 2.0 and 2.1 are each stitched anew, in another
order, and their 92 and 94 spare flip-flops are on no chain. The chain lengths are listed below, and
``scan_chains.txt`` gives each chain's order.

=====================  ============================  ============  ===================  ===========  ===========
Chain                  Ends                          Release 1.0   Releases 1.1 to 1.3  Release 2.0  Release 2.1
=====================  ============================  ============  ===================  ===========  ===========
0 to 2                 ``clk`` flip-flops            1,889 each    1,889 each           1,890 each   1,891 each
3                      ``clk`` flip-flops            1,889         1,890                1,890        1,891
4                      ``clk`` flip-flops            1,889         1,889                1,890        1,892
5                      ``clk`` flip-flops            1,888         1,891                1,890        1,891
6                      ``clk`` flip-flops            1,889         1,891                1,890        1,892
7                      ``ring_clk`` flip-flops       1,888         1,891                1,889        1,891
=====================  ============================  ============  ===================  ===========  ===========

Chain 7 ends on the ``ring_clk`` flip-flops behind a lockup latch. The kit's scan flip-flops
have only an inverting output, so a bit that passes an odd number of flip-flops leaves
inverted. In shift mode ``scan_en`` is 1, every clock gate is open and both clock pins take one
100 MHz tester clock. The scan ports have 2 ns each way of the 10 ns cycle, and the block's
shift paths meet setup with several nanoseconds to spare and hold with the margin of section
4.3. A shift of 1,891 cycles takes 18.9 us in releases 1.1 to 1.3, of 1,890 cycles in release 2.0,
and of 1,892 cycles in release 2.1. The project's scan shift simulation passed a pattern through
every chain of the final netlist of release 2.1 in run r31, of release 2.0 in run r28, of
release 1.3 in run r25, of release 1.2 in run r21, and of releases 1.0 and 1.1 in run r18. The spare gates of release 1.3 are driven by registers on the
chains and drive one, so a pattern set could test them. No test patterns were generated.

The macros are not on a chain. Their clock gates take ``scan_en`` as their test enable, as every
clock gate of the block does, so in shift mode every macro is clocked on every shift cycle, as
in the releases before, and is read or written whenever the shifted flip-flops set its enables.
The macros' contents after a scan test are therefore undefined, and the templates, lookup
enables and any traffic state must be written again, as after a power-up. At capture, with
``scan_en`` low, each gate passes the capture edge only where the loaded enable is high, which
is the functional behaviour.


7. Limits
=========

The controller must return each request's context, slot and generation unchanged, at most one
response per cycle, and take every request it has accepted. A response that arrives 16 or more
reuses of its context late can be taken by the context's later occupant. At full rate that is
at least 16,384 cycles (13.6 us), longer than the largest ``TIMEOUT``, so such a response is
always one that the block has already given up on. At lower packet rates it takes longer. A
response to a request sent before a core reset that arrives after the drain can be taken in the
same way. The controller's longest response time must therefore stay below both. With the
timeout off (section 3.3) no response is given up on, but a stopped search processor has no
longest response time, so before a core reset firmware must see that every request sent has
been answered or discarded by the controller, or hold the reset until then.


8. Hand-off views
=================

``make handoff`` builds the views of release 2.1 below into ``build/release-2.1/handoff/`` from
the final database of its spare stage. At commit 940da72, ``make handoff`` builds those of
release 2.0 in the same way, ``make handoff-1.3`` those of release 1.3 into
``build/eco2/handoff/`` from the final database of ECO 2, ``make handoff-1.2`` those of release
1.2 into ``build/spares/handoff/`` from the spare stage's, ``make handoff-1.1`` those of release
1.1 into ``build/eco1/handoff/`` from the ECO's, and ``make handoff-1.0`` those of release 1.0
into ``build/handoff/`` from the base's. Each final database is its stage's output after fill
(release 1.3's is read back from its final DEF), and every release uses the signed-off
constraints. Each view is listed with the stage and files that it is made from; the spare
report comes with releases 1.2 and later.

==============  ================================  ============================  ==================================
View            File                              Made from                     Note
==============  ================================  ============================  ==================================
GDS             ``galliwasp_kgu.gds``             Fill stage, ``final.gds``     The GDS that sign-off judged. The
                                                                                macros are black boxes
LEF             ``galliwasp_kgu.lef``             ``final.odb``                 Pins, obstructions on M1 to M8
                                                                                over the whole block, supply pins
                                                                                on M9 without obstruction
Netlist         ``galliwasp_kgu.v``               Fill stage, ``final.v``       Written with ``final.def``, which
                                                                                sign-off read, and simulated by
                                                                                the scan shift check. Scan
                                                                                stitched, no tap or fill cells
SPEF            ``galliwasp_kgu_ss.spef``,        ``final.odb``, the kit's      One RC model, so both files carry
                ``galliwasp_kgu_ff.spef``         extraction rules              the same parasitics
Liberty         ``galliwasp_kgu_ss.lib``,         ``final.odb``, the SPEF of    One session for each corner, from
                ``galliwasp_kgu_ff.lib``          the corner, the functional    the constraints without their
                                                  constraints                   input driving cell
SDC             ``galliwasp_kgu_func_ss.sdc``,    ``final.odb``, the SPEF of    One file for each mode and
                ``galliwasp_kgu_func_ff.sdc``,    the corner, the mode's        corner, with the clock arrivals
                ``galliwasp_kgu_shift_ss.sdc``,   constraints                   as figures
                ``galliwasp_kgu_shift_ff.sdc``
Clock report    ``clock_report.txt``,             ``final.odb``, the SS SPEF    Section 4.1
                ``clock_summary.txt``
Port figures    ``port_timing.txt``               The two Liberty views         Section 4.2
Scan chains     ``scan_chains.txt``               Scan stitching stage          Section 6
Spare report    ``spare_report.txt``              ``final.def``, the spare      Section 9. Each island with its
                                                  settings                      cells, tie nets, clock leaves and
                                                                                open outputs, and the reach
==============  ================================  ============================  ==================================

8.1 Constraints
---------------

The block's constraints count each port budget from the clock pin of the register nearest the
mean clock arrival. Its arrival differs between corners, so the hand-off SDC has one file for
each mode and corner, and each port delay holds that register's arrival as a figure, counted
from the clock pin. An input takes the late arrival for setup and the early one for hold, an
output the early arrival for setup and the late one for hold, as the timer takes them with the
5% derates. The arrivals used stand in each file's first lines and are listed below, in ps,
beside that register's nominal arrival. Both modes use the same figures.

============  ======  ========  ========  ==============
Clock         Corner  Early     Late      Nominal
============  ======  ========  ========  ==============
``clk``       SS      263.76    307.80    285.78
``ring_clk``  SS      283.43    329.67    306.55
``clk``       FF      163.21    189.22    176.21
``ring_clk``  FF      149.62    172.11    160.86
============  ======  ========  ========  ==============

``make handoff`` reads each file back at its corner and compares the worst port slacks with
those of the constraints that it came from (``sdc_figures.txt``). Inputs and the feed-through
keep their slack to 0.05 ps. Paths from a register to an output lose the reconvergence credit
of the clock path that they share with the reference register, 6.4 to 42.1 ps in run r31, and
still meet their budgets. The feed-through from ``hdr_last`` to ``hdr_ready`` is timed from the
late launch and early capture arrival in the same way, so the files read it 44 ps worse at SS
than sign-off: +3.2 ps setup at SS and +8.6 ps hold at FF in run r31. The files keep no comments, so the reasons for the exceptions stand in
``constraints/``.

8.2 Timing views
----------------

Both Liberty views are written from the functional constraints without their input driving
cell, so that no arc from the clock pin includes that cell's delay. Each corner is written in a
session of its own, so that the fast view holds fast delays, and ``make handoff`` fails when an
FF arc is slower than 0.8 of its SS value. The views leave out the path exceptions that end on
the synchronizers' first stages. The reset pins ``rst_n`` and ``ring_rst_n`` therefore carry an
ordinary setup check there, and their bound of one ``clk`` period must be taken from the SDC
files.

8.3 Checks of the views
-----------------------

``make handoff`` also checks the abstract's pin edges and layers, obstructions and supply pins
against the Galliwasp-KGU plan, section 10.3, and the port figures of the two timing views. Each
of these checks, and the read-back of the SDC files, fails on a damaged copy of its input, which
``make handoff`` shows every time: a pin moved to the wrong edge, a pin moved to the wrong layer,
supply pins under an M9 obstruction, the slow view labelled as the fast one, and every input
delay moved by 10 ps.


9. Spare cells
==============

Release 1.2 carries 45 islands of spare cells, so that a fault found after masks can be fixed in
metal alone. ``doc/spares.png`` marks them on the layout, and the spare report of the hand-off
views (``spare_report.txt``) lists each island with its place, cells, tie nets and the leaf
nets of its flip-flops. The islands lie on a grid of 10 by 4 tiles of the core, one at the free
point nearest each tile's centre and two in the seven densest tiles, so every standard cell of
the block lies within 33.5 um of a spare of every type, centre to centre (plan, section 15.3).

Each island holds the cells below, all RVT, with three ``TIELOx1`` tie cells.

=============  =====  =============  =====
Cell           Count  Cell           Count
=============  =====  =============  =====
``INVx2``      2      ``AOI22x1``    1
``NAND2x1``    2      ``OAI22x1``    1
``NOR2x1``     2      ``AO21x1``     1
``AND2x2``     1      ``OA21x2``     1
``OR2x2``      1      ``BUFx4f``     1
``XOR2x1``     1      ``BUFx2``      1
``XNOR2x1``    1      ``SDFHx1``     2
=============  =====  =============  =====

The spares are named ``spare_<island>_<index>`` and the tie cells ``spare_<island>_tie_<index>``.
Every data input of a spare is tied low by its island's tie cells, every output is open, and each
spare flip-flop's clock pin is on the leaf net of the nearest register whose leaf a clock buffer
drives, a net that feeds no clock gate or further clock buffer. The 90 clock pins sit on
50 leaf nets, of ``clk`` everywhere but in the island beside the ring node, whose two
are on ``ring_clk`` leaves. The spare flip-flops are on no scan chain, and their SE and SI pins
are tied low.

A metal change uses a spare as follows:

1. Pick the nearest island that holds the cells the fix needs (the spare report gives each
   island's box).
2. Cut each input that the fix uses from its tie net, where the pin's stub leaves the net, and
   route it to its new driver. Inputs that stay unused stay tied.
3. Route the output to the loads that the fix changes, cutting their old drivers' branches.
4. For a spare flip-flop, cut D from the tie net. It is already clocked. A fix in the other
   clock domain moves the clock pin to a leaf of that clock nearby. To put it on a chain, cut a
   scan link of two nearby flip-flops of the same clock, route it through SI and QN, and move
   SE from the tie net to their scan enable net; the chain's list gains one flip-flop and one
   inversion.
5. Extract and time the changed layout at SS and FF in both modes, run the scan shift
   simulation if a chain changed, and compare the changed netlist with the fixed RTL.

The base layers stay as they are, since the spares and their tie cells are already placed
among the fill cells.

Releases 2.0 and 2.1 carry islands of their own, placed by the same rule on each new layout.
Release 2.1 has 47 islands, two more than release 1.2, as the density rule gives on its layout,
with 846 spares and 141 tie cells. The 94 spare clock pins sit on 55 leaf nets, and every
standard cell lies within 32.9 um of a spare of every type (run r31). None is used. Release 2.0
had 46 islands, with a reach of 32.8 um (run r28).

Release 1.3 made the first such change. It uses 14 spares, six and seven in islands 22 and 26
beside the ring node and the AND2 of island 31 in the join unit (plan, section 16.2), with 28
inputs cut from five tie nets. Its spare report checks each used spare against the gate-level
patch (``eco/eco2_gates.txt``), the unused ones as before, and the reach of the unused spares.
Islands 22 and 26 have no NAND2, AND2, AO21 or OA21 left, and island 31 no AND2, so cells
around them now reach those cells in the neighbouring islands, up to 62.2 um away against the
40 um that the islands were placed for, in every unit but the context store. A later fix near
the ring node or the timer stage must take those cells from further away, or an AND from the
AO21 or OA21 of a nearer island with the third input left tied.


10. What was not judged
=======================

The figures above stand on the inputs below, which were not judged, or only in part.

- The 17 memories are the kit's fake SRAMs, which have a LEF and a typical-only Liberty view
  and no layout. Every figure that rests on them is an estimate: the timing of paths into and
  out of the SRAMs, which was derated by 10%, the hold margins at their pins, the macros' share
  of power, the saving of the macro clock gates and the IR drop. The chip must place real memories of the same size and pins, and
  time the block again with their views.
- The DRC deck of the kit was run on a sample of the die's 450 windows in each sign-off run,
  90 windows in each. Release 2.1's GDS, new in every window, was checked in six draws of run
  r31, which cover 227 of the 450 windows and none of the 28 windows that lie wholly over a
  macro. Release 2.0's was checked in 22 draws of run r29, which cover 298 windows. The other windows passed the router's check and sign-off's routing check of the
  technology LEF's rules but not the kit's deck. Release 1.3's
  GDS was checked in eight draws of run r25, which cover 248 windows and 15 of the 24 windows
  that hold a wire that release 1.3 changed, and release 1.2's in three draws of run r21.
  Markers of the rules that stock blocks of the kit also break are not judged.
- The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the cells' pins and
  extracted no device.
- The kit has no antenna rules, so no antenna check was made.
- The SPEF files come from the kit's one RC model. No corner of interconnect was judged.
- No scan test patterns were generated, and no fault coverage is known, that of release 1.3's
  spare gates included. The spare flip-flops are on no chain.
