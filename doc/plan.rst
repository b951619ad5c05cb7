====================
Galliwasp-KGU plan
====================

1. Design
=========

Galliwasp-KGU builds lookup keys from packet headers and joins the search results for one 200G
packet pipe. It takes one header every four core cycles (300 Mpps), reads up to four 640-bit
templates for the header's profile, builds one 320-bit key per cycle in a byte-select crossbar
and sends each key as a 384-bit request to the look-aside controller. Responses return out of
order into result banks, and packets retire in arrival order as one 320-bit merged result. What
is seen at the ports and registers is given in the Galliwasp-KGU interface specification.

The block is built flat as one level, ``galliwasp_kgu``, in ASAP7. At about 48,000 cells and 17
macros it fits one flat run of synthesis, layout and sign-off. No unit repeats often enough to
repay a hardened partition, and a partition boundary would add its own clock latency under the
350 ps insertion cap.

The specification's targets are listed below. They stand in the locked limits under
``signoff/``, and the project's own scripts measure those that sign-off does not.

==================================================  ========================================
Target                                              Value
==================================================  ========================================
Setup at SS, 0.63 V, 100 C, 5% OCV                  0.833 ns, uncertainty 25 ps
Hold at SS and FF                                   uncertainty 8 ps
Insertion delay, every flop and macro pin           at most 350 ps
Skew                                                at most 80 ps
Hold buffers                                        at most 10% of cell area
SLVT cells                                          at most 35% of cells
Static IR drop at SS                                at most 3% per rail
Header to first request                             at most 8 cycles
Throughput                                          one packet every 4 cycles
==================================================  ========================================


2. Units
========

The block contains the units below, one module each.

==================  ======================  ============================================================
Unit                Module                  Function
==================  ======================  ============================================================
Header intake       ``kgu_intake``          Beat handshake, two window buffers of ``WINDOW_BYTES``,
                                            profile and metadata capture, lookup tokens, packet
                                            starts, credits
Template store      ``kgu_template``        Five 256x128 SRAMs addressed by {profile, lookup}, one
                                            template read per cycle, ring writes in free read slots
Key crossbar        ``kgu_xbar``            40 byte selectors over the window in eight bit planes, three
                                            pipeline stages, bit masks
Request formatter   ``kgu_format``          Tag, type and target, eight-entry request FIFO, credits to
                                            intake, context allocation, issue check at the FIFO output
Join unit           ``kgu_join``            Response register, tag check against the slot states, result
                                            bank writes, timeouts, in-order retirement, result FIFO,
                                            drain
Context store       ``kgu_context``         Four 128x64 1R1W macros with metadata, lookup mask and the
                                            issue time of each slot
Register ring node  ``kgu_ring``            Ring frames and registers on ``ring_clk``, handover to the
                                            core, configuration registers in the core
Wrappers            ``sram_sp_256x128``,    Macros, clock gates and synchronizers
                    ``sram_1r1w_128x64``,
                    ``clock_gate``,
                    ``sync_2ff``
==================  ======================  ============================================================


3. Pipeline and latency
=======================

The latency from the last header beat to the first request is counted in clock edges after
the edge that accepts the last beat. The budget is 7 edges against the specification's 8, for a
one-beat header, which is the worst case because its profile arrives with its last beat.

========  ======================================================================
Edge      Action
========  ======================================================================
0         Last header beat accepted
1         Template address registered into the SRAMs
2         Template captured in registers beside the macros
3 to 5    Crossbar stages 1 and 2, then mask and key register
6         Request written into the FIFO head register
7         First request transfers with ``req_ready`` high
========  ======================================================================

Intake keeps at least four cycles between the last beats of two headers, so a packet's four
lookups have left before the next packet's first lookup is due, and the latency is the same at
full rate for any mix of header lengths. A packet start holds back only the start in the next
cycle, in which a one-beat header's mask is read from the table, so packets can start every two
cycles. A packet that starts late, because credits ran out under back-pressure, the request FIFO
waited for a context or a template word took the slot, lets the headers behind it start on
their last beats again, and the latency stays the same after back-pressure. ``hdr_ready`` drops in the same cycle for a last beat
that comes too early, which is a single gate from ``hdr_last`` to ``hdr_ready`` inside the
header budgets (833 - 330 - 330 - 25 ps leaves 148 ps for the input buffer, the gate and the
output buffer). The
template and crossbar pipeline never stalls, so no enable fans out across its registers.
Back-pressure on ``req_ready`` stops issue through credits, one per request FIFO entry.
A packet that starts at the edge after its first beat takes its mask from the table through
the registered profile at that edge, the edge at which the specification takes it. Two edges
after launching a lookup, intake copies its window into the crossbar's input register, and a
window buffer is released on the edge that copies it for the packet's last lookup. A ring
write takes a template read slot only when no lookup is due, and intake leaves one packet slot
free while a write waits.


4. Main sizes
=============

4.1 Contexts
------------

A context is held from its packet's first request to its retirement. At full rate each of the
256 contexts must be free again 1,024 cycles after it was taken, and the 850 ns round trip of a
lookup takes 1,020 of them. The block's own share is therefore 4 cycles, and the spread of a
packet's four requests already takes 3. The table below gives the fastest retirement, in which
retirement reads each bank as soon as the head's result is written, takes the last result from
the response register, and has fetched the head's context words before the head completes.

==============  ======================================================================
Cycle           Event
==============  ======================================================================
0 to 3          Four requests transfer, one each cycle
1,020 to 1,023  Responses reach the pins, 1,020 cycles after each request
1,024           Last response registered. The context's next packet sends its first
                request
1,025           Results merged, the packet retires
==============  ======================================================================

One cycle is still missing, so a context is taken again slot by slot before its old occupant
has left. Slot s of the new packet is sent only when slot s of the context is free, which it
becomes when retirement has captured the old occupant's slot s into its own registers, or when
that occupant retires. The new packet's context words are written only after retirement has
captured the old ones, or after the old occupant retires. The check is made at the request FIFO
output, so a waiting request holds the FIFO and never the crossbar. The state of each slot carries the generation of its owner.
The sustained rate is one packet every max(4, (R + 4) / 256) cycles for a round trip of R
cycles.

4.2 Derived sizes
-----------------

The other main sizes and their derivations are listed below.

======================  ==================  ==========================================================
Item                    Value               Derivation
======================  ==================  ==========================================================
Contexts                256                 850 ns / 0.833 ns = 1,020 cycles of round trip, plus 4 of
                                            the block's own, fits 256 x 4 = 1,024 cycles
Generation              4 bits              16 reuses x 1,024 cycles = 16,384 cycles (13.6 us) before
                                            a late response can alias
``TIMEOUT``             0 to 16,383 cycles  14 bits, up to 13.6 us, just under the aliasing time.
                                            Default 2,048 cycles (1.7 us), twice the round trip
Cycle counter           15 bits             Twice the largest timeout. Elapsed times up to 32,767
                                            cycles (27.3 us) are read correctly
``DRAIN``               0 to 65,535 cycles  16 bits. Default 4,096 cycles (3.4 us), above the default
                                            timeout plus one lap of the contexts (3,072)
Request FIFO            8 entries           The credit loop from token launch to the credit's use is 8
                                            cycles, and full rate launches one token per cycle
Window buffers          2                   Three-beat headers at full rate. Packet N+2's first beat
                                            lands on the edge at which stage 1 reads N's last lookup
======================  ==================  ==========================================================

The header window is 64 bytes as planned. The 7-bit source field reaches any depth up to 128
bytes and throughput does not depend on the depth, so depths of 48 to 96 bytes are accepted.
Crossbar stage 1 selects within groups of 16 bytes, so the depth must be 48, 64, 80 or 96, and
any other value stops elaboration.
Each 32 bytes add about 1,100 um2 of window registers and crossbar. The depth is chosen at the first
synthesis to bring the cell count nearest 48,000 (section 11).


