# Galliwasp-KGU

Galliwasp-KGU is the lookup key generation and result join unit of one 200G packet pipe of a
network processor's Interlaken Look-Aside search interface. It takes packet headers from the
parser, builds up to four 320-bit lookup keys per header from programmed templates in a
pipelined byte-select crossbar, sends them to the look-aside controller as 384-bit requests,
joins the out-of-order responses, and retires packets in arrival order as one merged result.
It sustains one packet every four cycles (300 Mpps) at 1.2 GHz against an 850 ns search round
trip. The block is one flat ASAP7 layout of about 50,000 cells and 17 SRAM macros.

![Placed layout](doc/placed.png)

The picture shows the placed block (cell density, 293.76 x 146.88 um): the five template
SRAMs on the south edge west of centre, the context store in the middle and the result banks
in the east half.

## Status

The block is not signed off. RTL, testbench, constraints and the layout through placement are
in place; the clock tree, routing, GDS and the whole sign-off run are the next work. Every
open item stands in `signoff/pending` with its figure.

The table below gives each target of the specification against the measured result, with the
run and commit that made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Throughput | 4.00 cycles per packet | 4.0000 | bench `test=workload`, 52c7eea |
| Header-to-first-request latency | 8 cycles | 7 | bench `test=workload`, 52c7eea |
| Setup at 1.2 GHz, SS, 5% OCV, 25 ps uncertainty | WNS >= 0 | placed, ideal clocks: see runs/ | runs/README.rst |
| Hold at FF, 8 ps uncertainty | >= 0 | not yet measured (no clock tree) | |
| Insertion delay | 350 ps | not yet measured | |
| Skew | 80 ps | not yet measured | |
| Hold buffers | 10% of cell area | not yet measured | |
| SLVT share | 35% of cells | 2.5% of synthesized cells | first synthesis, 52c7eea |
| Static IR drop per rail, SS | 3% | not yet measured by sign-off | |
| Cells | about 48,000 | 49,789 synthesized | first synthesis, 52c7eea |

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
| `runs/` | Run table and records |
| `tests/` | Test inputs of the project's own checks |

## Tools

The project needs the installed `signoff` command, which is the block's sign-off, and the
synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`.
Open tools (OpenROAD, KLayout, Verilator, Yosys, rumur) do the rest. The ASAP7 platform of
OpenROAD-flow-scripts is read from `$FLOW_HOME`.

## Use

The test command, which CI runs, is

    make ci

It runs the reference model's tests, the sign-off lock, design and bench checks, synthesis,
the layout through placement with its floorplan check and flow faults, equivalence of the
placed netlist with the RTL, and the early sign-off run on the placed DEF.

Other targets: `make synth`, `make layout`, `make picture`, `make model` (the Murphi models,
outside CI), `make test-model`.
