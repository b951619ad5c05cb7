=========================================
Galliwasp-KGU interface specification
=========================================

1. Design
=========

Galliwasp-KGU builds lookup keys from packet headers and joins the search results for one
200G packet pipe of the network processor. It sits between the header parser and the
look-aside controller. Each header selects a profile, and each profile has up to four lookups.
For every lookup the block builds a 320-bit key from the header's first bytes under a
programmed template and sends it as a request to the controller. Responses return out of order
and are joined per packet. Packets retire in arrival order as one merged result, which carries
the packet's metadata, one result word per lookup and an outcome code per lookup.

The block accepts one header every four core cycles (300 Mpps at 1.2 GHz) with four lookups
each, and keeps up with a search round trip of 850 ns. Templates, lookup enables and the
timeout are loaded over a register ring on its own clock.

The sizes below are fixed, except the window depth, which is a parameter of the top module.

==========================  ==============================================================
Item                        Value
==========================  ==============================================================
``WINDOW_BYTES``            48 by default, or 64, 80 or 96
Profiles                    64, numbered 0 to 63
Lookups per profile         4, numbered 0 to 3 (lookup j is slot j)
Template                    640 bits, five 128-bit words
Key                         40 bytes (320 bits)
Contexts                    256, with a 4-bit generation
Request, response, result   384, 80 and 320 bits, plus 8 bits of result status
``clk``                     0.833 ns (1.2 GHz)
``ring_clk``                10 ns (100 MHz), asynchronous to ``clk``
Packet slot                 4 ``clk`` cycles, the minimum spacing of packets
==========================  ==============================================================

``WINDOW_BYTES`` can be 48, 64, 80 or 96, because the crossbar selects each key byte within
groups of 16 window bytes. Any other value stops elaboration with an error, in synthesis and in
simulation.


2. Ports
========

2.1 Port list
-------------

The top module is ``galliwasp_kgu``. Every port is listed below. Ports on ``clk`` are sampled
and driven at its rising edge, ring ports at the rising edge of ``ring_clk``.

==================  ====  =====  ============  =================================================
Port                Dir   Width  Clock         Function
==================  ====  =====  ============  =================================================
``clk``             in    1                    Core clock
``rst_n``           in    1      async         Core reset, active low
``hdr_valid``       in    1      ``clk``       Header beat valid
``hdr_ready``       out   1      ``clk``       Header beat ready
``hdr_data``        in    256    ``clk``       Beat data, byte b at ``hdr_data[8b+7:8b]``
``hdr_first``       in    1      ``clk``       First beat of a header
``hdr_last``        in    1      ``clk``       Last beat of a header
``hdr_meta``        in    64     ``clk``       Packet metadata, sampled with the first beat
``hdr_profile``     in    6      ``clk``       Profile, sampled with the first beat
``req_valid``       out   1      ``clk``       Request valid
``req_ready``       in    1      ``clk``       Request ready
``req_data``        out   384    ``clk``       Request (section 5)
``rsp_valid``       in    1      ``clk``       Response valid, never back-pressured
``rsp_data``        in    80     ``clk``       Response (section 6)
``res_valid``       out   1      ``clk``       Merged result valid
``res_ready``       in    1      ``clk``       Merged result ready
``res_data``        out   320    ``clk``       Merged result (section 8)
``res_status``      out   8      ``clk``       Outcome of each slot (section 8)
``ring_clk``        in    1                    Register ring clock
``ring_rst_n``      in    1      async         Ring reset, active low
``ring_in_valid``   in    1      ``ring_clk``  Ring word valid
``ring_in_data``    in    32     ``ring_clk``  Ring word
``ring_out_valid``  out   1      ``ring_clk``  Ring word valid, registered
``ring_out_data``   out   32     ``ring_clk``  Ring word, registered
``scan_en``         in    1                    Scan shift enable, 0 in functional mode
``scan_in``         in    8                    Scan chain inputs
``scan_out``        out   8                    Scan chain outputs
==================  ====  =====  ============  =================================================

2.2 Handshakes
--------------

A transfer on a valid/ready interface (``hdr_``, ``req_``, ``res_``) takes place at a rising
``clk`` edge at which valid and ready are both high. Once valid is high it stays high, with its
data unchanged, until the transfer. The block keeps this rule on ``req_`` and ``res_``, and the
parser must keep it on ``hdr_``. Ready may rise and fall at any edge.

The response interface has no ready. A response is taken at every edge at which ``rsp_valid``
is high, so at most one response arrives per cycle. The ring has no back-pressure either.


3. Header intake
================

