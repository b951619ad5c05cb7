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

The picture shows the routed block of release 1.2 (run r21), whose cells and places release 1.3
keeps. The template SRAMs (T0 to T4) stand on the south edge west of centre, the context store
(C0 to C3) in the middle and the result banks (R0 to R7) in the east half, among the standard
cells in dark red. The clock trunk runs in yellow from the `clk` pin at mid-west to its eight
taps, and the white rulers give the span of each pin group along its edge in microns.
`doc/spares.png` marks the 45 spare-cell islands on the same layout, and `doc/placed.png` shows
the placed cell density.

## Status

**Release 1.3** is commit 1c66d31, and it is **signed off**. It is release 1.2, the mask set,
changed in metal alone so that a `TIMEOUT` of 0 turns the slot timeout off, where release 1.2
timed every pending slot of the head packet out at once (interface specification, section 7;
integration notes, section 3.3). Fourteen spare gates of islands 22, 26 and 31 form a zero
detect of the `TIMEOUT` register and gate the last timer stage before the timeout decision
(plan, section 16). No cell was added, moved, removed or resized, fill and tie cells included;
34 nets were routed again on M2 to M4 while every other wire was held, so only the masks of M1
to M4 and V1 to V3 change. Release run r25 ran `make signoff SIGNOFF_FLAGS=--record`,
`make handoff`, `make release` and further DRC draws on one clean clone of that commit with an
empty build folder. The whole sign-off of release 1.3 ended in **SIGNOFF PASS** (30 checks passed, 4 not applicable),
with every goal passed and every one of the project's own checks passed on its database, the
spare report among them. The release bars on the same build also ended in **SIGNOFF PASS**
(31 passed, 3 not applicable), with nothing open: `signoff/pending` is empty. Later commits change documents and
run records only.

**Release 1.2** is commit 707fd51 (release run r21), which adds 45 islands of spare cells to
release 1.1. **Release 1.1** is commit ca81fe6 (release run r18), which adds the even parity of
`req_data[379:0]` in `req_data[380]` by an ECO on the layout of release 1.0. **Release 1.0** is
commit 9c45b15 (release run r16). In run r25 `make signoff` rebuilt the three older layouts
from their sources, and their `final.def` files equal those of runs r16, r18 and r21 byte for
byte; `make signoff-1.2`, `make signoff-1.1` and `make signoff-1.0` sign them off again. The
RTL of release 1.0 is frozen at commit 52c7eea, with one later change that only refuses
unsupported window depths at elaboration (commit 6524da3, same netlist); releases 1.1 and 1.3
change it only through the patches in `eco/`, and release 1.2 not at all.

The table below gives each target of the specification against the measured result of run r25
for release 1.3, and of runs r21, r18 and r16 for the older releases. Runs are described in
`runs/`, and `runs/signoff.csv` holds the figures that each release run recorded.

| Target | Limit | Release 1.3 (r25) | Release 1.2 (r21) | Release 1.1 (r18) | Release 1.0 (r16) |
|---|---|---|---|---|---|
| Throughput | 4.00 cycles per packet | 4.0000 (bench `test=workload`) | 4.0000 | 4.0000 | 4.0000 |
| Header-to-first-request latency | 8 cycles | 7 | 7 | 7 | 7 |
| Setup at 1.2 GHz, SS, 5% OCV, 25 ps uncertainty | >= 0 | +35.9 ps (parity bypass, as in 1.1 and 1.2) | +35.9 ps | +36.0 ps | +61.1 ps |
| Hold at every corner, 8 ps uncertainty | >= 0 (goal +10 ps at FF) | +15.7 ps (FF, both modes) | +15.7 ps | +15.7 ps | +15.7 ps |
| Port budgets, both modes | as specified | met (port skew 23.1 ps) | met (23.1 ps) | met (23.1 ps) | met (23.1 ps) |
| Insertion delay at every flop and macro clock pin, SS | 350 ps | clk 334.1 ps, ring_clk 333.8 ps | 334.2, 333.8 ps | 334.2, 333.7 ps | 334.1, 333.7 ps |
| Skew, SS | 80 ps | 54.0 ps | 54.0 ps | 54.1 ps | 54.0 ps |
| Hold buffers | 10% of cell area | 4.69% | 4.69% | 4.74% | 4.77% |
| SLVT share | 35% of cells | 6.69% | 6.69% | 6.78% | 6.17% |
| Static IR drop per rail, SS | 3% | VDD 1.41%, VSS 1.29% (estimate, high side) | 1.41%, 1.29% | 1.41%, 1.29% | the same |
| DRC, LVS, routing | clean | 0 violations, pass, 0 router markers | the same | the same | the same |
| Testbench runs together | under 40 s | 32.2 s for twelve runs in sign-off's bench check | 17.5 s | 26.3 s (r17) | 23.5 s |
| Cells | about 48,000 | 50,384 synthesized from the patched RTL; the layout's cells are release 1.2's | 50,383 | 50,383 | 49,879 |
| Die area | 43,147.4 to 43,147.5 um2 | 43,147.47 um2 (293.76 x 146.88 um) | the same | the same | the same |
| Utilization | 48% | 47.91% at the floorplan, unchanged | 47.91% | 47.91% | 47.91% |

