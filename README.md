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

The picture shows the routed block of run r08 (M6 and M7 wiring, macros hatched): the five template SRAMs
on the south edge west of centre, the context store in the middle and the result banks in the
east half. `doc/placed.png` shows the placed cell density.

## Status

The block is **not signed off**. The RTL is frozen at commit 52c7eea. The last whole sign-off
run (run r06, commit 8ca59cc, built from a clean checkout) ended SIGNOFF FAIL with 25 checks
passed: static IR drop and port skew failed. Commit b2e47b3 then fixed the clock tree's tap
loading, which cleared the port skew in sign-off's clocks check (run r07), and commit b07e1f8
repaired the scan enable tree's slew, after which sign-off's slack, clocks and electrical
checks all pass (run r08). A whole sign-off run on commit b07e1f8 is the next work. Every open item stands in
`signoff/pending` with its figure.

The table below gives each target of the specification against the measured result, with the
run and commit that made it. Runs are described in `runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | 4.00 cycles per packet | 4.0000 | r06 bench `test=workload`, 8ca59cc |
| Header-to-first-request latency | 8 cycles | 7 | r06 bench `test=workload`, 8ca59cc |
| Setup at 1.2 GHz, SS, 5% OCV, 25 ps uncertainty | >= 0 | +29.8 ps; +21.1 ps | r06, 8ca59cc; r08, b07e1f8 |
| Hold at every corner, 8 ps uncertainty | >= 0 | +4.3 ps; +9.8 ps | r06, 8ca59cc; r08, b07e1f8 |
| Port budgets, both modes | as specified | met (slack and sdc checks) | r06, 8ca59cc |
| Insertion delay at every flop and macro clock pin, SS | 350 ps | 377.1 ps (miss); 332.6 ps | r06, 8ca59cc; r08, b07e1f8 |
| Skew, SS | 80 ps | 92.8 ps (miss); 55.6 ps | r06, 8ca59cc; r08, b07e1f8 |
| Hold buffers | 10% of cell area | 6.07%; 2.76% | r06, 8ca59cc; r08, b07e1f8 |
| SLVT share | 35% of cells | 6.25%; 3.54% | r06, 8ca59cc; r08, b07e1f8 |
| Static IR drop per rail, SS | 3% | VDD 3.38%, VSS 3.97% (miss, estimate) | r06, 8ca59cc |
| DRC, LVS, routing | clean | 0 violations, pass, 0 router markers | r06, 8ca59cc |
| Cells | about 48,000 | 49,879 synthesized at a 48-byte window | r06, 8ca59cc |

Setup and hold are sign-off's, after its own extraction. Insertion, skew, hold-buffer and SLVT
figures come from the project's own scripts. The IR drop is an estimate on the high side: the
sign-off check adds the specification's macro power to each fake macro's own typical-only
Liberty power, so the 17 macros draw 129 mW where the specification assumes 33 mW. Timing of
paths through the SRAMs rests on their typical-only views and is an estimate as well.

Open items, each in `signoff/pending` or `runs/`:
- Static IR drop at the south-east result banks (3.97% on VSS), and an own check at the
  specification's macro power.
- A whole sign-off run on commit b07e1f8.
- Macro clock pins lead the mean flip-flop arrival by 6.4 to 33.6 ps, against the plan's 20
  to 30 ps.
- The floorplan places six register-file macros on a column grid whose pins fall off the M4
  tracks; the routing stage shifts them by 32 nm, and the floorplan should place them there.
- The request output registers have no early clock taps; the port budgets are met without
  them, because they count from the mean clock arrival.
- The hand-off constraints source the sign-off tool's helper, so they do not stand alone yet.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | Self-checking top-level testbench and the two macro models |
| `model/` | Python reference model, and the Murphi protocol models in `model/murphi/` |
| `doc/` | Plan, interface specification, review table and integration notes |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | Layout scripts, one per stage, with their settings |
| `tools/` | The design tools' commands, synthesis script and versions (see `tools/README.rst`) |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, the specification's limits and the open items |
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

It runs the reference model's tests; the sign-off lock, design, bench, mutant and coverage
checks; synthesis and the layout through placement with its floorplan check and flow faults;
equivalence of the placed netlist with the RTL; the early sign-off run on the placed DEF; the
scan shift and four-state reset simulations; and the faults of the project's own checks. It
took 13 minutes on a clean clone.

`make signoff` builds every stage from synthesis to the GDS and the layout picture, runs the
whole sign-off and the project's own checks. `make handoff` writes the hand-off views (GDS,
LEF, Liberty, netlist, SPEF and SDC) into `build/handoff/`. `make model` runs the Murphi models (outside CI,
with Debian's rumur). Single stages: `make synth`, `make layout`, `make cts`, `make route`,
`make gds`.

The block is flat, with one level, so there is no flat-hierarchy timing script.