A header is sent as one to three beats of 32 bytes. The beat with ``hdr_first`` high starts a
header, and ``hdr_meta`` and ``hdr_profile`` are taken from that beat only. The beat with
``hdr_last`` high ends it, and a one-beat header has both flags high.

Beat k of a header (k = 0 for the first) fills window bytes 32k to 32k+31, so window byte i
is byte i-32k of beat k. Bytes at and beyond ``WINDOW_BYTES`` are dropped, and beats after the
third are accepted and dropped. Window bytes that the header did not send read as zero.

The packet's lookups are the bits of its profile's lookup-enable mask (section 10.2), taken at
the edge after the one that accepts the first beat. Bit j set means that slot j is looked up. A packet whose
mask is zero makes no request, but it still takes a context and retires in order with every
slot not looked up.

``hdr_ready`` is low in each of the cases below, and otherwise its timing is free. A testbench
must not depend on it beyond the throughput of section 5.

- The core is in reset, or the ring reset is acting inside the core (section 11).
- The core is draining after a core reset.
- Both window buffers are in use, so ``hdr_ready`` is low for every beat, the first included.
- The request FIFO has no room for the packet's lookups.
- The beat offered is a last beat, and fewer than four cycles would lie between it and the
  accepted last beat of the header before. This is the one case in which ``hdr_ready``
  follows ``hdr_last`` in the same cycle.

A beat without ``hdr_first`` while no header is open is accepted and discarded. A beat with
``hdr_first`` while a header is open abandons the open header, which makes no packet, and
starts a new one.


4. Templates and keys
=====================

The template of profile p and lookup j is a 640-bit line T[639:0]. Word k (k = 0 to 4) is
T[128k+127:128k] and is held in template memory k at address {p, j}. Its fields are listed
below.

================  ===========  =============================================================
Bits of T         Field        Use
================  ===========  =============================================================
15i+6 : 15i       s\ :sub:`i`  Source byte of key byte i (i = 0 to 39), 7 bits
15i+14 : 15i+7    m\ :sub:`i`  Bit mask of key byte i, 8 bits
607 : 600         type         Lookup type, copied into the request
639 : 608         target       Lookup target, copied into the request
================  ===========  =============================================================

Key byte i is ``window[s_i] & m_i`` when s\ :sub:`i` is below ``WINDOW_BYTES``, and zero
otherwise. The key is {byte 39, ..., byte 0}, with byte i at key[8i+7:8i].

The template memories are not initialized. A template is never read for a lookup whose enable
bit is 0, so unwritten words reach no output.


5. Requests
===========

Each looked-up slot gives one request. Its fields are listed below.

===============  ==========  ===============================================================
``req_data``     Field       Value
===============  ==========  ===============================================================
319 : 0          key         Key of section 4
327 : 320        type        T[607:600]
359 : 328        target      T[639:608]
367 : 360        context     Packet's context (section 9)
369 : 368        slot        Lookup number j
373 : 370        generation  Packet's generation (section 9)
379 : 374        profile     Packet's profile
380              parity      Even parity of bits 379 : 0 (release 1.1), 0 in release 1.0
383 : 381        zero        Always 0
===============  ==========  ===============================================================

From release 1.1, the XOR of ``req_data[380:0]`` is 0 in every cycle in which ``req_valid`` is
high, so that the controller can check each request it takes. Release 1.0 sends bit 380 as 0.

Requests leave in packet order, and within a packet in ascending slot order. While
``req_ready`` is low, up to eight requests wait in the request FIFO. When it is full, intake
stops taking headers.

The latency of a packet is the number of ``clk`` edges from the edge that accepts its last
header beat to the edge at which its first request transfers, counted while ``req_ready`` is
high, no earlier request is waiting and its context is free. It is at most 7, or 8 when a
template word takes the slot at the packet's last beat, against a limit of 8.

The throughput is one packet every four cycles, sustained with four lookups per packet, headers
of one to three beats, ``req_ready`` and ``res_ready`` high and every response 1,020 cycles
(850 ns) after its request.


6. Responses and slot states
============================

The controller returns each request's tag with the result. The response fields are listed
below.

===============  ==========  ===============================================================
``rsp_data``     Field       Value
===============  ==========  ===============================================================
63 : 0           result      Search result word
65 : 64          status      00 miss, 01 hit, 10 and 11 error
73 : 66          context     As in the request
75 : 74          slot        As in the request
79 : 76          generation  As in the request
===============  ==========  ===============================================================

Each slot s of each context c has one of the states below.

