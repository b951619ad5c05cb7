# ============================================================================
# galliwasp_kgu_gated.toml
# Sign-off of release 2.1, macro clocks gated by access
# ============================================================================

include = "signoff/galliwasp_kgu.limits.toml"
design  = "design.json"

[files]
synth = "build/release-2.1/synth/galliwasp_kgu.v"
def   = "build/release-2.1/spares/layout/final.def"
gds   = "build/release-2.1/spares/layout/final.gds"

# ----------------------------------------------------------------------------
# Release 2.0's outline and pins, so that the chip takes the block in place
# ----------------------------------------------------------------------------

[frozen]
start  = "releases/2.0/interface.def"
keep   = ["pins", "pin_order", "outline"]

# ----------------------------------------------------------------------------
# Goals of the power recovery
# ----------------------------------------------------------------------------

# Release 1.3 drew 162.5 mW on the workload
[[goal]]
figure = "power_mw"
max    = 110.0

# Logic, the power without the macros' own, no more than release 1.3's
[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"
max    = 33.2

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.010

# ----------------------------------------------------------------------------
# Faults of the macro clock gates
# ----------------------------------------------------------------------------

[[fault]]
patch = "tests/cases/faults/macro_gate_late.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/write_gated_by_read.patch"
fails = "bench"

# A gate left open changes no function, so the testbench passes it; the
# count of edges at each macro clock pin against its accesses fails it
[[fault]]
patch   = "tests/cases/faults/macro_gate_open.patch"
command = "make macro-activity"
says    = "FAIL result_bank_0_0 wclk"

# Faults of the token engine and the head timer
[[fault]]
patch = "tests/cases/faults/start_pace_four.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/timer_after_words.patch"
fails = "bench"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's models OR new data into the old word; these overwrite it
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Scan, added by the layout flow
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# ----------------------------------------------------------------------------
# Port budgets of the design's own choosing
# ----------------------------------------------------------------------------

# Shift mode keeps the functional budgets on the functional ports, so that one
# set of port delays serves both modes at the 100 MHz test clock
[[timing.port]]
name      = "hdr_*"
modes     = ["shift"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name      = "req_*"
modes     = ["shift"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name      = "rsp_*"
modes     = ["shift"]
input_ns  = [0.0, 0.420]

[[timing.port]]
name      = "res_*"
modes     = ["shift"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name      = "ring_in_*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]

[[timing.port]]
name      = "ring_out_*"
modes     = ["shift"]
output_ns = [0.0, 4.5]

# Scan ports: 2 ns each way leaves the tester 8 ns of its 10 ns shift cycle
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# In functional mode the scan ports carry no data, and take the result port's
# budget so that the last flip-flop of each chain stays timed
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]

# ----------------------------------------------------------------------------
# Power, from the sustained workload
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# ----------------------------------------------------------------------------
# Clock-domain crossings between clk and ring_clk
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.first_stage"]
modes  = ["func"]
reason = "the core reset pin is asynchronous and enters its two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring.u_ring_reset_sync.first_stage", "u_ring.u_cfg_reset_sync.first_stage"]
modes  = ["func"]
reason = "the ring reset pin is asynchronous and enters one synchronizer on ring_clk and one on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.u_node.req_toggle", "u_ring.u_core.ack_toggle"]
reason = "two-phase handshake of the ring handover; each toggle changes once per line"

[[crossing]]
scheme = "synchroniser"
from   = ["u_join.drop_count_gray", "u_join.timeout_count_gray"]
reason = "the counts step by at most one per clk cycle in Gray code, so one bit changes at a time"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_node.hold_data", "u_ring.u_node.hold_address", "u_ring.u_node.hold_word", "u_ring.u_node.hold_kind"]
reason = "the hold line is stable from the request toggle until the acknowledge returns, and the core loads it only after the synchronized toggle has changed"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup"]
reason = "lockup latch between the clk flops and the ring_clk tail of a scan chain"

[[allow]]
what   = "constant_output"
names  = ["req_data[381]", "req_data[382]", "req_data[383]"]
reason = "the request's top three bits are reserved and sent as zero, as the interface specification states"