5. Memories
===========

The 17 macros are the kit's fake memories, listed below. They have a typical-only Liberty view,
a LEF and no layout, so every figure that rests on them is an estimate, and their timing carries
a 10% derate.

==============  ======================  =====  ========================================================
Store           Macro                   Count  Organisation
==============  ======================  =====  ========================================================
Template        ``fakeram_256x128``     5      Address {profile, lookup}, 128 bits each, one 640-bit
                                               template across the five
Result banks    ``fakeregfile_128x64``  8      One bank per slot, two macros per bank, 256 contexts of
                                               64 bits
Context store   ``fakeregfile_128x64``  4      Two macros of metadata, two of mask and issue times
==============  ======================  =====  ========================================================

Their areas follow from the LEF sizes.

======================  ==============  =====  ==========
Macro                   Size (um)       Count  Area (um2)
======================  ==============  =====  ==========
``fakeram_256x128``     16.72 x 84.0    5      7,022.4
``fakeregfile_128x64``  8.36 x 33.6     12     3,370.8
Total                                   17     10,393.2
======================  ==============  =====  ==========

The kit's model of the 1R1W macro has the wrong ports, and its model of the 256x128 SRAM ORs
new data into the old word, so the project has its own model of both. Read and write of one
1R1W address never fall in one cycle. Retirement reads a result only after it has been written,
and a slot that times out is marked not pending one cycle before the retirement read. The issue
times, lookup mask and metadata of a packet pass from the formatter to the join in registers
with its last request, so the head's timer never reads a context word that is still being
written. Until then the head's timer takes each sent slot's issue time from the formatter's
registers as the slot transfers, so a sent slot times out while the later ones wait for
``req_ready``.

The template SRAM is read every cycle at full load, and a template update is five separate word
writes. A lookup-enable register of four bits for each profile, reset to zero and written after
the template words, keeps unprogrammed templates from being read.


6. Clocks, resets and modes
===========================

6.1 Clocks
----------

The clocks of each mode are listed below.

============  ==========  ========  ============================================================
Clock         Period      Mode      Source
============  ==========  ========  ============================================================
``clk``       0.833 ns    func      Pin at mid-west, core logic and all macros
``ring_clk``  10 ns       func      Pin on the south edge, ring node only, asynchronous to
                                    ``clk``
``clk``       10 ns       shift     Tester clock
``ring_clk``  10 ns       shift     Same tester clock, timed together with ``clk``
============  ==========  ========  ============================================================

Ring writes reach the core through a two-phase handshake over two-flop synchronizers. The ring
node assembles a line in its staging registers and hands it to a separate hold register, which
stays stable until the acknowledge returns. The core copies the hold register into a ``clk``
register when the synchronized request arrives, so every SRAM and configuration input is
launched from the core tree, in shift mode too. The drop and timeout counters cross to the ring
in Gray code. Every crossing has a bounded delay in the constraints, with its reason.

6.2 Resets
----------

Both resets are active low at the pins, pass two-flop synchronizers in their own domain and act
synchronously, so every register can be a scan flip-flop. The ring reset also passes a
synchronizer on ``clk``, which resets the core's configuration registers and the core side of
the handshake. The synchronized reset is ORed into the enable of every clock gate, so that it
reaches gated registers. What each reset clears is given in the Galliwasp-KGU interface
specification, section 11.

6.3 Modes and scan
------------------

The two modes are named as sign-off names them. In ``func`` ``scan_en`` is 0, and in ``shift``
it is 1. Full scan uses eight balanced chains, stitched by location after the first global
placement, from ``scan_in[i]`` to ``scan_out[i]``. The ``ring_clk`` flip-flops form the tail of
one chain behind a lockup latch (``DLLx1_ASAP7_75t_R``). The kit's scan flip-flops have only
an inverting output, so the chains invert. No chain ends on the first stage of a synchronizer,
and ``scan_en`` is buffered as a tree. Clock gates are ICG cells behind ``clock_gate`` with
their test enable on ``scan_en``. They gate the window buffers, the staging line, the request
FIFO entries, the slot states and the result registers.


7. Clock tree
=============

7.1 Budgets
-----------

The clock enters at mid-west. A trunk of placed buffers runs along the core's centre line to tap
points spread over the standard-cell area, and the tree builder builds the leaves below the
taps. The tree uses LVT buffers, with SLVT only where the cap needs it, because an RVT tree of
this size reaches about 380 ps. The budgets at the slow corner are listed below.

====================================  ==================  ================================================
Item                                  Budget at SS        Note
====================================  ==================  ================================================
Trunk, pin to taps                    150 ps              Placed LVT buffers on M6 and M7, double width
                                                          and spacing
Leaves, taps to sinks                 150 ps              Built by the tree builder below the taps
Insertion, planned                    300 ps
Insertion, every flop and macro pin   350 ps              The specification's cap
Skew among flip-flops                 50 ps
Macro clock pins                      5 to 35 ps early    Ahead of the mean flip-flop arrival, on the
                                                          register tree; the tree builder aims at 20
                                                          to 30 ps
Spread of all sinks                   80 ps               The specification's cap
Port registers                        within 30 ps        Of the mean arrival, sign-off's window for the
                                                          kit
Request output registers              Mean arrival        Ordinary leaves; early taps not needed
                                                          (section 7.2)
====================================  ==================  ================================================

The macro clock pins hang on the register tree. They are scheduled early, so that the 50 ps of
hold into the SRAM inputs is met by the launching register's clock-to-output with at most one
delay cell on a pin. The tree builder aims at a lead of 20 to 30 ps, and the built tree spreads
it from 7 to 29 ps at SS. The window accepts 5 to 35 ps, because the SRAM paths have room on
both sides at every lead in it. In run r15, setup into the SRAM pins kept at least 165 ps and setup
out of them 503 ps at SS, hold out of them 154 ps at FF, and hold into them, which a smaller
lead costs, was held at +17.0 ps at FF by the repair stage. The ``ring_clk`` tree is local to
the ring zone.

7.2 Request output budget
-------------------------

The request outputs have the longest output delay of the block and the widest bus, routed along
the north edge. Of the period, 833 - 25 - 420 = 388 ps are left after the reference edge. The
table below sets this against the clock insertion with 5% OCV, late on the launch clock and
early on the reference. The mean arrival is the planned 300 ps, an ordinary leaf is taken 40 ps
after it, and an early tap 25 ps before it.

========================================  ==============  ==============  ================
Item (ps)                                 From the pin    Mean, leaf      Mean, early tap
========================================  ==============  ==============  ================
Left after the reference edge             388             388             388
Reference arrival, early                  0               285             285
Launch clock arrival                      350             340             275
Launch clock arrival, late                367.5           357             288.8
Left for clock-to-output and route        20.5            316             384
========================================  ==============  ==============  ================

Counted from the clock pin, the budget cannot be met, since an RVT flip-flop alone takes about
80 ps from clock to output at SS. Sign-off counts port budgets from the mean clock arrival, and
the controller meets the same insertion cap at its ports. Counted from the mean, an ordinary
leaf leaves 316 ps for the clock-to-output, the port buffer and the route, which the request
outputs meet with the built tree (runs r10 and r11, worst setup slack of the block +61.4 ps).
Early taps of the trunk for the request output registers, 25 ps before the mean, would leave
384 ps. They are kept in reserve and not built, because they would cost output hold at the fast
corner by their own advance.


8. Port budgets
===============

The port budgets in each mode are listed below. Each budget applies to its interface in both
directions, counts from the mean clock arrival at the registers, and has a minimum of 0.
Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF.