================================  ==========================================================
State                             Meaning
================================  ==========================================================
FREE                              No request outstanding, previous occupant's slot captured
PENDING (generation)              Request transferred, no response yet
ANSWERED (generation, outcome)    Response written, outcome recorded
================================  ==========================================================

A slot becomes PENDING with the packet's generation at the edge at which its request
transfers. A response is written, its result into the result bank and its outcome into the
state, only if its (context, slot) is PENDING with an equal generation. The slot is then
ANSWERED. Every other response is dropped and counted in ``DROP_COUNT``. This covers responses
to FREE slots, to a different generation, duplicates, responses after a timeout and responses
during the drain. A response may arrive at any edge after its request's transfer edge.


7. Timeouts
===========

A free-running 15-bit cycle counter gives each slot its issue time, which is the edge at which
its own request transferred. A slot of the packet at the head of retirement times out when it
is still PENDING, ``TIMEOUT`` is not 0, and (now - issue time) mod 2\ :sup:`15` is at least
``TIMEOUT`` cycles. It then stops being PENDING, so a later response for it is dropped, and it
is counted in ``TIMEOUT_COUNT``.

Timeouts are judged only for the head packet. A slot of a later packet whose elapsed time is
already at least ``TIMEOUT`` is flagged once its packet becomes the head. The elapsed time is
taken modulo 2\ :sup:`15` here too, so a slot that has been PENDING for 2\ :sup:`15` cycles or
more can read below ``TIMEOUT`` and then waits at the head until it reaches ``TIMEOUT``
(section 13.11). No slot times out earlier than ``TIMEOUT`` cycles after its own request
transferred, whatever the other slots of its packet do.

At most one slot times out in a cycle. When two slots of the head are due in the same cycle,
they are marked in successive cycles, so ``TIMEOUT_COUNT`` steps by at most one per cycle. At
most one response arrives per cycle, so ``DROP_COUNT`` also steps by at most one.

The meaning of a ``TIMEOUT`` of 0 depends on the release, as the table below shows. Every other
value means the same in every release. Only bits 13 : 0 of a write are kept, so a write of
16,384 (0x4000) also writes 0.

===========  ===================================================================================
Release      ``TIMEOUT`` = 0
===========  ===================================================================================
1.0 to 1.2   Every PENDING slot of the head packet times out at once, one slot per cycle, because
             an elapsed time is never below 0
1.3          The timeout is off. No slot times out and ``TIMEOUT_COUNT`` stays still, so every
             slot waits for its response (section 13.12)
===========  ===================================================================================

A new ``TIMEOUT`` takes effect in the core at one ``clk`` edge, called W below. For a value
written over the ring, W is the fourth ``clk`` edge after the ``ring_clk`` edge that takes the
data word, or the fifth when the handover synchronizer takes the request one edge late, so W
always comes before the read of ``STATUS`` that returns 0 behind the write (section 10.3). For
a ring reset, W is the edge at which the reset acts in the core (section 11). The decision
takes two register stages, so a slot that times out at edge W + 1 or earlier is judged with the
old value, and one that times out at W + 2 or later with the new value. No slot times out
before edge I + 4, where I is the edge at which its request transferred. For a slot that would
time out at edge k, a matching response taken at edge k - 3 or earlier is written, and one taken
at edge k - 2 or later is dropped while the slot times out at k.


8. Retirement and merged results
================================

A packet retires when it is the head, all its requests have transferred, and each of its
looked-up slots is ANSWERED or timed out. A packet whose requests are held by ``req_ready``
never retires before they are sent, however long the stall. Packets retire in packet order, and their results
leave on ``res_`` in that order. With ``res_ready`` high, a packet whose looked-up slots are all
answered transfers its result within 4 cycles after the latest of its last response, its last
request and the transfer of the result ahead. A packet without lookups does so within 9 cycles
after the later of its last beat and the result ahead, while ``req_ready`` is high. The result fields are listed below.

===============  ===========================================================================
``res_data``     Field
===============  ===========================================================================
63 : 0           Packet metadata (``hdr_meta`` of the first beat)
127 : 64         Slot 0 result word
191 : 128        Slot 1 result word
255 : 192        Slot 2 result word
319 : 256        Slot 3 result word
===============  ===========================================================================

``res_status[2s+1:2s]`` gives the outcome of slot s with the codes below.

======  ===================================  ==============================================
Code    Outcome                              Result word of the slot
======  ===================================  ==============================================
00      Not looked up                        Zero
01      Failed, timed out                    Zero
01      Failed, answered with status 1x      The response's result word
10      Answered, miss                       The response's result word
11      Answered, hit                        The response's result word
======  ===================================  ==============================================