The goals of release 1.3's sign-off configuration, all passed in run r25:

| Goal | Bound | Release 1.3 |
|---|---|---|
| Cells added, moved, removed, resized | 0 | 0, 0, 0, 0 |
| Nets routed again | 40, the plan's budget (plan, section 16.3) | 34 |
| Hold at FF, func and shift | +10 ps | +15.7 ps, +15.7 ps |

The frozen comparison on release 1.2's final DEF found no change in the base layers, pins, pin
order, outline, placement, clock tree and the wires and vias of M5 to M9 and V4 to V8. The new
path from the `TIMEOUT` register through the spares to the timer stage keeps +275.2 ps at SS
and +57.1 ps of hold at FF on the ECO stage's extraction; the compare paths from the same
registers lost 55 to 95 ps to the new loads and keep +49.3 ps there (plan, section 16.5). The
spare report of run r25 matched each of the 14 used spares with its line of the gate-level
patch, found the unused spares tied and open as before, and measured the reach of the unused
spares at up to 62.2 um in seven of eight units, against the 40 um that the islands were placed
for: a finding, listed below, because a spare used in metal does not come back.

Setup, hold, IR drop, DRC and LVS are sign-off's, after its own extraction. Insertion, skew,
hold-buffer and SLVT figures come from the project's own scripts, the clock report on the final
database with extracted wires. Hold at FF leaves about 10 ps for the chip, whose flat timing
reads hold inside a block 4 to 6 ps worse (integration notes, section 4.3).

What the figures rest on, and what was not judged:
- The 17 memories are the kit's fake SRAMs, with typical-only Liberty views and no layout. Paths
  through them, their power and the IR drop are estimates. The drop check adds the
  specification's macro power to each macro's own Liberty power, so the macros draw 129 mW where
  the specification assumes 33 mW, and the drop figure is on the high side.
- ASAP7 has no LVS deck: sign-off traced the GDS's metal and vias to the cells' pins and
  extracted no device. Its DRC deck runs on 90 of the die's 450 windows in each run. Release
  1.3's GDS was checked in eight draws of run r25 (sign-off's and seeds 2 to 8), all passing,
  which cover 248 of the 450 windows and 15 of the 24 windows that hold a wire of a touched net
  (`make drc-windows`). Nine changed windows were in no draw: x 127 to 137 um at y 10 to 20 um,
  x 147 to 166 um at y 0 to 29 um (three windows), and x 176 to 186 um at y 20 to 69 um (five
  windows, along `timeout_nonzero`). Their wires passed the router's own check and sign-off's
  routing check of the technology LEF's rules, but not the kit's deck. The other windows were not
  checked. Markers in the rules that stock blocks also break are not
  judged. The kit has no antenna rules.
- Verilator honours the window-depth check only where its warnings stop the build, which the
  sign-off bench build does not; that build never changes the depth.

Open items, none of them a target of the specification:
- No test patterns were generated for any release, so the fault coverage is not known, that of
  release 1.1's parity logic and release 1.3's spare gates included. The 88 unused spare
  flip-flops are on no scan chain; release 1.3 uses none.
- The reach of the unused spares is up to 62.2 um in seven units after release 1.3, against the
  plan's 40 um: islands 22 and 26 have no NAND2, AND2, AO21 or OA21 left, and island 31 no AND2
  (plan, section 16.6).
- The compare paths from the `TIMEOUT` register into `expired_q` lost 55 to 95 ps of setup slack
  to the spare tree's loads (still +49.3 ps on the ECO stage's extraction).
- The testbench cannot pin the edge at which a new `TIMEOUT` takes effect from the ports (the
  specification allows two), and does not cover several slots falling due at that edge, nor a
  ring reset on a slot already over 2,048.
- The release 1.0 testbench fails on the release 1.1 RTL, which sends bit 380 as parity, so the
  testbench and RTL patches in `eco/` must always be applied together. Release 1.2's testbench
  passes on the release 1.3 RTL, since none of its runs writes a `TIMEOUT` of 0.
- The request output registers have no early clock taps. The port budgets are met without
  them, because they count from the mean clock arrival.
- Mutant 12 of the sign-off draw (an inverted read clock of one context-store register file)
  survives, because it changes no port (run r12).
- The layout tool's own timing reads the feed-through from `hdr_last` to `hdr_ready` 24 ps
  worse for hold and 43 ps worse for setup than sign-off, so its reports show that path as the
  worst, where sign-off passes it with room (run r13).
- The hand-off SDC files give register-to-output paths no reconvergence credit for the clock
  path that they share with the reference register, so they read those paths 6.5 to 33.0 ps
  worse than the block's own constraints (integration notes, section 8.1).
