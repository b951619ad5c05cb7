==============================
Galliwasp-KGU design review
==============================

1. Review
=========

The plan was reviewed before any design work, from the requirements and the plan alone. Each
finding was shown by a concrete case worked step by step through the plan, with its budgets
recomputed. The plan was then fixed, and the changes made for the findings were reviewed in the
same way. Every fix below stands in the Galliwasp-KGU plan and the Galliwasp-KGU interface
specification.

A name of the form ``test=NAME`` is a run of the top-level testbench. The other names are runs
of the flow and of sign-off.


2. First review
===============

The findings of the first review are listed below.

===  ==================================  ========  ========================================  ======================
No.  Failing case                        Severity  Fix, or reason for none                   Covered by
===  ==================================  ========  ========================================  ======================
R1   Full rate, four lookups, every      high      Context taken at the packet's first       ``test=workload``
     response 850 ns late. A context               request. The head retires in the cycle    (``cycles_per_packet``
     taken at intake is free again                 after its last response is registered,    4.00)
     after 1,034 cycles, so the block              and slots are reused one by one, with
     runs at 4.04 cycles per packet                the generation in the pending state
R2   Saturated two-beat headers. The     high      A buffer is released only after crossbar  ``test=streams``,
     first beat of packet N+2 lands in             stage 1 has read it for the last lookup,  ``test=backpressure``
     N's buffer before N's fourth                  and ``hdr_ready`` is low on every beat
     lookup is read                                while no buffer is free
R3   Core reset alone with about 1,000   high      Drain of ``DRAIN`` cycles after the       ``test=core_reset``
     requests outstanding. A pre-reset             reset, in which every response is
     response matches a new packet's               dropped and ``hdr_ready`` is low, then
     context, and the parser still                 resynchronization to ``hdr_first``. The
     holds a header's tail                         configuration survives a core reset (S3)
R4   Timeout of 1,000 cycles. A          medium    A timed-out slot is marked not pending    ``test=timeouts``
     response is written to the bank               one cycle before the retirement read,
     word that the timeout read takes              and later responses are dropped. The
     in the same cycle. A 1-bit                    generation is 4 bits, so aliasing needs
     generation aliases after two                  16 reuses (13.6 us), a stated limit
     reuses
R5   Template lines at the ring's full   medium    Separate staging and hold registers, a    ``test=ring``,
     rate overrun the handshake, and               two-phase handshake with a 30 ns round    shift-mode timing run
     ring-domain data launched into                trip against 40 ns between lines, and a
     SRAM inputs needs hold delay on               ``clk`` line register ahead of the SRAM
     about 140 nets in shift mode                  write
R6   The kit's 256x128 SRAM model ORs    medium    The project's own overwriting models of   ``test=ring``
     new data into the word, so a                  both macros
     rewrite never clears a bit
R7   Registers behind a closed clock     medium    The synchronized reset is ORed into       ``test=core_reset``,
     gate miss the synchronous reset,              every clock gate's enable                 four-state reset
     and ``res_valid`` is unknown                                                            simulation
R8   One header after idle. The join     medium    Issue times and lookup mask pass from     ``test=edges``,
     reads the head's issue time before            the formatter to the join in registers    ``test=core_reset``
     it is written, and the packet                 with the first request
     times out at once
R9   IR drop judged at the typical       medium    The power corner is SS in the             sign-off ir check
     corner. A macro column at 2.6%                specification's limits
     there reads 3.2% at SS
R10  A header for an unprogrammed        medium    A 4-bit lookup enable per profile, in     ``test=ring``,
     profile reads unknown template                flip-flops reset to 0 and written after   ``test=edges``
     words                                         the template words
R11  Outline drawn before the window     low       ``WINDOW_BYTES`` is set at the first      first synthesis
     size is chosen lands at 50.2% or              synthesis, and the outline is derived
     46%                                           from that netlist
R12  No time budget for CI, and an RVT   low       CI is planned at about 20 minutes and     clock report
     clock tree of this size reaches               its first time is recorded. The tree
     about 380 ps against the 350 ps               uses LVT buffers, with SLVT only where
     cap                                           the cap needs it
===  ==================================  ========  ========================================  ======================


3. Second review
================

The second review of the plan found the cases below. Each stands in the design as given in the
Fix column.