================================  ======  ========  ========  ==============  ====================================
Ports                             Mode    Input     Output    Clock           Reason
================================  ======  ========  ========  ==============  ====================================
``hdr_*``                         func    330 ps    330 ps    ``clk``         The specification's
``req_*``                         func    420 ps    420 ps    ``clk``         The specification's
``rsp_*``                         func    420 ps              ``clk``         The specification's
``res_*``                         func    330 ps    330 ps    ``clk``         The specification's
``ring_in_*``, ``ring_out_*``     func    4.5 ns    4.5 ns    ``ring_clk``    The specification's
``scan_in``, ``scan_out``         func    330 ps    330 ps    ``clk``         Chain ends stay timed, so no
                                                                              exception is needed
``scan_out`` of the ring chain    func              4.5 ns    ``ring_clk``    Its last flip-flop is on
                                                                              ``ring_clk``
``scan_in``, ``scan_out``         shift   2 ns      2 ns      tester          Leaves 8 ns of each 10 ns cycle to
                                                                              the block's side, the rest to the
                                                                              chip's scan routing
``scan_en``                       both                                        Held by case analysis, 0 in func and
                                                                              1 in shift
Other ports                       shift   as func   as func   tester          Far inside the 10 ns cycle
================================  ======  ========  ========  ==============  ====================================

In ``func`` the scan inputs reach only the scan input pins of flip-flops, whose checks the timer
keeps, and ``scan_out`` is driven by the chains' last flip-flops. Giving them the header budget
keeps every chain end timed without an exception, and the chain ends lie at the south pins. In
``shift`` the tester drives and samples at 100 MHz, and 2 ns each way leaves the chip's scan
routing its share while the block's side takes far less than the 8 ns left.


9. Power grid and IR drop
=========================

The grid uses M1 and M2 rails, sparse M5 and M6 straps and an M8 and M9 mesh, with the supply
pins on M9 straps. M7 straps join M6 to the mesh, because M6 and M8 run in the same direction.
Macro grids connect the macros' M4 supply pins with M5 straps. The drop is judged at SS, where the
targets stand, with the specification's macro powers. The block is the only level of the design,
so it takes the whole 3% on each rail.

The straps are listed below. Each pitch holds one VDD and one VSS strap. Signals route on M1 to
M7, so the M7 straps take about a fifth of that layer's tracks, and M8 and M9 carry power alone.

=====  ===========  ==========  ==========  ================================================
Layer  Direction    Width (um)  Pitch (um)  Role
=====  ===========  ==========  ==========  ================================================
M1     horizontal   0.018       0.54        Cell rails, one at each row edge
M2     horizontal   0.018       0.54        Over the M1 rails
M5     vertical     0.12        5.4         Rails to M6
M5     vertical     0.312       2.16        Macro grid, over each macro's M4 supply bars
M6     horizontal   0.16        5.4         Core straps
M7     vertical     0.544       5.4         M6 to the M8 mesh
M8     horizontal   1.8         10.8        Mesh
M9     vertical     1.8         10.8        Mesh and supply pins
=====  ===========  ==========  ==========  ================================================

The first grid had M7 at a pitch of 10.8 um and M8 and M9 at 21.6 um, with 1.6 um straps. The
drop then reached 3.38% on VDD and 3.97% on VSS at the result banks (run r06). Each bank draws
about 12.7 mA at the drop check's macro power, and most of the drop lay in the thin M6, M7 and
M8 runs between a bank and the nearest M9 strap, 4 to 10 mV in each. Halving those pitches and
widening M8 and M9 halves each run, and the drop fell to 1.41% on VDD and 1.29% on VSS (runs r09
and r10).

==================================================  ======================
Item                                                Value
==================================================  ======================
Supply at SS                                        0.63 V
Allowance per rail, 3%                              18.9 mV
Template macros, 5 x 3.0 mW                         15 mW
Other macros, 12 x 1.5 mW                           18 mW
Macro current at 0.63 V                             52.4 mA
Logic current                                       From the power check
                                                    on the workload
==================================================  ======================

The template SRAMs draw the most current in the smallest area, so the macro straps over the
south edge are the first place to add metal.


10. Floorplan
=============

10.1 Outline
------------

The outline is a 2:1 rectangle, east-west, at 48% utilization, counted as standard cells plus
macros over the core area on the synthesized netlist with scan flip-flops. A first estimate is
8,200 um2 of cells (48,000 cells at about 0.17 um2) and 10,393 um2 of macros. The core is then
(8,200 + 10,393) / 0.48 = 38,736 um2, or about 278 x 139 um. The outline was derived again from
the first synthesized netlist, once ``WINDOW_BYTES`` was chosen, and frozen at RTL freeze
(section 11). The die and core boxes are now fixed figures of the floorplan settings, and
utilization is measured against that core. The floorplan stage stops with a plain message when
a netlist falls outside 48% +- 1%, because a netlist that no longer fits needs a new outline
from the plan, not from the flow.

10.2 Zones
----------

Placement follows the data flow from west to east. The zones are listed below.

==============================  ==================================================================
Zone                            Place
==============================  ==================================================================
Header intake and window        West band, beside the header pins
Template SRAMs                  South edge, west of centre, upright in mirrored pairs with the pin
                                edges facing a shared channel that holds the address drivers and
                                template registers
Key crossbar                    Between the window and the request pins, north of the template
                                SRAMs, in eight bit planes that each hold one bit of every window
                                byte
Request formatter and FIFO      North, under the request pins
Ring node and synchronizers     South, beside the ring and scan pins, in a gap between the macro
                                groups
Context store                   South edge, centre
Join unit and result banks      East half, banks on the south edge, response logic under the
                                response pins, result registers at the east edge
==============================  ==================================================================

10.3 Pins and layers
--------------------

Pins are placed by interface prefix. The pin counts per edge follow from the port widths.

========  ======================================================================  ======
Edge      Ports                                                                   Pins
========  ======================================================================  ======
West      ``hdr_*``, 330 pins (data 256, meta 64, profile 6 and four controls),   332
          ``clk`` at the middle, ``rst_n``
North     ``req_*`` in the west part, 386 pins (data 384, valid, ready),          467
          ``rsp_*`` in the east part, 81 pins (data 80, valid)
East      ``res_*``, 330 pins (data 320, status 8, valid, ready)                  330
South     ``ring_*``, 68 pins (two data buses of 32, two valids, clock, reset),   85
          ``scan_*``, 17 pins (in 8, out 8, enable)
Total                                                                             1,214
========  ======================================================================  ======

Pins on the west and east edges use M4, and those on the north and south edges use M5. The
``clk`` pin is on M6 at the middle of the west edge, where the trunk starts. Signals route on M1
to M7, and M8 and M9 carry only power.


10.4 Layout stages
------------------

The layout is built in the stages below, each from the database of the one before. A stage runs
again only when the content of its inputs changes.

=================  ==================  =========================================================
Stage              Database            Work
=================  ==================  =========================================================
Floorplan          ``floorplan.odb``   Frozen outline, macros, rows, taps, pins, scan flip-flops
Power grid         ``pdn.odb``         Rails and straps up to M9
Placement          ``placed.odb``      Placement, scan chains, clock trunk, repair
Clock tree         ``cts.odb``         Leaves below the taps, macro clock pins, repair in both
                                       modes
Routing            ``routed.odb``      Global route, repair on global routes, detailed route
Repair             ``eco.odb``         Repair on extracted wires, incremental routing
Fill               ``final.odb``       Fill cells, final DEF and netlist
=================  ==================  =========================================================