While ``res_ready`` is low, retirement goes on until two results wait, the one on ``res_`` and
one more, and then stops. The packet behind them is the head, so its slots are still judged and
captured (section 9). The contexts then fill, and requests and then intake stop. No data is lost, and no retired packet carries another packet's data.


9. Contexts and generations
===========================

Packets are numbered in arrival order from 0 after each core reset, abandoned headers not
counted. Packet n uses context n mod 256 with generation (n div 256) mod 16, and its requests
carry both. Zero-lookup packets take a number and a context like any other packet.

A context is taken again by packet n+256 while packet n may still be retiring. Slot s of the
new packet is sent only when slot s of the context is FREE, which it becomes when retirement
has captured the old occupant's slot s into its own registers, or when the old occupant
retires. A new packet therefore never sends a slot that is ANSWERED and not yet captured. Its
metadata, lookup mask and issue times replace the old occupant's only after retirement has
captured them, or after the old occupant retires. A request that waits for this holds the request FIFO.
At the throughput of section 5 no request waits.


10. Register ring
=================

10.1 Frames
-----------

The ring node is one register stage. A word taken from ``ring_in_*`` at a ``ring_clk`` edge
leaves on ``ring_out_*``, passed or changed, after that edge. A frame is a header word followed
by N data words, with ``ring_in_valid`` high on every word and no gap. Frames may follow each
other without a gap. A low ``ring_in_valid`` inside a frame ends it, and the rest of the frame
is lost. The header word's fields are listed below.

=========  ===========  =====================================================================
Bits       Field        Meaning
=========  ===========  =====================================================================
31 : 24    hop count    Nodes still to pass before the target
23         read         1 read, 0 write
22         response     Set by the node that answered a read
21 : 16    N            Number of data words, 1 to 63 (0 must not be sent)
15 : 0     address      First register address, data word k goes to address + k (mod 2\ :sup:`16`)
=========  ===========  =====================================================================

The node acts on each frame as below.

=============================  ===============================================================
Frame                          Action
=============================  ===============================================================
Response flag set              Passes unchanged
Hop count not 0                Header passes with hop count - 1, data words pass unchanged
Hop count 0, write             Data word k writes register (address + k). Header and data
                               words leave as idle words (``ring_out_valid`` low)
Hop count 0, read              Header passes with the response flag set and hop count 0. Data
                               word k is replaced by the value of register (address + k)
=============================  ===============================================================

10.2 Registers
--------------

Registers are 32 bits wide, and bits that are not listed read 0. Unmapped addresses read 0 and
ignore writes, as do writes to read-only registers. The register map is given below.

===============  ======================  =======  ========  ====================================
Address          Name                    Access   Reset     Contents
===============  ======================  =======  ========  ====================================
0x0000 - 0x0003  ``LINE0``-``LINE3``     RW       0         128-bit staging line, ``LINE0`` holds
                                                            bits 31:0
0x0004           ``TEMPLATE_WRITE``      W                  [7:0] template address {profile,
                                                            lookup}, [10:8] word k. Hands the
                                                            staging line over for template word k
                                                            (k = 5 to 7 is ignored). Reads 0
0x0005           ``LOOKUP_ENABLE``       W        0         [13:8] profile, [3:0] mask. Hands the
                                                            mask over for that profile. Reads the
                                                            last value written
0x0006           ``TIMEOUT``             RW       2048      [13:0] timeout in ``clk`` cycles,
                                                            handed over. From release 1.3, 0
                                                            turns the timeout off (section 7)
0x0007           ``DRAIN``               RW       4096      [15:0] drain time in ``clk`` cycles
                                                            after a core reset, handed over
0x0008           ``DROP_COUNT``          R        0         [15:0] dropped responses, wraps
0x0009           ``TIMEOUT_COUNT``       R        0         [15:0] timed-out slots, wraps
0x000A           ``STATUS``              R        0         [0] handover busy
===============  ======================  =======  ========  ====================================

The reset column gives the value after a ring reset, except for ``DROP_COUNT`` and
``TIMEOUT_COUNT``, which the core reset clears.

10.3 Handover
-------------

A write to ``TEMPLATE_WRITE`` (word 0 to 4), ``LOOKUP_ENABLE``, ``TIMEOUT`` or ``DRAIN`` hands
one line over to the core and sets ``STATUS[0]``. The core applies it and acknowledges, and
``STATUS[0]`` clears. A template word is written at the next template read slot that no lookup
uses. Intake leaves one packet slot free while a word waits, so each word costs at most one
packet slot of intake. The other three kinds take effect in the core without waiting.