===  ==================================  ========  ========================================  ======================
No.  Failing case                        Severity  Fix                                       Covered by
===  ==================================  ========  ========================================  ======================
S1   ``res_ready`` low with the result   high      Slot s of a context is free again only    ``test=backpressure``,
     FIFO full. Packet n has all four              when retirement has captured the old      ``test=timeouts``
     responses but cannot retire.                  occupant's slot s, or when that occupant
     Packet n+256 takes its context                retires. The new packet writes the
     because no slot is pending, its               context words only after retirement has
     context words and responses                   captured the old ones. The check is made
     replace packet n's, and packet n              at the request FIFO output, so a waiting
     retires with them. A response                 request holds the FIFO, never the
     lost at the head does the same to             crossbar
     the answered packet behind it
     without back-pressure
S2   Ring handshake against one reset    high      The core side of the handshake belongs    ``test=ring_reset``,
     alone. With both toggles at 1, a              to the ring reset, which reaches it       ``test=core_reset``,
     ring reset clears the request                 through a synchronizer on ``clk`` within  both toggle parities
     toggle, and the core takes the                3 cycles of the pin. The ring side
     change as a new line and writes               clears the request only after 2
     the hold register, possibly zeros             ``ring_clk`` cycles, while the core side
     to address 0. With the request                is still held, and both sides start from
     toggle just cleared, a core reset             0. A core reset leaves the handshake
     clears the acknowledge, and the               alone, so a waiting line is written
     ring node takes a line as written             after it
     that never was
S3   Core reset alone in traffic. The    medium    The lookup enables, ``TIMEOUT`` and       ``test=core_reset``
     lookup enables in the core return             ``DRAIN`` in the core belong to the ring
     to 0 and only ``TIMEOUT`` and                 reset. A core reset keeps them, so
     ``DRAIN`` are fetched again, so               nothing is fetched again
     every packet after the drain
     retires with no lookups, although
     templates and ring registers are
     intact
S4   ``TIMEOUT`` of 1,500 cycles and a   medium    Each slot has its own issue time, taken   ``test=timeouts``,
     600-cycle stall of ``req_ready``              when its own request transfers, and its   ``test=backpressure``
     after slot 0. The head's timer                own timeout. The context word holds the
     runs from slot 0, so slots 1 to 3             four 15-bit issue times beside the mask.
     time out at cycle 1,500, before               A packet never retires with a request
     their good responses at about                 not yet sent
     1,622. A stall longer than the
     timeout retires the packet before
     slots 1 to 3 are sent, and a lost
     response then leaves a pending
     slot that no timer clears
S5   Request outputs against clock       low       Port budgets count from the mean clock    sign-off slack and
     insertion. Counted from the clock             arrival, as sign-off counts them, which   clocks checks after
     pin, 833 - 25 - 420 = 388 ps                  leaves 316 ps at an ordinary leaf, and    the tree (runs r10,
     remain. A request register at 300             the request outputs meet it with the      r11), clock report
     ps of insertion, 315 ps with 5%               built tree. Early taps 25 ps before the
     OCV, leaves 73 ps for                         mean, which would leave 384 ps, are kept
     clock-to-output and route, and 20             in reserve and not built
     ps at the 350 ps cap. The miss
     would first show after the clock
     tree is built
S6   A one-beat header reuses the        medium    Window bytes that a header did not send   ``test=edges``
     window buffer of a three-beat                 read as zero. The first beat clears the
     header two packets earlier, and               rest of its buffer on the same edge
     its template selects byte 40. The
     key takes the older packet's byte
     40, so one header gives different
     keys under different traffic
===  ==================================  ========  ========================================  ======================

S1 and S2 are high, because a retired result would carry another packet's data and a template
word would be written that software never sent, or lost while reported as written. S3 is medium,
because every affected result shows code 00 for each slot and writing the lookup enables again
recovers. S4 is medium, because the lost responses show as failed (code 01), and the hang needs
a stall longer than ``TIMEOUT`` and a lost response together. S6 is medium, because only a
template that selects bytes beyond the header sent is affected. S5 is low, because the case
counts the budget from the clock pin, and sign-off counts it from the mean clock arrival, where
more than 300 ps remain without early taps.


4. Review of the signed-off block
=================================

The signed-off block of commit c442985 was reviewed against the specification and its own run
records. The findings are listed below with the test or run that covers each.