- The duplicates report pairs the spare settings with the spare report's case settings, which
  mirror the mix on purpose, ECO 2's final stage with the library reading of the layout stages,
  and ECO 2's patched-copy rules with ECO 1's, which stay as they are for the older releases.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | Self-checking top-level testbench and the two macro models |
| `model/` | Python reference model, and the Murphi protocol models in `model/murphi/` |
| `doc/` | Plan, interface specification, review table and integration notes |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | Layout scripts, one per stage, with their settings |
| `eco/` | Functional ECO 1 of release 1.1: RTL, testbench and model patches, the ECO stage, its cone extraction and its fault; the spare stage of release 1.2 and its settings; metal-only ECO 2 of release 1.3: patches, gate-level patch, the stage's three scripts, the route splice and its fault |
| `tools/` | The design tools' commands, synthesis script and versions (see `tools/README.rst`) |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configurations of the four releases, the specification's limits and the open items |
| `runs/` | Run table, records and the recorded sign-off figures |
| `tests/` | Test benches and inputs of the project's own checks |

## Tools

The project needs the installed `signoff` command, which is the block's sign-off, and the
synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`.
Open tools (OpenROAD, KLayout, Verilator, Yosys, rumur) do the rest. The ASAP7 platform of
OpenROAD-flow-scripts is read from `$FLOW_HOME`. pytest is installed from PyPI by `.ci/run`.

## Use

The test command, which CI runs, is

    make ci

It runs the reference model's tests and those of release 1.3's patched model; the sign-off
lock, design, bench, mutant and coverage checks; the lock, design and bench checks of the
patched sources of releases 1.1 and 1.3; synthesis and the layout through placement with its
floorplan check and flow faults; equivalence of the placed netlist with the RTL; the early
sign-off run on the placed DEF; the spare report on its committed cases and seven broken copies
of them; the scan shift and four-state reset simulations; and the faults of the project's own
checks. It took 15.8 minutes (947 s) on a clean clone of commit 87138b8 with an empty HOME,
while release run r25 shared the machine.

`make signoff` signs off the newest release, 1.3. It builds release 1.0 from synthesis to the
GDS, release 1.1 from it by ECO 1 (`build/eco1/`) and release 1.2 by the spare stage
(`build/spares/`), and checks that the three `final.def` files equal those of their release
runs byte for byte (`runs/release_layouts.sha256`). It then builds release 1.3 in
`build/eco2/`: the patched copy and its synthesis, the ECO stage on release 1.2's final
database (spares wired to `eco/eco2_gates.txt`, the touched nets routed in a session that holds
every other wire, their routes spliced into the DEF), the final database and the GDS. It runs
the whole sign-off of release 1.3 (`signoff/galliwasp_kgu_eco2.toml`) and the project's own
checks, the spare report among them. `make signoff SIGNOFF_FLAGS=--record` also writes its
figures to `runs/signoff.csv`. It took 43 minutes from an empty build folder on 15 cores
(run r25). `make signoff-1.2`, `make signoff-1.1` and `make signoff-1.0` sign off the older
releases on the same build, with their own configurations.

On the same build, `make handoff` writes the hand-off views of release 1.3 into
`build/eco2/handoff/` and checks them, `make release` runs sign-off of release 1.3 again with
the release bars, and `make drc-windows` counts the DRC windows that hold a changed wire against
the draws run so far (`signoff run signoff/galliwasp_kgu_eco2.toml --only drc --seed N --out
build/signoff/drc_seedN` adds a draw). `make handoff-1.2` and `make release-1.2` do the same for
release 1.2, into `build/spares/handoff/`, `make handoff-1.1` and `make release-1.1` for
release 1.1, into `build/eco1/handoff/`, and `make handoff-1.0` and `make release-1.0` for
release 1.0, into `build/handoff/`. The views are the GDS, the LEF abstract, the netlist, SPEF
and Liberty at SS and FF, SDC of each mode at each corner, the clock report and its summary,
the port figures of the Liberty views, the scan chain order and, for releases 1.2 and 1.3, the
spare report; the integration notes, section 8, say what each is made from. Every view of every
release is rebuilt from a clean checkout by

    make signoff
    make handoff
    make handoff-1.2
    make handoff-1.1
    make handoff-1.0

`make model` runs the Murphi models (outside CI, with Debian's rumur). Single stages:
`make synth`, `make layout`, `make cts`, `make route`, `make eco` (repair on extracted wires),
`make finish`, `make gds`, for release 1.1 `make eco1-src`, `make eco1-synth` and
`make eco1-layout`, for release 1.2 `make spares-layout` and `make check-spares`, and for
release 1.3 `make eco2-src`, `make eco2-synth`, `make eco2-test-model` and `make eco2-layout`.

`make bench-window WINDOW_BYTES=64` runs the eleven testbench runs of release 1.0 at another window depth
(48, 64, 80 or 96) in the simulator, outside CI, with one log per run in
`build/bench/window_64/`. Run r12 passed at 64 and 96 bytes.

The block is flat, with one level, so there is no flat-hierarchy timing script.