The round trip is at most 30 ns, so handover writes that are at least four ``ring_clk`` cycles
apart are all applied. The round trip holds while the core is in reset. A frame that writes ``LINE0`` to ``LINE3`` and ``TEMPLATE_WRITE`` is six
words long and always keeps this spacing. A handover write that arrives while ``STATUS[0]`` is
1 is ignored in full, and its register keeps its old value.

A lookup-enable mask is in effect for every header whose first beat is accepted after a read of
``STATUS`` returns 0 behind the write. ``TIMEOUT`` is in effect for every timeout judged after
that read.


11. Resets
==========

Both reset pins are asynchronous and active low. Each passes a two-flop synchronizer in the
domain that it resets and acts synchronously. Inside the core, where a register after the
synchronizer drives the reset net, a reset acts at the fourth rising ``clk`` edge after the pin
falls and ends at the fourth edge after the pin rises, which is the first edge at which the
logic runs again. This holds for the core reset and for the ring reset's synchronizer on
``clk``. In the ring domain the ring reset acts at the third ``ring_clk`` edge after the pin
falls and ends at the third edge after it rises. Each pin must stay low for at least four cycles of its
clock, with the clock running. The ring reset also passes a second synchronizer on ``clk``,
through which it acts inside the core. Both resets must be applied at power-up.

What each reset clears and keeps is listed below.

=============================================  ================  ================
State                                          Core reset        Ring reset
=============================================  ================  ================
Intake, template read pipeline, crossbar       Cleared           Kept
Request FIFO, slot states, retirement          Cleared           Kept
Result FIFO, packet and cycle counters         Cleared           Kept
``DROP_COUNT``, ``TIMEOUT_COUNT``              Cleared           Kept
Lookup enables in the core                     Kept              Cleared to 0
``TIMEOUT``, ``DRAIN`` (ring and core copies)  Kept              Set to defaults
Ring frame state, staging line, ``STATUS``     Kept              Cleared
Handover in progress                           Completed         Lost
Template memory contents                       Kept              Kept
=============================================  ================  ================

During a core reset, ``hdr_ready``, ``req_valid`` and ``res_valid`` fall just after the edge
before the one at which the reset acts, so they are low at the edge at which it acts (the fourth
edge after the pin falls) and no transfer completes at that edge or later. A beat, request or
result that transfers at the edge before (the third) is lost with the rest of the core's
packets. Packets that have not
transferred their result are lost. Responses that arrive while the core is in reset are dropped
and not counted.

After the core reset ends, the core drains for ``DRAIN`` cycles. In that time ``hdr_ready`` is
low and every response is dropped and counted, because responses to requests sent before the
reset would otherwise match the new packets' contexts. Intake then discards beats up to the
next beat with ``hdr_first``, since the parser may be in the middle of a header.
``req_valid`` and ``res_valid`` stay low until new packets produce them.

The handover handshake belongs to the ring reset. Its core side, the acknowledge and a line
waiting to be written, is reset only by the ring reset through its synchronizer on ``clk``,
which acts at the fourth ``clk`` edge after the pin falls. The ring side clears its request at the third
``ring_clk`` edge after the pin falls, while the pin is still low and the core side still held,
so the core never takes the cleared request as a new line. Both sides leave the reset at 0. A core reset leaves
the handshake alone, and a template word that waits for its slot is written in the reset.
Neither reset alone writes a line that software did not send, or acknowledges one that was not
written.

During a ring reset, ``ring_out_valid`` is low from the edge at which the reset acts, and words
that arrive are dropped. Inside the core, ``hdr_ready`` is low while the ring reset acts there.
Packets already accepted keep their lookups and go on. Ring words are taken again from the edge
at which the reset ends, the third ``ring_clk`` edge after the pin rises.


12. Scan
========

In functional mode ``scan_en`` is 0 and ``scan_in`` is not used. In shift mode ``scan_en`` is 1
and both clocks run at 100 MHz from one tester clock. The layout stitches eight chains, chain i
from ``scan_in[i]`` to ``scan_out[i]``. Every scan flip-flop of the library has only an
inverting output, so a bit that passes an odd number of flip-flops leaves inverted. The chain
order is written by the layout. In the RTL ``scan_out`` is tied to 0, and clock gates are open
while ``scan_en`` is 1, the macros' clock gates (from release 2.0) included. The macros are on no
chain, and a macro is read or written in a shift cycle whenever the shifted flip-flops set its
enables, so after scan the templates, the lookup enables and the packet state are undefined and
must be set as after power-up (section 11).


13. Special cases
=================

13.1 Meeting points
-------------------