The repair stage reads the routed database with the parasitics extracted by the kit's rules,
which hold one model, for both corners. It repairs slew and capacitance, setup where it is
missed, and hold in the functional and shift modes at once. Cells that it did not change are
locked while the new cells are legalized, and only the nets whose pins changed, or whose cells
were moved or resized, are routed again.

Its hold margin of 16 ps is the hold goal of +10 ps at sign-off plus the 6 ps by which the
chip's flat timing can read hold inside a block worse than the block alone, so that the chip
still reads about +10 ps. Sign-off reads the worst hold endpoints up to 1.2 ps worse than this
extraction on the same layout, which the margin absorbs. Hold buffers may take up to 10% of the
cell area.

11. Figures at RTL freeze
=========================

The window depth was set at the first synthesis (run r01), where 48 bytes gave 48,706 cells,
64 bytes 55,503 and 96 bytes 61,790. No depth reaches 48,000, and 48 bytes comes nearest. The
RTL was then frozen at commit 52c7eea, and the figures below come from its synthesis and from
the floorplan drawn from that netlist. ``kgu_context`` is counted inside ``kgu_join``, which
instantiates it.

========================================  ==============================
Figure                                    Value
========================================  ==============================
``WINDOW_BYTES``                          48
Cells, ``kgu_intake``                     3,552
Cells, ``kgu_template``                   1,633
Cells, ``kgu_xbar``                       13,151
Cells, ``kgu_format``                     8,615
Cells, ``kgu_join`` with ``kgu_context``  20,059
Cells, ``kgu_ring``                       2,667
Cells, top and reset synchronizer         202
Cells, total                              49,879
Standard-cell area                        8,273 um2
Die                                       293.76 x 146.88 um (43,147 um2)
Core                                      289.44 x 142.56 um (41,263 um2)
Utilization, as defined in section 10     47.9%
========================================  ==============================

After the freeze, an RTL change needs a reason from a report, a review or a failing test,
written in its commit.


12. Verification
================

The interface specification and a Python reference model come before the RTL. The top-level
testbench is self-checking and written from the specification. Its runs are listed below, and
take under 40 seconds together. The testbench drives inputs at the falling clock edge and samples
outputs just before the rising one, in the clock's own time steps, because every time step
evaluates the whole design and the join state's clock gates dominate the run time.

======================  ==========================================================================
Run                     Covers
======================  ==========================================================================
``test=workload``       Full rate with four lookups and every response 1,020 cycles late. Prints
                        ``FIGURE cycles_per_packet`` and gives the activity for power
``test=streams``        Saturated one-, two- and three-beat headers with four lookups, with and
                        without request back-pressure, round trips of 1,018 to 1,023 cycles
``test=backpressure``   Back-pressure on requests and results, contexts wrapping while
                        ``res_ready`` is low, every slot of every context freed after errors
``test=timeouts``       Responses late, at the timeout window's edge, after timeout, retirement and
                        reuse, timeouts under request back-pressure
``test=ring``           Ring writes at the ring's full rate in traffic, rewrites that clear bits,
                        unprogrammed profiles, a profile rewritten with packets in flight
``test=core_reset``     Core reset alone in traffic with late responses, lookups after the drain,
                        a handover at either toggle parity, and an access in the first cycle
                        after it
``test=ring_reset``     Ring reset alone in traffic, a handover at either toggle parity, and an
                        access in the first cycle after it
``test=edges``          One packet after idle and after reset, zero to four lookups, window edges,
                        short and abandoned headers, a short header in a buffer that held a long
                        one, beats without ``hdr_first``, every key byte taken from every window
                        byte with a full mask
``test=reuse``          The protocol models' counterexamples: a slot answered but not yet captured
                        is not reused, a tag from before a core reset after the drain, a tag of the
                        next generation, lookup enables of all 64 profiles
``test=random``         Two seeds of mixed traffic with ring writes
``test=timeout_off``    From release 1.3: ``TIMEOUT`` of 1, the default and 0, a response withheld
                        across the counter wrap, contexts filling with the timeout off and
                        recovery, 0 to 300 with slots pending, a write of 0 on due slots, a core
                        reset and a ring reset with ``TIMEOUT`` at 0, and 0 to 1,000 on a slot that
                        waited past the wrap
======================  ==========================================================================

Every run counts each packet's latency as the interface specification does, fails a packet
above 7 edges, or 8 when a template word took the slot at its last beat, and prints its
largest as ``FIGURE latency_cycles``. Sign-off's latency goal reads the largest of any run.

The project's own scripts add a scan shift simulation through every chain, a four-state reset
simulation in which no control output is unknown after reset, a directed simulation of a
queued header's lookups against a ring reset that acts at the edge its mask is taken, the
floorplan and scan check, and the clock report at both corners.


13. Protocol model results
==========================

The response tag protocol and the join pipeline are model-checked in Murphi, at two contexts,
two slots and two generations, the smallest size at which requests collide. Both models pass
(6.4 million states in about 30 s, and 6.9 million states in about 80 s). Each rule below was
switched off once in a variant of a model, and each variant fails as expected.

- A slot is reused only after retirement has captured the old packet's result. Reuse on "not
  pending" alone deadlocks, or gives the old packet the new packet's result.
- A response and its slot's timeout can fall in one cycle. The response is then written, and the
  slot is marked timed out only one cycle before retirement takes it, so a bank address is never
  read and written in one cycle.
- A new packet writes its context words only after the head has captured the old ones.
- A response later than 15 reuses of its context can be written into a later packet. This is the
  stated limit of the 4-bit generation. Across a core reset the limit does not hold, because
  numbering restarts, so the drain must outlast the controller's longest response time.

The models, their sizes and what they leave out are described with them in the model folder.


14. Functional ECO 1: request parity
====================================

Release 1.1 sends the even parity of ``req_data[379:0]`` in ``req_data[380]``, so that the
controller can check every request it takes. The change is made as an ECO on the routed and
repaired database of release 1.0, whose RTL, testbench, constraints and layout scripts stay as
they are. The base carries no spare cells, so the ECO adds cells on all layers and must be made
before masks.

14.1 Where the parity is formed
-------------------------------

The parity is formed once, from the FIFO's input entry, and stored as a 383rd bit of each
request FIFO entry. The output register takes it with the other fields into a new register
``req_parity_q``, which drives ``req_data[380]`` through the port's existing output buffer in
place of its tie cell. The bit therefore moves with its request through the FIFO, the bypass of
an empty FIFO and the output register, and holds with the fields while ``req_ready`` is low.

Forming the parity at the output register instead was rejected for timing. From the register's
outputs, nine levels of XOR2 leave the output path about 60 ps short of its budget at SS. From
the register's inputs, the tree would follow the FIFO's read multiplexer, whose select fans out
to every field bit and arrives about 810 ps after the edge (about 500 ps after the clock at the
register), which leaves no room for nine levels.

The tree pairs bits 2j and 2j+1 at every level, in the RTL and in the layout alike, and
synthesis keeps each of its nodes. Equivalence can then match the layout's tree to the
synthesized one node by node. With the layout's tree paired by location and synthesis free to
restructure the reduction, the nine new registers were left undecided.

14.2 Timing budget
------------------

The fields reach the FIFO entries at most 290 ps after the launching register's clock (587 ps
from the clock pin at SS, on the release 1.0 database with extracted wires). At SS an SLVT XOR2
with its wire takes 30 to 53 ps, and the tree's root, which drives the eight entry registers and
the bypass, about 61 ps. The path that binds is the bypass into ``req_parity_q``, with the field
bit that arrives last. Its parts at SS are listed below, in ps from the clock pin, with extracted
wires and 5% OCV, as the layout tool reads them on the ECO's routed database. The capture
register is a scan flip-flop, whose setup time is 22 ps.