===  ==================================  ========  ========================================  ======================
No.  Failing case                        Severity  Fix, or reason for none                   Covered by
===  ==================================  ========  ========================================  ======================
V1   ``WINDOW_BYTES`` of 56, 72 or 88,   medium    Elaboration stops for any depth but 48,   Run r12: refusal at 56
     inside the accepted 48 to 96.                 64, 80 or 96, in synthesis and the        in synthesis and the
     Crossbar stage 1 builds                       simulator. The interface specification    simulator, the eleven
     ``WINDOW_BYTES / 16`` groups, so              (section 1) and the plan (section 4)      runs at 64 and 96
     the last 8 bytes are never                    give the four depths. The ``edges``       bytes
     selected and read as zero in                  watchdog grows by 0.3 us per byte beyond
     every key, with no error                      48 bytes
V2   Mutants at 29 of 30 and control     medium    Mutant 92 (``direct_ready`` of intake     Run r12: mutant check
     mutants at 19 of 20. Mutant 92                starts every header one edge late, at     at 29 of 30 and 20 of
     delays every packet by one edge,              latency 8) is caught, because the         20, ``test=workload``
     which passed because the                      specification now states a latency of at
     specification allowed a latency               most 7 against the limit of 8 and the
     of 8                                          testbench fails any packet over 7.
                                                   Mutant 12 (inverted read clock of the
                                                   issue-word register file) changes no
                                                   port: the word read at the falling edge
                                                   is the one the next rising edge reads,
                                                   and it is used only one edge later
V3   Macro clock pins lead the mean      low       The plan's window is now 5 to 35 ps, and  Run r15: SRAM path
     flip-flop arrival by 9.0 to 30.8              the tree builder still aims at 20 to 30   slacks at SS and FF,
     ps at SS, outside the plan's 20               ps. The lead serves hold into the SRAM    own clock report
     to 30 ps                                      inputs, which the repair stage now holds
                                                   at its margin, and setup into and out of
                                                   the SRAMs keeps over 160 ps (plan,
                                                   section 7.1)
V4   The run records give no timing      low       The closing run's record gives the worst  Run r15 record
     path                                          setup path at SS and the worst hold path
                                                   at FF in each mode, from sign-off's
                                                   reports, with what bounds them
V5   The README picture shows only M6    low       The picture shows the macros with short   Run r15,
     and M7 wiring, so the floorplan               names, the standard-cell area, each pin   ``doc/layout.png``
     cannot be read from it                        group's span by edge and the clock trunk
                                                   to its taps, at 800 x 444 pixels
===  ==================================  ========  ========================================  ======================

V1 and V2 are medium, because a legal build parameter gave wrong keys without an error, and a
latency one edge over the design's own went unnoticed, though still inside the limit. V3 to V5
are low, because they concern a plan figure, records and a picture, not the design.


5. Review of functional ECO 1
=============================

The plan of the request parity ECO (plan, section 14) was reviewed from the requirements, the
plan, the RTL patch and the ECO's sign-off configuration, with concrete cases at SS and FF, the
FIFO bypass, a stall with ``req_ready`` low, scan and reset. The testbench change was written
from the specification alone, and its findings are listed too. The table below gives each fault
with the test or run that covers it.

===  ==================================  ========  ========================================  ======================
No.  Failing case                        Severity  Fix, or reason for none                   Covered by
===  ==================================  ========  ========================================  ======================
E1   A stuck-at fault on the parity      medium    The nine registers are the scan twins     Own scan shift check
     tree's root cannot be seen by any             (SDFHx1) of their flip-flops, each        on the ECO's netlist
     scan pattern, because the nine                behind a nearby clk flip-flop and on its  and chain list, and
     new registers were plain                      scan enable, in chains that stay within   the floorplan check's
     flip-flops outside the chains                 two flip-flops of each other (1,889 to    chain items
                                                   1,891)
E2   The ECO stage's last timing         low       The stage writes the parasitics it        ECO stage log, sign-off
     reports used estimates for the                extracts and reads them back before its   of release 1.1
     new nets and the old extraction               reports. Figures in the records are
     for rerouted ones, and read a                 sign-off's or the repair stage's
     bypass path at -2.4 ps that is
     +27.7 ps on the ECO's extraction
E3   The plan's timing table summed to   low       Section 14.2 now lists the measured       Plan, section 14.2
     1,130 ps against 1,076 ps, and                parts of the binding path and counts the
     counted the output margin from                output as section 7.2 does, for the tree
     the register's own clock, not as              in bit order
     section 7.2 does
E4   The specification still gave bit    medium    Section 5 of the specification states     ``test=workload`` and
     380 as zero, so every release                 bit 380 for each release, and the         every run of the
     1.1 request with odd field parity             patched testbench checks it on every      patched testbench
     broke it                                      cycle with ``req_valid`` high