Where two requests can meet on one address or resource, the outcome, or the freedom of order,
is given below. Each case is then described.

============================================  ==================================================
Case                                          Outcome
============================================  ==================================================
Template rewrite against packets in flight    Each lookup sees the old template with a prefix of
                                              the word writes applied
Ring write against a template read slot       The write waits for a free slot, never both in one
                                              cycle
Response against the timeout                  Near the limit either outcome, always consistent
Context reuse                                 The new request waits, no data crosses packets
Window buffers                                Intake waits, a key never reads another packet's
                                              bytes
Handover write while busy                     Ignored in full
Core reset alone                              Packets lost, ring and configuration untouched
Ring reset alone                              Handover lost, packets go on, enables 0
Access in the first cycle after a reset       Refused or dropped as stated in section 13.8
Counter read while counting                   Exact only when the counter is still
Late response after 16 reuses                 Can be taken by a later occupant (stated limit)
``TIMEOUT`` write against a due slot          Old value up to edge W + 1, new value from W + 2
No response while ``TIMEOUT`` is 0            Packets wait until the response, a non-zero
                                              ``TIMEOUT`` or a reset
============================================  ==================================================

13.2 Template rewrite against packets in flight
-----------------------------------------------

A template rewrite is five independent word writes. One lookup reads all five words in one
cycle, after the packet's last beat, so it sees every word written before that cycle and none
written after. A lookup read of word k returns the complete old or the complete new word k.

To change a profile without mixed templates, clear its lookup-enable mask, wait until
``STATUS`` reads 0 and every header that was open at that time has ended, write the words, and
set the mask again. Packets accepted while the mask is 0 make no request.

13.3 Ring write against a template read slot
--------------------------------------------

A read for a lookup and a word write never use the template memories in the same cycle. A word
that waits takes the next slot that no lookup uses, and intake frees one within a packet slot.
The effect on traffic is the intake cost of section 10.3, and a lookup of a packet whose last
beat meets a waiting word is delayed by one cycle.

13.4 Response against the timeout
---------------------------------

Let t\ :sub:`i` be the edge at which a slot's request transferred and t\ :sub:`r` the edge at
which its response is taken. A matching response with t\ :sub:`r` - t\ :sub:`i` at most
``TIMEOUT`` - 4 is always written. A later response can lose to the timeout if its packet is
the head by then. Either the slot is ANSWERED with the response's result and outcome, or it is
timed out (code 01, zero word, ``TIMEOUT_COUNT`` + 1) and the response is dropped
(``DROP_COUNT`` + 1). It is never both, and a response is never written into a result word that
retirement is reading.

With ``res_ready`` high, the result of a packet whose slots get no response transfers within
16 cycles after the later of two edges, its last request's transfer plus ``TIMEOUT``, and the
transfer of the result ahead. This bound holds while ``TIMEOUT`` is not 0 and every slot of
the packet transferred less than 2\ :sup:`15` cycles before the packet becomes the head. When
the timeout is turned on with a value T at edge W, W + T is a third edge of the bound for the
packet that is the head at W.

With ``res_ready`` high, the packet behind a result that transfers at edge X is judged from edge
X + 4, or from X + 2 when its last request transferred at edge X - 2 or later. A slot whose
request transfers at X - 2 or later is judged from four edges after that transfer. A slot that
falls due later times out at its own edge k (section 7).

A slot that is still PENDING 2\ :sup:`15` cycles or more after its request when its packet
becomes the head is judged by its elapsed time modulo 2\ :sup:`15` (section 13.11). Let I be
the edge at which its request transferred and X the edge at which the result ahead transfers,
with ``res_ready`` high. The slot times out at the first edge k from X + 4 on at which
(k - 2 - I) mod 2\ :sup:`15` is at least T, which for T of 3 or more is edge X + T + 4 at the
latest. The packet's result then transfers by edge X + T + 6 in place of X + 16. The latest
case is reached when the slot has waited an exact multiple of 2\ :sup:`15` cycles at edge
X + 4. Every packet of a queue that waited that long can take T + 6 cycles, so after a long stop
256 packets can take up to 256 (T + 6) cycles to retire, 525,824 cycles (438 us) at the reset
value of 2,048. Section 13.12 gives the procedure that avoids this.

Once ``TIMEOUT`` is 0 (release 1.3), no slot times out after edge W + 1, so no later response
loses to the timeout, and a packet with a slot that gets no response does not retire
(section 13.12).

13.5 Context reuse
------------------

Under ``res_ready`` low, or with responses later than the round trip, packet n+256 can reach its
request slots while packet n is still pending. Its slot s waits at the FIFO output until slot s
of the context is FREE (section 9). Requests keep their order, and packet n retires with its own
results.