==============================================  ==========  =================================
Part of the path                                ps          Note
==============================================  ==========  =================================
Launch clock and field bit at the FIFO input    587.0       Crossbar key register, buffers
Parity tree, nine levels                        +357.6      30 to 61 each, root last
Bypass and load enable                          +100.9      Two cells copied from synthesis
Arrival at ``req_parity_q``                     1,045.5     -
Required at ``req_parity_q``                    1,064.3     Capture clock 261.6, uncertainty
                                                            -25, reconvergence +16.9, setup
                                                            -22.1
Slack                                           +18.8       -
==============================================  ==========  =================================

Sign-off, with its own extraction, reads the same path at +36.0 ps in release run r18, the
worst setup slack of release 1.1. The eight entry registers take the root directly, so they keep
about 100 ps more. The output
``req_data[380]`` is launched by ``req_parity_q`` like every other request bit and reaches the
pin through one inverter and the port buffer, 129 ps after its clock. Against the 420 ps budget
counted from the mean clock arrival (section 7.2) it keeps +236.8 ps (+246.8 ps at sign-off in
run r18). Hold at FF is not at risk
on any of the new paths, because each runs through at least two cells from a register of the
same leaf or a near one, and the entry registers see the whole tree.

14.3 Cells and placement
------------------------

=============================  =====  ========================================================
Cells                          Count  Origin
=============================  =====  ========================================================
Parity tree                    379    XOR2x1 (SLVT), built by the ECO script in bit order
Parity registers               9      Scan twins (SDFHx1) of the synthesized flip-flops
Read multiplexer and enable    79     Copied from the resynthesized netlist
Repair buffers                 <100   Slew, capacitance, setup and hold on the new nets
Budget                         600    Goal of the ECO's sign-off configuration
=============================  =====  ========================================================

The ECO script reads the cells beyond the tree from the resynthesized netlist of the patched
RTL: the fan-in cones of the new registers and of ``req_data[380]``, followed back to the
registers, macros and port buffers of the base, and to nets that base registers take at their
data inputs. These cones hold the read multiplexer of the parity bit, the bypass and a copy of
the output register's load enable. Each field bit is read at the FIFO entry whose input has the
most setup slack. Each new cell starts at the mean of its nets' pins, and each new register
beside the nearest base register on its clock. The placer then moves only the new cells onto
free sites, with every start cell locked.

14.4 What stays frozen
----------------------

Pins, pin order, outline and the placement of every start cell stay as they are, and no start
cell is removed. The clock tree keeps its cells and places. The nine new registers are its only
new sinks, each on the leaf net of the base register that it is placed beside (the entry bits
on their entry's gated clock), so no clock cell is added. Each new register joins a scan chain
directly behind its nearest clk flip-flop and shares that flip-flop's scan enable. Only chains
that stay within two flip-flops of the shortest are open to it, so the chains stay balanced
(1,889 to 1,891 flip-flops, with hops of at most 18 um). The repair that follows holds
every start cell and net, so it works only on the new logic, and only the nets whose pins
changed are routed again.


15. Spare-cell islands
======================

Release 1.2 is release 1.1 with islands of spare cells spread over the core, the block as it
goes to masks. The function is release 1.1's. The islands are added as a pre-mask change on the
repaired database of release 1.1 before fill, in the way the parity ECO was made, and the fill
is then inserted again. After masks, a fault that a few gates or a register can mend is fixed by
wiring spares in metal alone.

15.1 Mix of each island
-----------------------

The mix follows the fixes that a block of this kind most often needs late: a condition inverted
or gated, a term added to a compare or an enable, a flag delayed by one cycle, and a weak or
long net driven again. Each island holds the cells below, all RVT like most of the base's
logic, in the sizes that the flow itself uses (the flow keeps the weak ``xp`` cells out).

=============  =====  ======================================================================
Cell           Count  Typical use
=============  =====  ======================================================================
INVx2          2      Invert a condition or a select
NAND2x1        2      Gate a condition, or build any two-input function with the others
NOR2x1         2      Gate a condition low, or combine two flags
AND2x2         1      Qualify an enable with a new term
OR2x2          1      Add a term to an enable or a clear
XOR2x1         1      Add a bit to a compare, or invert a bit under control
XNOR2x1        1      Add a bit to an equality compare
AOI22x1        1      Two-term compare or a two-input select with an inverter
OAI22x1        1      The same in the other polarity
AO21x1         1      Add an AND term to an enable
OA21x2         1      Qualify an OR of two terms
BUFx4f         1      Drive a long or heavily loaded net again
BUFx2          1      Drive a branch, or add delay on a short hold path
SDFHx1         2      Delay a flag by one cycle, or hold a new state bit
TIELOx1        3      Tie cells of the island's inputs
=============  =====  ======================================================================

Every input of a spare is tied low. One tie cell holds the 16 inputs of the inverters, the
two-input gates and the buffers, one the 18 inputs of the XOR, XNOR and complex gates, and one
the D, SI and SE pins of the two flip-flops, whose clock pins are on a leaf net (section 15.2). No tie net leaves its island,
so a metal change cuts a short stub where a spare's input leaves the tie net. Every output is
left open. A low input holds each gate in a defined state. The largest tie load is about 17 fF
of pins and a tie net of at most 6.4 um half perimeter (run r21), and the kit's tie cell states
no capacitance limit.

15.2 Spare flip-flops
---------------------

Each spare flip-flop's clock pin is on the leaf net of the nearest start register whose leaf a
clock buffer drives, not a clock gate, and its D, SI and SE pins are tied low. A leaf is a net
none of whose sinks drives a clock net: a net that also feeds a clock gate or a further clock
buffer lies above the leaves and reaches its sinks earlier than the registers below them (up to
12 ps ahead of the earliest register at SS in run r20). The spares sit on no scan chain. The
reasons are listed below.

- Insertion delay and skew. The leaf nets are the tree's own, so no clock cell is added or
  moved, and each spare adds only a clock pin's load of about 0.5 fF to a leaf (the ``clk``
  leaves drive 9 registers at the median and 42 at most). That moves the leaf's arrivals by a
  picosecond or two, inside the skew limit of 80 ps, against 54.1 ps at SS in release 1.1 (run
  r18). A clock pin tied low would keep the tree's loads as they are, but it leaves 90
  unclocked register pins, which the timer reports, and the frozen comparison counts every
  added register as a change of the tree, which only spare clock pins on leaf nets may excuse.
- Hold at FF. A spare starts and ends no timing path, because D is tied and the output is open,
  so only the small shift of the leaf arrivals reaches the start's own paths.
- Chain balance. The spares stay off the chains, which keep 1,889 to 1,891 flip-flops each, and
  no start scan net is touched. With SE tied low the spares load the scan enable tree with
  nothing.
- Reset. The ASAP7 scan flip-flop has no reset, so a fix that needs a reset value gates D with
  the synchronized reset through a spare AND2x2.

A metal change that uses a spare flip-flop cuts the D stub from the tie net and connects D to
its logic. The flip-flop is already clocked, by ``clk`` almost everywhere and by ``ring_clk`` in
the islands next to the ring node, and a fix in the other clock domain moves the clock pin to a
leaf net of that clock nearby. The register stays off the chains with SE low, and is then listed
as untested, or joins a chain. To join, the scan link between two nearby flip-flops of the same
clock is cut and routed through SI and QN, and SE is cut from the tie net and joined to the
neighbour's scan enable net. The chain then gains one flip-flop and one inversion, so its list
and the expected shift data change, and the scan shift simulation and hold at FF in shift mode
are run again. Hold at FF of every new path is checked after the change, and the island's
BUFx2 can serve as delay.

15.3 Islands and reach
----------------------

