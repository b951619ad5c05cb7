# Galliwasp-KGU: the specification's limits

kind = "block"
kit  = "asap7"

# Planned size is about 48,000 cells; this ceiling is twice that
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Static IR drop is judged at the slow corner, where the targets stand,
# with the macro power that the specification assumes
[power]
corner                      = "SS"
macro_mw.fakeram_256x128    = 3.0
macro_mw.fakeregfile_128x64 = 1.5

# ---------------------------------------------------------------------------
# Clocks: SS 0.63 V 100 C for setup, FF for hold, 5% OCV by default
# ---------------------------------------------------------------------------

# Scan shift runs every clock at 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# ---------------------------------------------------------------------------
# Port budgets, functional mode; each applies to its interface both ways
# ---------------------------------------------------------------------------

[[timing.port]]
name      = "hdr_*"
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "req_*"
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "rsp_*"
modes     = ["func"]
input_ns  = [0.0, 0.420]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "res_*"
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Register ring, on ring_clk
[[timing.port]]
name      = "ring_in_*"
modes     = ["func"]
input_ns  = [0.0, 4.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 4.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Clocks, resets and scan, in every mode; budgets elsewhere are the design's
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ---------------------------------------------------------------------------
# Goals from the testbench's sustained workload
# ---------------------------------------------------------------------------

# One packet every four cycles (300 Mpps)
[[goal]]
figure = "bench_cycles_per_packet"
max    = 4.0

# Last header beat to first request, the largest of any run
[[goal]]
figure = "bench_max_latency_cycles"
max    = 8

# ---------------------------------------------------------------------------
# Outline, frozen with the RTL
# ---------------------------------------------------------------------------

# Die of 293.76 x 146.88 um (2:1), drawn at 48% utilization from the frozen netlist
[[goal]]
figure = "die_area_um2"
min    = 43147.4
max    = 43147.5
