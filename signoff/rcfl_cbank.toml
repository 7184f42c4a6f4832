# ==============================================================================
# rcfl_cbank.toml: sign-off of the count-bank partition
# ==============================================================================

include = "signoff/rcfl_cbank.limits.toml"
design  = "designs/rcfl_cbank.json"

[files]
synth = "build/flow_cbank/synth/rcfl_cbank.v"
def   = "build/flow_cbank/results/asap7/rcfl_cbank/base/6_final.def"
gds   = "build/flow_cbank/results/asap7/rcfl_cbank/base/6_final.gds"

# Release 1.1's routed layout, rebuilt by make start
[frozen]
start  = "build/start/flow_cbank/results/asap7/rcfl_cbank/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "each release is laid out in the frame of release 1.1, whose ports, pins, pin order and outline the chip holds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rcfl_cbank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rcfl_cbank.shift.sdc"]

# ------------------------------------------------------------------------------
# Tied-off pins and scan
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["free_pool"]
reason = "pool of each freed ID, a pin of the final revision that the base revision ties low"

[[allow]]
what   = "unread_input"
names  = ["req_pool"]
reason = "pool of each request, a pin of the final revision that the base revision does not read"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after global placement, where the RTL leaves the scan inputs unread and ties the scan outputs low"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# The bench tests the partition inside the top, so it needs the model of
# the free list's memory too.
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# ------------------------------------------------------------------------------
# Partition pins: 70% of the period outside, as the top's budget gives
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.8232]
output_ns = [0.0, 0.8232]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 7.0]
output_ns = [0.0, 7.0]

[[timing.port]]
name    = "*"
modes   = ["func", "shift"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ------------------------------------------------------------------------------
# Power: the steady window of the workload run
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "steady_start_ns"
to_ns    = "steady_end_ns"

# ------------------------------------------------------------------------------
# Power less the memories
# ------------------------------------------------------------------------------

# Release 1.2, run record f03: 41.621 - 34.893 = 6.728 mW
[[goal]]
figure = "power_less_memories_mw"
value  = "power_mw - macro_power_mw"
max    = 6.054                      # 90% of release 1.2's