The islands are placed by a grid and a density rule. The core is divided into 10 by 4 tiles of
28.9 by 35.6 um. Every tile that holds standard cells gets one island at the free point nearest
its centre, outside the macros and their halos. A tile that holds more than 3,000 cells, nearly
twice the mean of 1,622, gets two, at the centres of its west and east halves. The counts below
are the standard cells (without taps, tie cells and fill) of release 1.1 in each tile, north row
first, as the spare stage counts them.

=====  =====  =====  =====  =====  =====  =====  =====  =====  =====
1,631  3,552  3,231  3,423  2,799    605  1,476  2,415  1,630      0
3,460  3,227  2,831  2,744  2,654  1,294  3,034  4,065  2,898      0
  444  1,165    352    364  1,368  1,831  2,107  2,185    669    852
   80    373    196    206  1,675  1,932     51    236    558  1,284
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====

This gives 45 islands. The densest tiles lie in the crossbar and formatter in the north-west
and in the join unit in the north-east, and get the second islands. The two empty tiles, in the
north-east corner, hold only fill. Each island's cells are placed on free
sites around its point by the placer, with every start cell locked.

The reach is the Manhattan distance, centre to centre, from a standard cell to the nearest
spare of each type. Every register and logic cell must lie within 40 um of a spare of every
type. At 40 um a metal change adds about 8 fF and a few ps of wire, as much as a typical repair
buffer's net. Since each island holds every type, the reach is that of the nearest island. The
worst figures at the islands' points, before the placer moves their cells, are listed below.
The context store's logic mostly carries the join unit's names after synthesis, so the context
row counts its registers and clock gates.

=====================  ======  ==========
Unit                   Cells   Reach (um)
=====================  ======  ==========
Header intake          3,624   28.8
Key crossbar           13,071  31.5
Template read          1,592   28.7
Request formatter      8,943   31.8
Join unit              20,516  31.0
Context store          261     24.5
Ring node              2,707   32.1
Clock tree and repair  14,952  31.8
=====================  ======  ==========

On the placed islands of release 1.2, the spare report measured 24.8 to 33.5 um per unit in
run r21, 33.45 um at worst in the join unit.

15.4 Area and leakage
---------------------

An island takes 2.52 um2 of cells. The 45 islands take about 114 um2, which raises the
utilization counted as sign-off counts it (cells, taps and macros over the core) from 52.40% in
release 1.1 to about 52.67%. The plan's outline figure of section 10.1, taken on the synthesized
netlist, does not change. The leakage of an island at SS with its inputs low is about 34 nW, so
the islands add about 1.5 uW to release 1.1's 3.0 mW of leakage at SS, 0.05%.

15.5 What stays frozen
----------------------

Pins, pin order, outline, the placement of every start cell and the clock tree stay as release
1.1 signed them off. No start cell is moved, removed or resized, and the tree's cells and places
do not change. The 90 spare flip-flops are the only new sinks, excepted by name in the frozen
comparison with this reason. The tie nets are new, and the leaf nets that gain a spare clock pin
are routed again. The router may still move a few nearby wires of start nets, which changes
coupling by a small amount. No repair runs after the islands are placed, so setup and hold
change only through that coupling and the leaves' small extra load, and stay near release
1.1's +36.0 ps and +15.7 ps. The budget of cells added is 1,000: the 45 islands' 945 cells and room
for two more islands if a tile count changes.


16. Metal-only ECO 2: a TIMEOUT of 0
====================================

Release 1.3 is release 1.2 with spare cells wired in metal so that a ``TIMEOUT`` of 0 turns the
timeout off, as the interface specification states in section 7. The masks of release 1.2
exist, so no cell is added, moved, removed or resized, fill and tie cells included, and only the
metal and via layers below M5 change.

16.1 The change at gate level
-----------------------------

In the RTL, the next state of ``timer_ready2_q``, the last register before the timeout decision,
is ANDed with ``TIMEOUT`` != 0. While the core's copy of ``TIMEOUT`` is 0 no slot is then due,
and the compare and its registers keep their logic. The candidates are listed below with
their setup slack at SS in release 1.2, read by the layout tool on the extracted wires of the
spare stage.

============================  =====  ===========  ==============================================
Register gated                Gates  Setup slack  Effect
============================  =====  ===========  ==============================================
``expired_q[3:0]``            4      +118.6 ps    An AND on each of the four compare paths
``timer_ready1_q``            1      +467.4 ps    Acts one cycle later than the stage below
``timer_ready2_q``            1      +439.9 ps    Acts at the last stage, one AND, chosen
============================  =====  ===========  ==============================================

The zero detect reads the core's ``TIMEOUT`` register (``u_ring.u_core.timeout[13:0]``), whose
flip-flops hold the inverted bits on QN. Fourteen inputs need at least 13 two-input gates. The
island mix holds one AND2, AO21 and OA21 and two NAND2 and NOR2 each, and AO21 with B low, OA21
with A2 low and AOI22 with B1 and B2 low serve as ANDs and a NAND with the unused pins left on
the tie net. Bits 0 to 6 and bits 7 to 13 each form a tree of six gates (three ANDs of QN pairs,
two NANDs and a NOR) that one island holds, an AOI22 joins the two halves into
``timeout_nonzero``, and an AND2 beside the timer stage gates its next state. That is 14 gates,
five levels from the registers to the stage. The ``TIMEOUT`` registers lie near the ring node
(x 149 to 152 um, y 8 to 21 um) and ``timer_ready2_q`` in the join unit (204.6, 49.8 um), so the
tree is built beside the registers and one net crosses to the join. Taking the 14 bits where
they reach the compare would route 14 long nets again instead of one. The gate-level patch is a
committed list of the 14 gates, their cells and their nets, read by the ECO stage.

16.2 Spares used
----------------

Each gate takes the nearest free spare of its cell to the cells that it joins: the drivers of
its inputs, gates placed before it included, its loads, and the loads of a later gate that its
output feeds. The stage picks them by query, and the table lists its picks (run r22).

======  ============  =========  =====================  ==========================================
Island  Spare         Cell       Output net             Inputs
======  ============  =========  =====================  ==========================================
22      spare_22_06   AND2x2     timeout_zero_0_1       ``timeout[0]``, ``timeout[1]`` QN
22      spare_22_14   AO21x1     timeout_zero_2_3       ``timeout[2]``, ``timeout[3]`` QN, B low
22      spare_22_15   OA21x2     timeout_zero_4_5       ``timeout[4]``, ``timeout[5]`` QN, A2 low
22      spare_22_02   NAND2x1    timeout_any_0_3        Two ANDs above
22      spare_22_03   NAND2x1    timeout_any_4_6        ``timeout_zero_4_5``, ``timeout[6]`` QN
22      spare_22_05   NOR2x1     timeout_zero_0_6       Two NANDs above
26      spare_26_06   AND2x2     timeout_zero_7_8       ``timeout[7]``, ``timeout[8]`` QN
26      spare_26_14   AO21x1     timeout_zero_9_10      ``timeout[9]``, ``timeout[10]`` QN, B low
26      spare_26_15   OA21x2     timeout_zero_11_12     ``timeout[11]``, ``timeout[12]`` QN, A2 low
26      spare_26_02   NAND2x1    timeout_any_7_10       Two ANDs above
26      spare_26_03   NAND2x1    timeout_any_11_13      ``timeout_zero_11_12``, ``timeout[13]`` QN
26      spare_26_04   NOR2x1     timeout_zero_7_13      Two NANDs above
26      spare_26_12   AOI22x1    timeout_nonzero        Both halves, B1 and B2 low
31      spare_31_06   AND2x2     timer_ready2_next      Old next state, ``timeout_nonzero``
======  ============  =========  =====================  ==========================================

No spare flip-flop is used, so no chain changes and no untested register is added.

16.3 Nets
---------

