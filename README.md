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

The picture shows the routed block of release 2.0 (run r28). The template SRAMs (T0 to T4)
stand on the south edge west of centre, the context store (C0 to C3) in the middle and the
result banks (R0 to R7) in the east half, among the standard cells in dark red, in the places
that every release has kept. The clock trunk runs in yellow from the `clk` pin at mid-west to
its eight taps, and the white rulers give the span of each pin group along its edge in microns.
`doc/spares.png` marks the 46 spare-cell islands on the same layout, and `doc/placed.png` shows
the placed cell density.

## Status

**Release 2.0** is commit a515f50, and it is **signed off**. It is a new mask set with release
1.3's function, ports and register map, in the same outline with the same pins and pin order,
and each of the 29 macro clock pins is gated by the accesses of its cycle (plan, section 17;
integration notes, section 1.4). The RTL of release 2.0 holds ECO 1 and ECO 2 and the macro clock
gates, and its layout is built from synthesis on release 1.3's floorplan, with the spare islands
of release 1.2's rule. Release run r28 ran `make signoff SIGNOFF_FLAGS=--record`,
`make release-layouts`, `make handoff`, `make release` and further DRC draws on one clean clone
of that commit with an empty build folder. The whole sign-off of release 2.0 ended in **SIGNOFF
PASS** (30 checks passed, 4 not applicable), with every goal passed and every one of the
project's own checks passed on its database, the spare report among them.
The release bars on the same build also ended in **SIGNOFF PASS** (31 passed, 3 not
applicable), with nothing open: `signoff/pending` is empty. The frozen comparison found release 1.3's pins, pin
order and outline unchanged, and the four older layouts rebuilt from their sources equal those
of their release runs byte for byte. Release run r29 repeated these runs on a new machine, on a
clean clone of commit 4e9a883 (release 2.0 with the records of run r28), and every sign-off figure
came out the same.

The sustained workload draws **87.34 mW** in release 2.0, against 162.53 mW in release 1.3, as
sign-off measures it on the final netlist (runs r28 and r26).

| Part | Release 1.3 | Release 2.0 |
|---|---|---|
| Fixed macro power of the specification | 33.0 mW | 33.0 mW |
| Result banks' own, 8 register files | 52.7 mW | 1.0 mW |
| Context store's own, 4 register files | 26.4 mW | 3.8 mW |
| Template SRAMs' own, 5 SRAMs | 17.3 mW | 17.3 mW |
| Logic (flip-flops, buffers, gates) | 33.2 mW | 32.3 mW |
| Total | 162.5 mW | 87.3 mW |

The result banks see no access on the workload, since every response arrives in order, when
its packet is the head or becomes it, the context store is read and written in 12.5% of cycles in each half, and the
template SRAMs are read on every cycle (`make macro-activity`). Almost all of the saving rests
on the kit's fake memory views, which charge 1.345 pJ on every edge of a clock pin whatever the
enables. A compiled memory's view charges a deselected edge only a few percent of an access, so
on real memories release 1.3 would draw far less and the gates would save that small share and
the macro clock nets' power (plan, section 17.5).

The table below gives each target of the specification against the measured result of run r28
for release 2.0 and run r25 for release 1.3. Runs are described in `runs/`, and
`runs/signoff.csv` holds the figures that each release run recorded, those of releases 1.0 to
1.2 (runs r16, r18 and r21) among them.

