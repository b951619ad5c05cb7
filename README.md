# Galliwasp-KGU

Galliwasp-KGU is the lookup key generation and result join unit of one 200G packet pipe of a
network processor's Interlaken Look-Aside search interface. It takes packet headers from the
parser, builds up to four 320-bit lookup keys per header from programmed templates in a
pipelined byte-select crossbar, sends them to the look-aside controller as 384-bit requests,
joins the out-of-order responses, and retires packets in arrival order as one merged result.
It sustains one packet every four cycles (300 Mpps) at 1.2 GHz against an 850 ns search round
trip. The block is one flat ASAP7 layout of about 50,000 cells and 17 SRAM macros, 293.76 x
146.88 um.

![Routed layout](doc/layout.png)

The picture shows the routed block of release 2.1 (run r31). The template SRAMs (T0 to T4)
stand on the south edge west of centre, the context store (C0 to C3) in the middle and the
result banks (R0 to R7) in the east half, among the standard cells in dark red, in the places
that every release has kept. The clock trunk runs in yellow from the `clk` pin at mid-west to
its eight taps, and the white rulers give the span of each pin group along its edge in microns.
`doc/spares.png` marks the 47 spare-cell islands on the same layout, and `doc/placed.png` shows
the placed cell density of release 1.0.

## Status

**Release 2.1** is commit 411fd49, and it is **signed off**. It is a new mask set with release
2.0's ports, register map, outline, pins and pin order, laid out anew from synthesis, and its
RTL is release 2.0's with three faults mended, each at its cause:

| Fault in releases 1.0 to 2.0 | Interface specification | Mend in release 2.1 |
|---|---|---|
| After a stall of `req_ready`, a result backlog or a template write, every later packet of a full-rate stream started late, so its latency went over 7 counted edges (up to 12 in the testbench) | Section 5 | A packet start holds back only the start in the next cycle, so starts can come every two cycles and the packets behind a late start catch up |
| A sent slot of the head did not time out while `req_ready` held the packet's later slots | Section 7 | The head timer takes each sent slot's issue time as the slot transfers |
| A queued packet that started at the edge after its first beat read its lookup-enable mask one edge late, so a ring reset acting at that edge took its lookups away | Sections 3 and 11 | The mask comes from the table at the edge after the first beat |

Release run r31 ran `make signoff SIGNOFF_FLAGS=--record`, `make handoff`, `make release` and
further DRC draws on one clean clone of commit 411fd49 with an empty build folder and an empty
HOME. The whole sign-off ended in **SIGNOFF PASS** (30 checks passed, 4 not applicable), with
every goal passed and every one of the project's own checks passed on its database, the spare
report among them. The release bars on the same build also ended in **SIGNOFF PASS**, with
nothing open: the project's `tb/pending` is empty. The frozen comparison found release 2.0's
pins, pin order and outline unchanged.

The sustained workload draws **87.25 mW** in release 2.1, against 87.34 mW in release 2.0 and
162.53 mW in release 1.3, as sign-off measures it on the final netlist (runs r31, r28 and r26).

| Part | Release 1.3 | Release 2.0 | Release 2.1 |
|---|---|---|---|
| Fixed macro power of the specification | 33.0 mW | 33.0 mW | 33.0 mW |
| Result banks' own, 8 register files | 52.7 mW | 1.0 mW | 1.0 mW |
| Context store's own, 4 register files | 26.4 mW | 3.8 mW | 3.8 mW |
| Template SRAMs' own, 5 SRAMs | 17.3 mW | 17.3 mW | 17.3 mW |
| Logic (flip-flops, buffers, gates) | 33.2 mW | 32.3 mW | 32.1 mW |
| Total | 162.5 mW | 87.3 mW | 87.2 mW |

The result banks see no access on the workload, since every response arrives in order, when
its packet is the head or becomes it, the context store is read and written in 12.5% of cycles
in each half, and the template SRAMs are read on every cycle (`make macro-activity`). Almost all
of the saving against release 1.3 rests on the kit's fake memory views, which charge 1.345 pJ
on every edge of a clock pin whatever the enables. A compiled memory's view charges a
deselected edge only a few percent of an access, so on real memories release 1.3 would draw
far less and the gates would save that small share and the macro clock nets' power (plan,
section 17.5).