The stage cuts 28 inputs from five tie nets (8 and 4 in island 22 on ``spare_22_low_0`` and
``spare_22_low_1``, 8 and 6 in island 26, 2 in island 31), and each tie net is routed again
inside its island. The 14 QN nets of ``TIMEOUT`` each gain a pin, the old next-state net of the
timer stage moves from its D pin to the AND2, and 14 nets are new. The lengths below are
Manhattan estimates between cell centres, and the routed lengths of run r22.

=====================================  =====  ===========  ===========
Nets                                   Count  Estimate     Routed
=====================================  =====  ===========  ===========
QN nets of ``TIMEOUT``, one new pin    14     13 to 30 um  17 to 59 um
New nets inside an island              11     under 3 um   1 to 3 um
``timeout_zero_0_6``, island 22 to 26  1      27 um        74 um
``timeout_nonzero``, island 26 to 31   1      60 um        88 um
Old next state, ``timer_ready2_next``  2      14, 19 um    11, 18 um
Tie nets                               5      6 um         4 to 6 um
=====================================  =====  ===========  ===========

The routes run longer than the estimates because the held wires of every other net leave M2 to
M4 only partly free around the ring node. The budget of nets routed again is 40, for 34 used.

16.4 Layers
-----------

The touched nets are routed on M2 to M4, with pin access on M1, in a scratch session in which
every other net is held as fixed special wiring, and only their routes are spliced into the
layout. The layers follow from that.

==================================  ============================================================
Layers                              State in release 1.3
==================================  ============================================================
Cells, fill and taps (base layers)  Unchanged
M1, V1, M2, V2, M3, V3, M4          Changed on the touched nets only
M5, M6, M7, M8, M9, V4 to V8        Unchanged, held by the frozen comparison
==================================  ============================================================

16.5 Timing
-----------

The new paths start at the ``TIMEOUT`` registers and end at ``timer_ready2_q``, all on ``clk``,
with no exception. The ECO stage reads them on its own extraction (run r22): setup at SS +275.2
ps through the tree, against +439.9 ps before the change, and hold at FF +57.1 ps from
``timer_ready1_q`` through the new AND2 and +120.4 ps from a ``TIMEOUT`` register. The long
nets slow their edges to about 170 ps at SS, under the 320 ps limit of the cells' Liberty.

The QN nets of ``TIMEOUT`` also start the compare paths into ``expired_q``. Each gains a branch
of 16 to 59 um to its island and about 5 fF, and its edge slows from 38 to 62 ps to 86 to 173
ps at SS, so the compare paths lose 55 to 95 ps of setup slack. The worst of them, from
``timeout[2]`` to ``expired_q[1]``, keeps +49.3 ps on the stage's extraction (+118.6 ps in
release 1.2), and hold at FF on them keeps +99.6 ps. The ECO stage reports both. Every other
path keeps its wires, so the block's worst slack does not move. Keeping the old wire of each QN
net and routing only the branch was tried and gave the same added length, because the branch is
most of the new load, and the router's own check then found 17 faults at the joins, so every
touched net is routed again whole.

16.6 Reach of the spares left
-----------------------------

Islands 22 and 26 give up their NAND2, AND2, AO21 and OA21, island 26 its AOI22 and island 31,
in the join unit, its AND2. Cells around islands 22 and 26 then reach those cells only in the
next islands (17, 23, 27 and 30), and cells of the join unit around island 31 reach an AND2 in a
neighbouring island. The spare report measures the reach of the unused spares at up to 62.2
um against the 40 um of section 15.3, and 47.1 um for an AND2 in the join unit, in every unit
but the context store. This is listed as a finding, because a spare used in metal cannot come
back without a change of the base layers. A later metal change can also take an AND from the
AO21 and OA21 of a nearer island, with their third input left on the tie net.

16.7 What stays frozen
----------------------

Pins, pin order, outline, placement, the clock tree and the base layers stay as release 1.2
signed them off, and so do the wires and vias on M5 to M9. The sign-off configuration of release
1.3 holds these in its frozen comparison and sets goals of no cell added, moved, removed or
resized, nets routed again within the budget, and hold at FF of at least +10 ps in both modes.


17. Release 2.0: macro clocks gated by access
=============================================

Release 2.0 is a new mask set with release 1.3's function, in the same outline with the same
pins and pin order, and with each macro clock pin gated by the accesses of its cycle. The
changes of ECO 1 and ECO 2 are part of the RTL, and the layout is built again from synthesis on
release 1.3's floorplan. The specification's targets stand as before, and release 2.0's sign-off
configuration adds goals of at most 110.0 mW on the workload, logic power (all but the macros'
own and fixed power) of at most release 1.3's 33.2 mW, and hold at FF of at least +10 ps in both
modes.

17.1 Power of release 1.3
-------------------------

Sign-off measures the power on the final netlist with the activity of the sustained workload
(testbench run ``test=workload``), at SS. The parts below are taken from its report of each
instance in run r26, a rebuild of release 1.3 whose final DEF equals that of its release run.
The fixed macro power is the specification's 3.0 mW for each 256x128 SRAM and 1.5 mW for each
128x64 register file, which sign-off adds to each macro's Liberty power.

=========================================  =========  ==========================================
Part                                       Power      Made up of
=========================================  =========  ==========================================
Fixed macro power                          33.0 mW    5 x 3.0 mW and 12 x 1.5 mW
Register files' own, 12 macros             79.1 mW    24 clock pins x 3.23 mW, leakage 1.5 mW
Template SRAMs' own, 5 macros              17.3 mW    5 clock pins x 3.23 mW, outputs 0.5 mW,
                                                      leakage 0.6 mW
Logic                                      33.2 mW    Flip-flops 12.6, clock, hold and repair
                                                      buffers 14.6, clock gates 3.0, other
                                                      gates 3.0 mW
Total                                      162.5 mW
=========================================  =========  ==========================================

The Liberty views of both macros charge 1.345 pJ on each rising and each falling edge of a
clock pin, so every clock pin draws 3.23 mW at 1.2 GHz whatever its enables. Each register file
has two clock pins (``rclk``, ``wclk``) and each SRAM one (``clk``), and all 29 take ``clk`` from
the tree through one clock buffer per macro. The 96.4 mW of the macros' own power is 93.7 mW of
clock pins.

17.2 Accesses on the workload
-----------------------------

The share of core cycles in which each macro port is read or written over the workload's
measured window (4,096 cycles, 1,024 packets of four lookups) is given below. It is counted
by ``make macro-activity``, which runs the workload with a monitor beside the testbench.

===========================  =====  ==========  ===========  =======================================
Macros                       Count  Read        Write        Enables
===========================  =====  ==========  ===========  =======================================
Result banks                 8      0%          0%           ``bank_read_q``, ``bank_write_q``
Context store, per half      4      12.5%       12.5%        ``words_read_q``, ``done_valid``
Template SRAMs               5      100%        0%           Token valid and not empty, ring write
===========================  =====  ==========  ===========  =======================================

The result banks are idle on the workload. A response is judged at the tag-check stage, the
second register after the pins, and goes into the lane registers when its packet is the head
there, or the next packet in the cycle in which the head retires. Only a response whose packet
is further back is written to a bank, and read when that packet becomes the head. On the
workload each packet's responses come in order, 1,020 cycles after their requests, and the
packet ahead has retired or retires in that cycle, so no bank is written. The timeline of
section 4.1 reaches the same point for its last packet and no further. If every response went through a bank, each bank
macro would be written and read in 12.5% of cycles, and the result banks would draw 7.5 mW
instead of 1.0 mW. The context
store is written once and read once per packet, each time in the half that holds the context.
The template SRAMs are read on every cycle at full rate with four lookups, and written only by
the register ring. No macro is read and written in the same cycle on the workload.