| Target | Limit | Release 2.0 (r28) | Release 1.3 (r25) |
|---|---|---|---|
| Throughput | 4.00 cycles per packet | 4.0000 (bench `test=workload`) | 4.0000 |
| Header-to-first-request latency | 8 cycles | 7 | 7 |
| Setup at 1.2 GHz, SS, 5% OCV, 25 ps uncertainty | >= 0 | +38.7 ps (join unit's tag check) | +35.9 ps |
| Hold at every corner, 8 ps uncertainty | >= 0 (goal +10 ps at FF) | +15.3 ps (FF, both modes) | +15.7 ps |
| Port budgets, both modes | as specified | met (port skew 23.7 ps) | met (23.1 ps) |
| Insertion delay at every flop and macro clock pin, SS | 350 ps | clk 338.1 ps, ring_clk 323.6 ps | 334.1 ps, 333.8 ps |
| Skew, SS | 80 ps | 62.9 ps | 54.0 ps |
| Hold buffers | 10% of cell area | 4.13% | 4.69% |
| SLVT share | 35% of cells | 4.47% | 6.69% |
| Static IR drop per rail, SS | 3% | VDD 1.03% (estimate, high side) | 1.41% |
| DRC, LVS, routing | clean | 0 violations, pass, 0 router markers | the same |
| Testbench runs together | under 40 s | 21.9 s for twelve runs in sign-off's bench check | 32.2 s |
| Cells | about 48,000 | 50,188 synthesized | 50,384 |
| Die area | 43,147.4 to 43,147.5 um2 | 43,147.47 um2 (293.76 x 146.88 um) | the same |
| Utilization | 48% | 48.02% at the floorplan | 47.91% |

The goals of release 2.0's sign-off configuration, all passed in run r28:

| Goal | Bound | Release 2.0 |
|---|---|---|
| Power on the workload | 110.0 mW | 87.34 mW |
| Logic power, power less the macros' | 33.2 mW, release 1.3's | 32.25 mW |
| Hold at FF, func and shift | +10 ps | +15.3 ps, +15.3 ps |

Each gate stands beside the clock pin that it drives and is hung on the register tree so that
the macro pin leads the mean register arrival by 18.8 to 33.2 ps at SS, as release 1.3's buffers
did (7.2 to 29.6 ps); the macro input paths keep +19.2 ps of hold at FF or more. The gates'
enables come from registers and meet setup at SS by +71.0 ps. Three faults of the gates are
caught: a gate enabled one cycle late and a write gate enabled by the read fail the testbench,
and a gate held open, which changes no function, fails the edge count of `make macro-activity`.

Setup, hold, IR drop, DRC, LVS and power are sign-off's, after its own extraction. Insertion,
skew, hold-buffer and SLVT figures come from the project's own scripts, the clock report on the
final database with extracted wires. Hold at FF leaves about 10 ps for the chip, whose flat
timing reads hold inside a block 4 to 6 ps worse (integration notes, section 4.3).

**Release 1.3** is commit 1c66d31 (release run r25), release 1.2 changed in metal alone so that
a `TIMEOUT` of 0 turns the slot timeout off. **Release 1.2** is commit 707fd51 (run r21), which
adds 45 islands of spare cells to release 1.1. **Release 1.1** is commit ca81fe6 (run r18),
which adds the even parity of `req_data[379:0]` in `req_data[380]` by an ECO on the layout of
release 1.0. **Release 1.0** is commit 9c45b15 (run r16). Their sources stand in `releases/1.0`
(release 1.0's RTL, testbench, reference model and design description, as frozen) and in the
patches of `eco/`, and `make release-layouts` rebuilds the four layouts and compares each
`final.def` with its release run (`runs/release_layouts.sha256`; release 1.3's sum is that of
the rebuild in run r26, because run r25's file was not kept).

What the figures rest on, and what was not judged:
- The 17 memories are the kit's fake SRAMs, with typical-only Liberty views and no layout. Paths
  through them, their power, the saving of the clock gates and the IR drop are estimates. The
  drop check adds the specification's macro power to each macro's own Liberty power, so the
  drop figure is on the high side.
- ASAP7 has no LVS deck: sign-off traced the GDS's metal and vias to the cells' pins and
  extracted no device. Its DRC deck runs on 90 of the die's 450 windows in each run.
  Release 2.0's GDS, which is new in every window, was checked in 22 draws of run r29
  (sign-off's and seeds 2 to 22), all passing, which cover 298 of the 450 windows
  (`make drc-windows`). None of the 28 windows that lie wholly over a macro, which hold only
  the wires and straps above the fake memories, was drawn, nor 124 other windows. These passed
  the router's own check and sign-off's routing check of the technology LEF's rules, but were
  not checked by the kit's deck. Markers in the rules that stock blocks
  also break are not judged. The kit has no antenna rules.
- Verilator honours the window-depth check only where its warnings stop the build, which the
  sign-off bench build does not; that build never changes the depth.

Open items, none of them a target of the specification:
- No test patterns were generated for any release, so the fault coverage is not known. The 92
  spare flip-flops of release 2.0 are on no scan chain. In shift mode every macro is clocked on
  every shift cycle and can be written, so the templates must be written again after a scan
  test, as in every release.
- The plan section of release 2.0 was committed after the RTL that folds in ECO 1 and ECO 2 and
  after the RTL of the gates, which were written beside it; it came before any layout of the
  gated block.
- The template SRAMs' input paths lost 77 ps of setup slack against release 1.3 (+87.7 ps
  left). The path takes the same route, and its cells are of slower threshold flavors: 10 of its 15
  stages are SLVT in release 1.3 and 1 of 14 in release 2.0, which no repair step needed to
  change (`make macro-paths`, run r29). Which step of release 1.0's clock tree stage made the
  older path's cells SLVT was not traced.
- The testbench cannot pin the edge at which a new `TIMEOUT` takes effect from the ports (the
  specification allows two), and does not cover several slots falling due at that edge, nor a
  ring reset on a slot already over 2,048.
- Release 1.0's testbench fails on the RTL of release 1.1 and later, which send bit 380 as
  parity, so each release builds with its own testbench: `releases/1.0` holds release 1.0's,
  and the patches of `eco/` make those of releases 1.1 and 1.3.
- The request output registers have no early clock taps. The port budgets are met without
  them, because they count from the mean clock arrival.
- Mutant 12 of release 1.0's draw (an inverted read clock of one context-store register file)
  survives on releases 1.0 to 1.3, because it changes no port (run r12). Release 2.0's draw
  caught all 30 and 20 mutants, one of them a gated macro clock inverted at its pin.
- The layout tool's own timing reads the feed-through from `hdr_last` to `hdr_ready` 24 ps
  worse for hold and 43 ps worse for setup than sign-off, so its reports show that path as the
  worst, where sign-off passes it with room (run r13).
- The hand-off SDC files give register-to-output paths no reconvergence credit for the clock
  path that they share with the reference register, so they read those paths 6.4 to 31.6 ps
  worse than the block's own constraints in release 2.0 (integration notes, section 8.1).
- Release 1.3's spare islands lost some cells to its metal change (reach up to 62.2 um), and
  its compare paths from `TIMEOUT` lost 55 to 95 ps; both stay with release 1.3. Release 2.0
  has islands of its own with a worst reach of 32.8 um.
- The duplicates report pairs `releases/1.0` (RTL, testbench and model) with `rtl/`, `tb/` and
  `model/`, since it is the frozen source of the older releases; the spare settings with the
  spare report's case settings, which mirror the mix on purpose; ECO 2's final stage with the
  library reading of the layout stages, and the template path report's with the clock arrival
  script's; ECO 2's own-check rules with release 2.0's; and the generated `flow/pinout.tcl` and
  the per-pin blocks of the activity monitor with themselves.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of release 2.0, one module per file |
| `tb/` | Self-checking top-level testbench of release 1.3's function and the two macro models |
| `model/` | Python reference model, and the Murphi protocol models in `model/murphi/` |
| `releases/` | Release 1.0's RTL, testbench, model and design description as frozen, from which releases 1.0 to 1.3 build, and their make rules |
| `doc/` | Plan, interface specification, review table and integration notes |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | Layout scripts, one per stage, with their settings, release 1.3's pinout, and release 2.0's make rules |
| `eco/` | Functional ECO 1 of release 1.1, the spare stage of release 1.2 (which release 2.0 runs too), and metal-only ECO 2 of release 1.3: patches, stages and faults |
| `tools/` | The design tools' commands, synthesis script and versions (see `tools/README.rst`) |
| `scripts/` | The project's own checks and the scripts that the run records quote |
| `signoff/` | Sign-off configurations of the five releases, the specification's limits and the open items |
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

It runs on release 2.0 the reference model's tests; the sign-off lock, design, bench, fault,
mutant and coverage checks; the macro access and clock edge count (`make macro-activity`);
synthesis and the layout through placement with its floorplan check and flow faults;
equivalence of the placed netlist with the RTL; the early sign-off run on the placed DEF; the
spare report on its committed cases and seven broken copies of them; the scan shift and
four-state reset simulations; and the faults of the project's own checks. Of the older
releases it keeps the sign-off lock, design and bench checks of release 1.1's patched sources
and the lock, design, bench and fault checks of release 1.3's. It took 13.5 minutes (812 s) on a
clean clone of commit bbb269a with an empty HOME (run r29).

`make signoff` signs off the newest release, 2.0. It synthesizes `rtl/`, lays the block out on
release 1.3's floorplan and pinout (`flow/pinout.tcl`) through placement, the clock tree with
the macro clock gates, routing and repair into `build/release-2.0/layout/`, adds the spare
islands, fill and the GDS in `build/release-2.0/spares/layout/`, and draws the README's
pictures. It also builds releases 1.0 to 1.3, whose final DEF the frozen comparison reads. It
then runs the whole sign-off of release 2.0 (`signoff/galliwasp_kgu_gated.toml`) and the
project's own checks, the spare report among them. `make signoff SIGNOFF_FLAGS=--record` also
writes its figures to `runs/signoff.csv`. It took 33 minutes from an empty build folder on 15
cores (run r28).

On the same build, `make release-layouts` compares the `final.def` of releases 1.0 to 1.3 with
their release runs, `make handoff` writes the hand-off views of release 2.0 into
`build/release-2.0/handoff/` and checks them, `make release` runs sign-off of release 2.0 again
with the release bars, and `make drc-windows` counts the DRC windows of the draws run so far
(`signoff run signoff/galliwasp_kgu_gated.toml --only drc --seed N --out
build/release-2.0/signoff/drc_seedN` adds a draw). The views are the GDS, the LEF abstract, the
netlist, SPEF and Liberty at SS and FF, SDC of each mode at each corner, the clock report and
its summary, the port figures of the Liberty views, the scan chain order and the spare report;
the integration notes, section 8, say what each is made from.

The older releases build from `releases/1.0` and the patches of `eco/`, with their own rules
(`releases/releases.mk`, `eco/*.mk`), which the checkout's make reads with `RELEASE=1.0`. Their
targets are forwarded: `make signoff-1.3`, `make handoff-1.3`, `make release-1.3` and
`make drc-windows-1.3` for release 1.3 (`build/eco2/`), and likewise `-1.2` (`build/spares/`),
`-1.1` (`build/eco1/`) and `-1.0` (`build/layout/`), each with its own sign-off configuration.
Every release is rebuilt and its views written from a clean checkout by

    make signoff
    make release-layouts
    make handoff
    make handoff-1.3
    make handoff-1.2
    make handoff-1.1
    make handoff-1.0

`make model` runs the Murphi models (outside CI, with Debian's rumur). Single stages of release
2.0: `make synth`, `make layout`, `make cts`, `make route`, `make eco` (repair on extracted
wires), `make final` (spare islands, fill and GDS), `make macro-activity`, `make macro-paths`
(the worst template SRAM input paths of releases 1.3 and 2.0), and `make pinout`,
which writes `flow/pinout.tcl` again from release 1.3's final DEF. The older releases' stages
are `make RELEASE=1.0 eco1-layout`, `spares-layout` and `eco2-layout`.

`make bench-window WINDOW_BYTES=64` runs the twelve testbench runs at another window depth (48,
64, 80 or 96) in the simulator, outside CI, with one log per run in
`build/release-2.0/bench/window_64/`. Run r12 passed release 1.0's at 64 and 96 bytes.

The block is flat, with one level, so there is no flat-hierarchy timing script.