The table below gives each target of the specification against the measured result of run r31
for release 2.1 and run r28 for release 2.0. Runs are described in `runs/`, and
`runs/signoff.csv` holds the figures that each release run recorded.

| Target | Limit | Release 2.1 (r31) | Release 2.0 (r28) |
|---|---|---|---|
| Throughput | 4.00 cycles per packet | 4.0000 (bench `test=workload`) | 4.0000 |
| Header-to-first-request latency, counted as the interface specification does, largest of any testbench run | 8 cycles | 8 (`test=ring` and `test=random +seed=1`, where a template word took the slot at a packet's last beat), 7 in every other run | 12 (`test=ring`; four runs fail the testbench, run r30) |
| Setup at 1.2 GHz, SS, 5% OCV, 25 ps uncertainty | >= 0 | +17.2 ps (intake, registered profile through the lookup-enable table to the token registers) | +38.7 ps |
| Hold at every corner, 8 ps uncertainty | >= 0 (goal +10 ps at FF) | +14.1 ps (FF, both modes) | +15.3 ps |
| Port budgets, both modes | as specified | met (port skew 18.9 ps) | met (23.7 ps) |
| Insertion delay at every flop and macro clock pin, SS | 350 ps | clk 333.0 ps, ring_clk 332.4 ps | 338.1 ps, 323.6 ps |
| Skew, SS | 80 ps | 56.8 ps | 62.9 ps |
| Hold buffers | 10% of cell area | 4.12% | 4.13% |
| SLVT share | 35% of cells | 5.02% | 4.47% |
| Static IR drop per rail, SS | 3% | 1.09% (estimate, high side) | 1.03% |
| DRC, LVS, routing | clean | 0 violations, pass, 0 router markers | the same |
| Testbench runs together | under 40 s | 30.3 s for twelve runs in sign-off's bench check | 21.9 s |
| Cells | about 48,000 | 51,098 synthesized | 50,188 |
| Die area | 43,147.4 to 43,147.5 um2 | 43,147.47 um2 (293.76 x 146.88 um) | the same |
| Utilization | 48% | 48.21% at the floorplan | 48.02% |

The goals of the sign-off configuration, all passed in run r31:

| Goal | Bound | Release 2.1 |
|---|---|---|
| Throughput on the workload | 4.0 cycles per packet | 4.0 |
| Largest counted latency of any run | 8 cycles | 8 |
| Power on the workload | 110.0 mW | 87.25 mW |
| Logic power, power less the macros' | 33.2 mW, release 1.3's | 32.13 mW |
| Hold at FF, func and shift | +10 ps | +14.1 ps, +14.1 ps |

Each macro clock gate stands beside the clock pin that it drives and is hung on the register
tree, as in release 2.0 (plan, section 17). Five faults are caught by sign-off's fault check: a
macro gate enabled one cycle late, a write gate enabled by the read, packet starts paced four
cycles apart and a head timer that waits for the packet's last request fail the testbench, and
a macro gate held open, which changes no function, fails the edge count of `make
macro-activity`. The mask read one edge late fails `make check-mask-edge`, a directed
simulation at the ports in which a ring reset acts at the edge at which a queued header's mask
is taken (`make fault-mask-edge`).

Setup, hold, IR drop, DRC, LVS and power are sign-off's, after its own extraction. Insertion,
skew, hold-buffer and SLVT figures come from the project's own scripts, the clock report on the
final database with extracted wires. Hold at FF leaves about 10 ps for the chip, whose flat
timing reads hold inside a block 4 to 6 ps worse (integration notes, section 4.3).

**Older releases.** Release 2.0 is commit a515f50 (runs r28 and r29), release 1.3 commit
1c66d31 (run r25), release 1.2 commit 707fd51 (run r21), release 1.1 commit ca81fe6 (run r18)
and release 1.0 commit 9c45b15 (run r16); all five carry the three faults above. make no longer
reads their sources and rules, which stay in the tree: release 1.0's frozen RTL, testbench,
model and design description in `releases/1.0`, the ECO patches and stages of releases 1.1 to
1.3 in `eco/`, and their sign-off configurations in `signoff/`. They build at commit 940da72,
where `make signoff` signs off release 2.0 after rebuilding releases 1.0 to 1.3,
`make release-layouts` compares their `final.def` with the release runs
(`runs/release_layouts.sha256`), `make handoff-1.3` to `make handoff-1.0` write their views, and
`make macro-paths` compares release 2.0's template SRAM input paths with release 1.3's. The
testbench of that commit is release 1.3's, which the three faults pass. Release 2.1's frozen
comparison reads `releases/2.0/interface.def`, the outline, rows, macros and pins of release
2.0's final DEF of run r29, written by `make interface-def RELEASE_DEF=...`.

What the figures rest on, and what was not judged:
- The 17 memories are the kit's fake SRAMs, with typical-only Liberty views and no layout. Paths
  through them, their power, the saving of the clock gates and the IR drop are estimates. The
  drop check adds the specification's macro power to each macro's own Liberty power, so the
  drop figure is on the high side.
- ASAP7 has no LVS deck: sign-off traced the GDS's metal and vias to the cells' pins and
  extracted no device. Its DRC deck runs on 90 of the die's 450 windows in each run.
  Release 2.1's GDS, which is new in every window, was checked in six draws of run r31
  (sign-off's and seeds 2 to 6), all passing, which cover 227 of the 450 windows
  (`make drc-windows`). None of the 28 windows that lie wholly over a macro, which hold only
  the wires and straps above the fake memories, was drawn, nor 195 other windows.
  These passed the router's own check and sign-off's routing check of the technology LEF's
  rules, but were not checked by the kit's deck. Markers in the rules that stock blocks also
  break are not judged. The kit has no antenna rules.
- Verilator honours the window-depth check only where its warnings stop the build, which the
  sign-off bench build does not; that build never changes the depth.

Open items, none of them a target of the specification:
- The worst setup path of release 2.1, +17.2 ps at SS, is the mend of the late mask read: 20
  cells from the registered profile through the 64-entry lookup-enable table and the
  lowest-slot logic to the token registers.
- The layout tool times a port delay without reconvergence credit for its reference register,
  so it reads the feed-through from `hdr_last` to `hdr_ready` 44 ps worse for setup at SS and
  26 ps worse for hold at FF than sign-off. The repair stage gives a failing feed-through an
  output buffer of drive 4 for that reason (run r30); the hand-off SDC files, which carry the
  arrivals as figures, read it the same way.
- The directed simulation of the mask read reaches its case only with a stall of 2 edges; the
  stalls of 1 and 3 edges also pass on the faulty copy.
- No test patterns were generated for any release, so the fault coverage is not known. The 94
  spare flip-flops of release 2.1 are on no scan chain. In shift mode every macro is clocked on
  every shift cycle and can be written, so the templates must be written again after a scan
  test, as in every release.
- The testbench cannot pin the edge at which a new `TIMEOUT` takes effect from the ports (the
  specification allows two), and does not cover several slots falling due at that edge, nor a
  ring reset on a slot already over 2,048.
- Which step of release 1.0's clock tree stage made the template SRAM input path's cells SLVT
  in releases 1.0 to 1.3 was not traced (run r29, at commit 940da72).
- Mutant 12 of release 1.0's draw (an inverted read clock of one context-store register file)
  survives on releases 1.0 to 1.3, because it changes no port (run r12). Releases 2.0 and 2.1
  catch every mutant of their draws.
- The request output registers have no early clock taps. The port budgets are met without
  them, because they count from the mean clock arrival.
- The hand-off SDC files give register-to-output paths no reconvergence credit for the clock
  path that they share with the reference register, so they read those paths 6.4 to 42.1 ps
  worse than the block's own constraints, and the feed-through at +3.2 ps setup (SS) and
  +8.6 ps hold (FF) (integration notes, section 8.1).
- The duplicates report pairs `releases/1.0` (RTL, testbench and model) with `rtl/`, `tb/` and
  `model/`, since it is the frozen source of the older releases; the spare settings with the
  spare report's case settings, which mirror the mix on purpose; ECO 2's final stage with the
  library reading of the layout stages, and the template path report's with the clock arrival
  script's; ECO 2's own-check rules with release 2.0's; and the generated `flow/pinout.tcl` and
  the per-pin blocks of the activity monitor with themselves.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of release 2.1, one module per file |
| `tb/` | Self-checking top-level testbench, its pending list and the two macro models |
| `model/` | Python reference model, and the Murphi protocol models in `model/murphi/` |
| `releases/` | Release 1.0's RTL, testbench, model and design description as frozen, with the make rules of releases 1.0 to 1.3 (run at commit 940da72), and release 2.0's outline, rows, macros and pins for the frozen comparison |
| `doc/` | Plan, interface specification, review table and integration notes |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | Layout scripts, one per stage, with their settings, release 1.3's pinout, and release 2.1's make rules |
| `eco/` | The spare-island stage that release 2.1 runs, and the patches, stages and faults of ECO 1 (release 1.1), release 1.2's islands and metal-only ECO 2 (release 1.3), which run at commit 940da72 |
| `tools/` | The design tools' commands, synthesis script and versions (see `tools/README.rst`) |
| `scripts/` | The project's own checks and the scripts that the run records quote |
| `signoff/` | Sign-off configurations (`galliwasp_kgu_gated.toml` for release 2.1, the others for releases 1.0 to 1.3 at commit 940da72) and the specification's limits |
| `runs/` | Run table, records and the recorded sign-off figures |
| `tests/` | Test benches, inputs and fault patches of the project's own checks |

## Tools

The project needs the installed `signoff` command, which is the block's sign-off, and the
synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`.
Open tools (OpenROAD, KLayout, Verilator, Yosys, rumur) do the rest. The ASAP7 platform of
OpenROAD-flow-scripts is read from `$FLOW_HOME`. pytest is installed from PyPI by `.ci/run`.

## Use

The test command, which CI runs, is

    make ci

It runs on release 2.1 the reference model's tests; the sign-off lock, design, bench, fault,
mutant and coverage checks; the macro access and clock edge count (`make macro-activity`);
synthesis and the layout through placement with its floorplan check and flow faults;
equivalence of the placed netlist with the RTL; the early sign-off run on the placed DEF; the
spare report on its committed cases and seven broken copies of them; the scan shift, four-state
reset and mask-edge simulations; and the faults of the project's own checks. It took 11.0
minutes (658 s) on a clean clone of commit 2edb793 with an empty HOME (run r31).

`make signoff` signs off release 2.1. It synthesizes `rtl/`, lays the block out on release
1.3's floorplan and pinout (`flow/pinout.tcl`) through placement, the clock tree with the macro
clock gates, routing and repair into `build/release-2.1/layout/`, adds the spare islands, fill
and the GDS in `build/release-2.1/spares/layout/`, and draws the README's pictures. It then
runs the whole sign-off (`signoff/galliwasp_kgu_gated.toml`) and the project's own checks, the
spare report among them. `make signoff SIGNOFF_FLAGS=--record` also writes its figures to
`runs/signoff.csv`. It took 34.5 minutes from an empty build folder on 15 cores (run r31).

On the same build, `make handoff` writes the hand-off views into `build/release-2.1/handoff/`
and checks them, `make release` runs sign-off again with the release bars, and `make
drc-windows` counts the DRC windows of the draws run so far (`signoff run
signoff/galliwasp_kgu_gated.toml --only drc --seed N --out build/release-2.1/signoff/drc_seedN`
adds a draw). The views are the GDS, the LEF abstract, the netlist, SPEF and Liberty at SS and
FF, SDC of each mode at each corner, the clock report and its summary, the port figures of the
Liberty views, the scan chain order and the spare report; the integration notes, section 8,
say what each is made from. The release is rebuilt and its views written from a clean checkout
by

    make signoff
    make handoff

`make model` runs the Murphi models (outside CI, with Debian's rumur). Single stages: `make
synth`, `make layout`, `make cts`, `make route`, `make eco` (repair on extracted wires), `make
final` (spare islands, fill and GDS), `make macro-activity`, `make check-mask-edge`, `make
pinout PINOUT_DEF=...`, which writes `flow/pinout.tcl` again from release 1.3's final DEF, and
`make interface-def RELEASE_DEF=...`, which writes `releases/2.0/interface.def` from release
2.0's final DEF (both DEFs built at commit 940da72).

`make bench-window WINDOW_BYTES=64` runs the twelve testbench runs at another window depth (48,
64, 80 or 96) in the simulator, outside CI, with one log per run in
`build/release-2.1/bench/window_64/`. Run r30 passed release 2.1's at 48 and 64 bytes.

The block is flat, with one level, so there is no flat-hierarchy timing script.