E5   A lookup of an unwritten template   low       None in the design: the parity is that    ``test=reuse``, which
     gives an unknown key in four-state            of the bits sent. The testbench checks    counts the request
     simulation, so bit 380 is unknown             the parity wherever ``req_data[379:0]``   cycles it checks
     too                                           is known, and fails a run that sends
                                                   requests and checks none
===  ==================================  ========  ========================================  ======================

E1 and E4 are medium, because a defect in the new logic would have gone through production test
unseen, and the written specification contradicted the release. E2, E3 and E5 are low, because
they concern reports, the plan's arithmetic and a simulation artefact, not the layout. The cases
that passed at review were the bypass with every workload request taken through it, a 598-cycle
stall with the FIFO full, four core resets in traffic, hold at FF on every new path (+33.8 ps
and more), the output at SS (+243.9 ps), and the frozen table's counts.


6. Review of the spare-cell islands
===================================

The plan of the spare-cell islands of release 1.2 (plan, section 15) was reviewed from the
requirements and the plan, with the kit's views and the layout of release 1.1 for its figures.
The cases worked were a fix in the join unit's timeout compare, one in the request formatter's
output register, one in the ring's clock domain and one at a port, hold at FF and setup at SS
around an island, scan shift and equivalence. The table below gives each fault with the test or
run that covers it.

===  ==================================  ========  ========================================  ======================
No.  Failing case                        Severity  Fix, or reason for none                   Covered by
===  ==================================  ========  ========================================  ======================
S1   A spare flip-flop with its clock    high      Each spare flip-flop's clock pin is on    Sign-off of release
     pin tied low is an unclocked                  the leaf net of the nearest start         1.2 (frozen, clocks,
     register pin, which the timer's               register that a clock buffer drives; D,   constrained and slack
     own check of the constraints                  SI and SE stay tied. The frozen           checks), and the spare
     reports, 90 times in release 1.2.             comparison excepts the 90 spare           report's clock items,
     The first sign-off trial failed               flip-flops by name with that reason       with the case of a
     frozen ``clock_tree`` on the                                                            clock pin moved onto
     same 90 registers, though its                                                           its tie net
     check of constraints passed
S2   Joining a spare flip-flop to a      medium    Section 15.2 now cuts SE from the tie     Plan, section 15.2;
     chain by cutting a scan link                  net and joins it to the neighbour's scan  the own scan shift
     left SE tied low, so the spare                enable net, updates the chain list and    check reads the chain
     takes D on every shift cycle and              its inversion, and runs the scan shift    list of each release
     the chain breaks                              simulation and hold at FF in shift mode
                                                   again
S3   The leakage of an island with its   low       Section 15.4 gives 34 nW an island and    Plan, section 15.4
     inputs low is 33.6 nW at SS, not              1.5 uW in all, 0.05% of the leakage
     20 nW, so 1.5 uW in all
S4   The tie cell's capacitance limit    low       The claim is gone. Section 15.1 gives     Plan, section 15.1;
     at SS that the plan cited does not            the largest load, about 17 fF of pins     the spare report's pin
     exist in the kit's Liberty                    and 3 um of wire, from the Liberty pin    count and length of
                                                   capacitances                              every tie net
S5   The plan gave 10 to 30 registers    low       Section 15.2 gives the leaves' median     Plan, sections 15.2
     on a leaf, where the ``clk``                  and largest size, and section 15.3 no     and 15.3
     leaves have 9 at the median and               longer places the empty tiles beside the
     42 at most, and placed the empty              result pins
     tiles beside the result pins,
     which lie further south
===  ==================================  ========  ========================================  ======================

S1 is high, because release 1.2 could not have been signed off with the spare flip-flops as
first planned: the first sign-off trial on that layout failed the frozen comparison. S2 is medium,
because the plan's procedure for a later fix would have broken a chain. S3 to S5 are low,
because they concern figures and wording. The cases that passed at review were the timeout
compare fixed with spares of the nearest island (+24.1 ps at SS with 91 um of wire as
capacitance only, about +10 ps with its resistance), a spare register behind the formatter's
output (hold at FF +23.0 ps on the nearest ``clk`` leaf, ``req_data`` output +173.7 ps), a
two-stage synchronizer on ``ring_clk`` from the islands 2.9 and 4.3 um from the ring's
registers, every pin within 33.8 um of an island with the port paths' slack at SS between
+60.7 and +173.7 ps, equivalence of a netlist with tie cells, open outputs and spare registers,
and the tile counts, island area, utilization and budget.