13.6 Window buffers
-------------------

The window has two buffers. A buffer is released only after the crossbar has read it for the
packet's last lookup, and ``hdr_ready`` is low for every beat while no buffer is free. This
holds under request back-pressure too. Three-beat headers at full rate still run at one packet
every four cycles.

13.7 Handover writes while busy
-------------------------------

A frame that writes two handover registers in consecutive words (for example ``LOOKUP_ENABLE``
and ``TIMEOUT`` in one frame) loses the second write, because ``STATUS[0]`` is still 1. Such
writes must go in separate frames at least four ``ring_clk`` cycles apart.

13.8 Resets alone and the first access after them
-------------------------------------------------

A core reset alone in mid-traffic loses every packet that has not transferred its result. Late
responses to its requests are dropped during the drain. The ring keeps running, a handover in
progress completes, and the lookup enables, ``TIMEOUT`` and ``DRAIN`` keep their values.
Numbering restarts at packet 0 in context 0, generation 0. Because of that, the aliasing limit
of 16 reuses does not hold across a core reset. A response to a request sent before the reset
is dropped only if it arrives before the drain ends, and one that arrives later can match a new
packet of the first lap with the same context, slot and generation. ``DRAIN`` must therefore be
programmed longer than the controller's longest response time.

A ring reset alone loses the frame in flight and any handover not yet acknowledged. A template
word handed over before the reset is written completely or not at all. Packets in flight go on,
with the default ``TIMEOUT`` from the edge at which the reset acts in the core. Headers accepted
after that see every lookup-enable mask as 0 until it is written again.

With ``TIMEOUT`` at 0, a core reset alone leaves the timeout off, and a ring reset alone turns
it on with the default of 2,048 cycles (section 13.12).

The first access after each reset has the outcome below.

============================================  ==============================================
Access in the first cycle after the reset     Outcome
============================================  ==============================================
Header beat after a core reset                Not accepted (drain). After the drain, beats
                                              up to the next ``hdr_first`` are discarded
Response after a core reset                   Dropped and counted
Ring word after a core reset                  Taken normally
Ring word after a ring reset                  Dropped before the third ``ring_clk`` edge
                                              after the pin rises, taken from that edge
Header beat after a ring reset                Accepted once the reset has ended in the core,
                                              with every mask 0
Response after a ring reset                   Taken normally
============================================  ==============================================

13.9 Counter reads
------------------

``DROP_COUNT`` and ``TIMEOUT_COUNT`` are counted on ``clk`` and carried to the ring in Gray code.
Each steps by at most one per ``clk`` cycle (section 7), so the Gray copy changes one bit at a
time.
A read returns the exact count when the counter has not changed during the three ``ring_clk``
cycles before the data word is taken. Otherwise the value read is free.

13.10 Late responses and aliasing
---------------------------------

A response for a slot whose packet has retired, or that timed out, is dropped. A response that
arrives 16 or more reuses of its context late, at least 16,384 cycles (13.6 us) at full rate,
can match a later occupant with the same generation and be taken as its result. A response to
a request sent before a core reset that arrives after the drain can match a new packet in the
same way. ``DRAIN`` must therefore cover the controller's longest response time.

13.11 Cycle counter wrap
------------------------

Elapsed times are taken modulo 2\ :sup:`15` cycles (27.3 us). A slot can still be PENDING when
its packet becomes the head 2\ :sup:`15` cycles or more after its request, either after a long
stop of ``res_ready`` or, from release 1.3, after any stop with ``TIMEOUT`` at 0, during which
slots stay PENDING for any length of time. Its elapsed time is then read modulo 2\ :sup:`15`.
When the value read is below ``TIMEOUT``, the slot times out only once it reaches ``TIMEOUT``,
up to ``TIMEOUT`` cycles after its packet becomes the head, in place of at once (section 13.4).
The value read is 0 only when the slot has waited an exact multiple of 2\ :sup:`15` cycles.


13.12 Timeout turned off
------------------------

From release 1.3 a ``TIMEOUT`` of 0 turns the timeout off (section 7). W is the edge at which
a new value T takes effect in the core (section 7). A PENDING slot whose request transferred at
edge I has the elapsed time e = (W - I) mod 2\ :sup:`15` at W. The outcomes below hold for a
packet that was the head, with all its requests transferred, three edges before W or earlier.
A packet that becomes the head later is judged with T as in section 7, and a slot of it that
has been PENDING for 2\ :sup:`15` cycles or more can hold it at the head for up to T + 6 cycles
(section 13.4). The outcome of each change of ``TIMEOUT`` is given below.