17.3 Levers
-----------

(a) One clock gate for each macro clock pin. A gate for each pin, not for each macro, is
needed to stop the write clock of a register file that is only read, and the other way round.
Each gate is a ``clock_gate`` wrapper (an ICG cell) in the macro's wrapper, enabled by the
enable that the macro itself samples at that edge: the read enable for ``rclk``, the write
enable for ``wclk`` and the chip enable for ``clk``. The macros' own enable pins stay connected,
so a gated edge is one at which the macro would have done nothing. The enables are register
outputs through at most two gates.

=======================================  ======================================================
Gate                                     Enable at the gate
=======================================  ======================================================
Result bank, ``rclk`` (8)                ``bank_read_q[s][m]``, a register
Result bank, ``wclk`` (8)                ``bank_write_q[s][m]``, a register
Context store, ``rclk`` (4)              ``words_read_q`` AND ``words_read_context_q[7]`` for
                                         the upper half, AND its inverse for the lower half,
                                         one gate after the two registers
Context store, ``wclk`` (4)              ``done_valid`` AND ``done_context[7]`` for the upper
                                         half, AND its inverse for the lower half, one gate
                                         after the formatter's two registers
Template SRAM, ``clk`` (5)               ``tok_valid`` AND NOT ``tok_empty``, OR the ring's
                                         word write of that SRAM; ``tok_empty`` is a 64-to-1
                                         choice of the profiles' lookup enables, the deepest
                                         enable
=======================================  ======================================================

No enable is formed from an input port in the same cycle. A response (``rsp_*``) is
registered at the pins (``rsp_valid_q``) and again for the tag check (``check_valid_q``), and
``bank_write_q`` is itself a register, so every path from ``rsp_*`` to a gate begins at a
register two cycles earlier. The gate's latch samples its
enable while the clock is low and must see it settle before the rising edge at the gate, which
comes the gate's own delay (about 60 ps at SS) before the edge at the macro pin, and the macro
pin leads the mean flip-flop arrival by 20 to 30 ps (section 7). An enable launched at the
mean arrival therefore has the period less about 85 ps of lead, 25 ps of uncertainty and the
latch's setup, more than 650 ps, against a few tens of picoseconds for a register and two gates.

The models of both macros update their read data only on an enabled read edge, and the RTL
takes read data only in the cycle after the read, so the read data are held across gated
cycles exactly as before. The test enable of every macro gate is ``scan_en``, as for every other
clock gate of the design. In shift mode every macro is therefore clocked on every shift cycle,
as in release 1.3, and can be written while ``scan_en`` is high whenever the shifted flip-flops
set its write enable, so the macros' contents after a scan test are undefined and the templates
must be written again. At capture (``scan_en`` low) each gate passes the capture edge only where
the loaded enable is high, which is the functional behaviour. The gates take no reset term,
because a macro holds no reset state and its enables are low in reset.

The saving on the workload is the clock-pin power of the cycles without an access: 51.7 mW in
the result banks and 22.6 mW in the context store, 74.3 mW in all. The template SRAMs save
nothing on the workload and keep their gates, which save power below full rate, with fewer than
four lookups, and while the block is idle. The 29 gates draw about 0.07 mW and replace the 17
macro clock buffers, which draw 0.38 mW, mostly in the macro clock nets. The gates stop those
nets but for the five template nets, which still switch on every cycle (0.07 mW).

(b) Gates in the clock tree. Each gate stands beside the clock pin that it drives, about 2 um
off the macro's pin edge, so the gated net is a short stub. The clock stage takes the gates'
clock inputs off the taps before the tree is built, as it took the macro pins off in release
1.3, and afterwards hangs each gate on the leaf net that lands its pin in the 20 to 30 ps lead
window, counting the gate's own delay in place of the old buffer's. A gate that lands late is
sized up (ICGx3, x4, x5) or moved one level up the tree, as the buffers were. The macro pins
thus keep release 1.3's depth in delay: the trunk, the leaf buffers down to the chosen net and
one gate in place of one buffer. Their insertion stays 20 to 35 ps below the mean flip-flop
arrival (about 290 ps nominal at SS), well under the 350 ps cap, and their spread stays inside
the 80 ps skew. The gates span ICGx1 to ICGx5 from an ICGx3 start, so that a gate can slow as
well as speed its pin. The gate's test enable and the macro's own timing arcs are unchanged, and the
register file's view sets no check between ``rclk`` and ``wclk``, whose edges can now differ by
a few picoseconds. Release 1.3 measured a clk insertion of 334.1 ps and a skew of 54.0 ps at SS (run r25),
and hold at FF of +15.7 ps in both modes, with the macro input paths at +18.7 ps or more at the
repair stage. The own clock report covers every macro clock pin behind its gate at SS and FF,
and sign-off times hold into every macro pin at FF after extraction.

(c) The logic. The flip-flops' 12.6 mW are mostly the crossbar, formatter and window registers,
which are clocked on every cycle at full rate by design (the crossbar never stalls), so further
clock gates would save nothing on the workload; this lever is dropped. The clock tree's buffers
set the insertion and skew that release 1.3 closed, and resizing them for about 1 mW would
reopen both; dropped. Leakage at SS is 3.0 mW, of which 2.2 mW is the macros' fixed Liberty
leakage and under 1 mW the cells', so a change of threshold voltage would save well under
1 mW; dropped. Logic power is held at release 1.3's level because the gates replace the macro
clock buffers and the rest of the logic is unchanged. Should a layout miss the goal on logic
power, the lever held in reserve is a swap of SLVT cells with setup slack to spare to LVT, which
lowers their internal and leakage power without a change of placement.

17.4 Estimate
-------------

The estimate below takes the shares of section 17.2 and release 1.3's figures of section 17.1.

=========================================  ===========  ===========
Part                                       Release 1.3  Release 2.0
=========================================  ===========  ===========
Fixed macro power                          33.0 mW      33.0 mW
Result banks' own, 8 macros                52.7 mW      1.0 mW
Context store's own, 4 macros              26.4 mW      3.8 mW
Template SRAMs' own, 5 macros              17.3 mW      17.3 mW
Logic                                      33.2 mW      32.9 mW
Total                                      162.5 mW     88.0 mW
=========================================  ===========  ===========

That is 22 mW under the goal of 110.0 mW. A new synthesis and layout move the logic power by a
few tenths of a milliwatt either way, which the goal on logic power bounds.

17.5 What rests on the fake views
---------------------------------

The macros are the kit's fake memories, whose views charge a clock edge the same whether the
macro is enabled or not. Release 1.3's 93.7 mW of clock-pin power and the 74.3 mW saving both
rest on that. A compiled memory's view charges a deselected edge (chip, read or write enable
low) only its clock input buffer and control latches, a few percent of an access, so with such
views release 1.3 would draw far less in the idle banks, and the gates would save that few
percent of each idle edge and the power of the macro clock nets. The saving of release 2.0 is
therefore an estimate on these views, and its size on silicon is set by the memory compiler's
deselected-clock power.

17.6 Flow and what stays frozen
-------------------------------

The layout is built from synthesis by the project's flow, on release 1.3's floorplan: the same
outline, pin places, pin order and macro places, since the floorplan stage places pins and
macros by the same queries and the netlist's macros and ports are unchanged. Placement, the
clock tree with the gates beside their pins, repair, routing and closure follow, then the spare
islands by release 1.2's rule (tile grid, density rule, 40 um reach), fill and GDS. The sign-off
configuration of release 2.0 holds pins, pin order and outline to release 1.3's final DEF in its
frozen comparison, so that the chip takes the new block in place. Two faults must fail the
testbench: a macro clock gate enabled one cycle late, and a write port gated by the read
enable.
