# Galliwasp-KGU, faster speed grade: the core clock at 1.4 GHz
#
# The specification's limits with the core period of the faster grade.
# Port budgets keep the share of the period that the specification gives
# at 1.2 GHz (330 and 420 ps of 833 ps); the ring, scan shift, uncertainty,
# insertion cap, corners and outline are unchanged. The macro power that
# the drop check assumes scales with the clock (3.0 and 1.5 mW at 1.2 GHz).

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
# with the specification's macro power scaled from 1.2 to 1.4 GHz
[power]
corner                      = "SS"
macro_mw.fakeram_256x128    = 3.5
macro_mw.fakeregfile_128x64 = 1.75

# ---------------------------------------------------------------------------
# Clocks: SS 0.63 V 100 C for setup, FF for hold, 5% OCV by default
# ---------------------------------------------------------------------------

# Scan shift runs every clock at 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# 1.4 GHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.714
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# ---------------------------------------------------------------------------
# Port budgets, functional mode; each applies to its interface both ways
# ---------------------------------------------------------------------------

# 330 ps of 833 ps at 1.2 GHz
[[timing.port]]
name      = "hdr_*"
modes     = ["func"]
input_ns  = [0.0, 0.283]
output_ns = [0.0, 0.283]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# 420 ps of 833 ps at 1.2 GHz
[[timing.port]]
name      = "req_*"
modes     = ["func"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "rsp_*"
modes     = ["func"]
input_ns  = [0.0, 0.360]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "res_*"
modes     = ["func"]
input_ns  = [0.0, 0.283]
output_ns = [0.0, 0.283]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Register ring, on ring_clk, unchanged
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

# One packet every four cycles where the round trip allows it
[[goal]]
figure = "bench_cycles_per_packet"
max    = 4.0

# Last header beat to first request, in cycles of the core clock, the largest of any run
[[goal]]
figure = "bench_max_latency_cycles"
max    = 8

# ---------------------------------------------------------------------------
# Outline, unchanged from the 1.2 GHz grade
# ---------------------------------------------------------------------------

# Die of 293.76 x 146.88 um (2:1)
[[goal]]
figure = "die_area_um2"
min    = 43147.4
max    = 43147.5