============================================  ==================================================
Change of ``TIMEOUT`` at edge W               Outcome for PENDING slots of the head
============================================  ==================================================
Write of 0                                    One slot that the old value made due, the lowest,
                                              can still time out at W + 1. No slot times out
                                              from W + 2, and other due slots stay PENDING
0 to T, slots with e at least T               Time out at successive edges from W + 2, lowest
                                              slot first
0 to T, slot with e below T                   Times out at W + 2 + T - e, up to three edges
                                              later while lower slots time out
0 to T, PENDING over 2\ :sup:`15` cycles      Judged by e, so it can wait up to T cycles more
Any T that is not 0                           Every slot has timed out by edge W + T + 5
============================================  ==================================================

While ``TIMEOUT`` is 0, a slot whose response never comes stays PENDING, and its packet n stays
at the head. Retirement is in order, so no later packet retires either, while results of
earlier packets still leave. Contexts are not freed, so requests stop at the latest at packet
n + 257 (section 9), the request FIFO fills, and ``hdr_ready`` stays low (section 3). The events
that end the wait are listed below.

============================================  ==================================================
Event                                         Effect
============================================  ==================================================
Matching response                             Written, packet n retires and traffic goes on
Write of a non-zero ``TIMEOUT`` (T)           The slot times out by edge W + T + 5. Later
                                              packets are judged with T, each for up to
                                              T + 6 cycles at the head (section 13.4)
Ring reset alone                              As a write of 2,048 at the edge at which the reset
                                              acts in the core
Core reset alone                              Every packet is lost (section 13.8), and the
                                              timeout stays off
============================================  ==================================================

A stop with ``TIMEOUT`` at 0 that lasts 2\ :sup:`15` cycles or more leaves a queue of packets
whose slots read as any elapsed time, so a direct write of the working value T can hold each of
them for up to T + 6 cycles. To avoid this, firmware must turn the timeout on in two writes,
first 1 and then the working value. With ``TIMEOUT`` at 1, every PENDING slot is due as soon as
its packet is the head, except one that has waited an exact multiple of 2\ :sup:`15` cycles,
which is due one edge later. That edge costs time only when it is the packet's one PENDING
slot. The clearing rates are given below, for k PENDING slots in a packet and ``res_ready``
high.

============================================  ==================================================
Packet at the head                            Result transfer after the result ahead
============================================  ==================================================
k slots PENDING                               5 + k cycles
One slot, waited a multiple of 32,768         7 cycles
Any packet                                    9 cycles at most
============================================  ==================================================

The 256 contexts are therefore cleared within 2,304 cycles (1.92 us) of the edge W at which the
value 1 takes effect. Firmware writes 1, reads ``STATUS`` until it returns 0, waits at least
1.92 us (192 ``ring_clk`` cycles) and then writes the working value. Note that every packet
that is the head while ``TIMEOUT`` is 1 has its unanswered slots timed out, including packets
admitted behind the queue, unless the header input is held upstream during the procedure.

A core reset keeps both copies of ``TIMEOUT``, so the timeout is still off after the reset and
its drain. The drain time does not depend on ``TIMEOUT``. A response to a request sent before
the reset that arrives after the drain can be taken by a new packet (section 13.10), and while
the timeout is off, for example with the search processor stopped, such a response can come at
any time. Firmware must therefore make sure that every request sent before a core reset has
been answered or discarded by the controller before the drain ends. It can hold ``rst_n`` low
until then, since responses that arrive during the reset are dropped, or program ``DRAIN`` (at
most 65,535 cycles, 54.6 us) longer than the time that such a response can take.

A ring reset sets both copies of ``TIMEOUT`` to 2,048 from the edge at which it acts in the
core, so the timeout is on again. Firmware must write 0 again to turn it off.

``TIMEOUT`` is one value for all slots. A handover that reaches the core while the head has
PENDING slots applies to them from edge W + 2, so one packet can carry slots that timed out
under the old value and slots answered or timed out under the new one. A slot that has timed
out stays timed out, and a write of 0 never returns it to PENDING. Every timeout judged after a
read of ``STATUS`` that returns 0 behind the write uses the new value (section 10.3).

While the timeout is off, a slot leaves PENDING only through its response or a core reset. The
late responses of section 13.10 then come only from slots that timed out before the timeout was
turned off, or from requests sent before a core reset.


14. Views
=========

The hand-off views of the block are built by ``make handoff`` into ``build/handoff/``. They are
listed in the Galliwasp-KGU integration notes, section 6.