One more fault was found after the review, in the clock report of the first release run of
release 1.2 (run r20), and is listed here with its fix.

===  ==================================  ========  ========================================  ======================
No.  Failing case                        Severity  Fix, or reason for none                   Covered by
===  ==================================  ========  ========================================  ======================
S6   The spare stage took any net that   medium    The stage takes a net as a leaf only      The spare report's
     a clock buffer drives and that                when none of its sinks drives a clock     clock items, which
     clocks a sequential cell as a                 net. In run r21 the 90 pins sit on 50     fail on 19 islands of
     leaf, clock gates included. 34 of             leaf nets and the skew is back at         run r20's layout and
     the 90 spare flip-flops sat on                release 1.1's figure                      on the case of a spare
     nets above clock gates, up to                                                           clock pin moved onto
     12 ps ahead of the earliest                                                             the net above its leaf
     register at SS, and the own clock
     report's ``clk`` skew at SS rose
     from 54.1 to 62.8 ps. A metal fix
     through such a spare would launch
     early and lose hold margin
===  ==================================  ========  ========================================  ======================

S6 is medium: the skew stayed inside the specification's 80 ps, and sign-off passed, but the
spares did not sit where the plan put them, and a later fix would have had less hold margin than
the plan assumes.


7. Review of metal-only ECO 2
=============================

The change of a ``TIMEOUT`` of 0 in release 1.3 (interface specification, sections 7 and 13;
plan, section 16) was reviewed from the requirements, the specification and the plan, with the
patched RTL, the gate-level patch and the first layout of run r22 for its figures. The cases
worked were ``TIMEOUT`` from 0 to a small value with a slot pending across a wrap of the
issue-time counter, writes of ``TIMEOUT`` in the cycle in which a slot is due, each reset alone
in mid-traffic with ``TIMEOUT`` = 0, the ring handover of ``TIMEOUT`` in mid-packet, hold at FF
and setup at SS on the new paths, scan shift with the patch, equivalence of the spare logic with
the patched RTL, and the plan's counts. The table below gives each fault with the test or run
that covers it.

===  ==================================  ========  ========================================  ======================
No.  Failing case                        Severity  Fix, or reason for none                   Covered by
===  ==================================  ========  ========================================  ======================
T1   Three packets of one lookup,        medium    Sections 7, 13.4, 13.11 and 13.12 state   Specification,
     requests at edges 10, 110 and                 that a slot pending 2^15 cycles or more   sections 7 and 13; the
     210, wait behind a head that                  is judged by its elapsed time modulo      reference model's tests
     ``TIMEOUT`` = 0 holds. At edge                2^15 and can wait up to ``TIMEOUT``
     32,778 ``TIMEOUT`` goes to                    cycles after its packet becomes the
     2,048. Packet 1 becomes the head              head, that a ``TIMEOUT`` stall causes
     at 34,829, over its time, but its             this as well as ``res_ready``, and how
     elapsed time modulo 2^15 is 1,951,            firmware clears the queue by writing 1
     so it times out 84 edges after                first
     the bound of section 13.4, and
     each later packet up to 2,024
     edges after it
T2   The 14 QN nets of ``TIMEOUT``       medium    Section 16.5 states the loss, 55 to 95    The ECO stage's report
     also start the compare paths into             ps, with +49.3 ps left at SS on the       of the compare paths
     ``expired_q``. Each gained 16 to              worst compare path, and the ECO stage     at SS and FF; sign-off's
     59 um of branch, its edge slowed              reports those paths at SS and FF. A       slack check
     from 38 to 62 ps to 86 to 173 ps,             layout that kept each QN net's old wire
     and ``expired_q[1]`` fell from                and routed only the branch was tried.
     +118.6 to +49.3 ps at SS, while               The branch is most of the load, and the
     the plan said that the compare's              router's check found 17 faults at the
     paths stay as they were                       joins, so it was not taken
T3   Section 16.6 left out island 31's   low       Section 16.6 names it and the join        Plan, section 16.6;
     only AND2, which now drives the               unit's reach to an AND2 after its use,    the spare report's
     timer stage                                   47.1 um                                   reach after use
===  ==================================  ========  ========================================  ======================

T1 and T2 are medium. T1 would have let a later packet retire up to ``TIMEOUT`` cycles later
than the specification allowed after a long stall with the timeout off, and T2 took slack from
paths that the plan said were untouched, though every path still meets timing. T3 concerns
wording. The cases that held at review were a head slot turned on at ``TIMEOUT`` = 5 across the
counter wrap (timed out at W + 7, inside the bound), a write of 0 with four slots due (only the
lowest due slot still marked at W + 1), writes of 0 to 100 and 0 to 101 at the due edge, a
response two and three edges before its slot's timeout, each reset alone (a core reset keeps the
timeout off, a ring reset sets 2,048 at the fourth ``clk`` edge, and requests stop at packet n +
257 when no response comes), the handover edge W and a second write in one frame, the new paths
at SS and FF with the AOI22's output slew at 176.5 ps against 320 ps, the scan links of the
``TIMEOUT`` registers, whose hold at FF rose, the cell functions with their tied pins and the
polarity of QN, and the counts of gates, tie inputs, nets and layers.


8. Review of release 2.0's macro clock gates
============================================

The plan of release 2.0 (plan, section 17) was reviewed from the requirements, the interface
specification and the plan alone, without the RTL or the flow. The cases worked were a read and
a write of one register file in the same cycle and on consecutive cycles, a response in the
first cycle after a core reset, a ring write of a template in mid-traffic, the first functional
cycle after ``scan_en`` falls and capture with the macros gated, a gate enable that starts from
``rsp_*`` at SS, hold at FF on the gated macros' pins after the tree, and the workload's power
against the plan's estimate, which was recomputed. The review found four faults and no fifth.
The table below gives each with the test or run that covers it.

===  ==================================  ========  ========================================  ======================
No.  Failing case                        Severity  Fix, or reason for none                   Covered by
===  ==================================  ========  ========================================  ======================
G1   The enable of one bank's write      medium    ``make macro-activity`` counts the rising ``make macro-activity``
     gate tied to 1. The macro's own               edges at all 29 macro clock pins over     in CI; the fault
     write enable still decides every              the workload and fails a pin whose edges  ``macro_gate_open`` in
     write, so the testbench, the                  differ from its port's enabled cycles.    release 2.0's sign-off
     activity count and equivalence                The fault ``macro_gate_open`` (every      configuration
     pass, and only the power shows                write gate held open) passes the
     the open gate                                 testbench and fails this count
G2   Logic power closed by 0.3 mW on     medium    The estimate counts the five template     Sign-off's power check
     an estimate that a rebuild moves              gates' nets at every cycle, and the       and the logic-power
     by a few tenths, with every logic             logic figure is taken from the first      goal, run r27 (31.8
     lever dropped                                 routed layout: 31.8 mW against 33.2 mW.   mW) and release run
                                                   The lever kept in reserve is a swap of    r28 (32.25 mW)
                                                   SLVT cells off the critical paths to
                                                   LVT by slack
G3   The context store's gates, as       low       The plan's table gives each half's        Plan, section 17.3;
     written, took the top context                 enable as the register AND the top bit    the testbench's
     bit registered after the AND,                 or its inverse, one gate after the        workload and reuse
     which is the late gate, or the                registers, as the RTL forms it            runs, the fault
     same bit for both halves, which                                                         ``macro_gate_late``
     cuts the lower half's reads
G4   The plan said that no workload      low       Section 17.2 states the stage at which    ``make
     response reaches a bank, while                a response is judged (tag check, the      macro-activity``;
     the fastest retirement of                     head or the next packet in the cycle the  plan, section 17.2
     section 4.1 would send slot 0 of              head retires) and gives the bound if
     the next packet to one                        every response went through a bank,
                                                   7.5 mW in place of 1.0 mW
===  ==================================  ========  ========================================  ======================

G1 and G2 are medium: a gate held open would have cost up to 3.2 mW a pin with no failing test,
and the logic goal had no margin of its own. G3 and G4 concern the plan's statements, which
now follow the RTL and the measured activity. The cases that held at review were the separate
read and write gates of one register file in the same cycle, a response after a core reset
(dropped in the drain, so no bank write), a ring write, which never shares a cycle with a
lookup, the gates' test enable on ``scan_en`` in shift and capture, the enable budget from
``rsp_*``, whose paths begin at a register two cycles back (about 620 ps left at SS), hold into
the macros, whose pins keep their lead, and the estimate of section 17.4 within rounding. The
review's open questions are answered in the plan: the power check takes the gated pins'
activity from simulation of the final netlist, the gates stand 2 um off the pin edge, outside
the 1.08 um macro halo, the macro gates take no reset term, and the register file's view sets
no check between ``rclk`` and ``wclk``.
