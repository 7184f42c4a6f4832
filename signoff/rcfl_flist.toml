# ==============================================================================
# rcfl_flist.toml: sign-off of the free-list partition
# ==============================================================================

include = "signoff/rcfl_flist.limits.toml"
design  = "designs/rcfl_flist.json"

[files]
synth = "build/flow_flist/synth/rcfl_flist.v"
def   = "build/flow_flist/results/asap7/rcfl_flist/base/6_final.def"
gds   = "build/flow_flist/results/asap7/rcfl_flist/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rcfl_flist.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rcfl_flist.shift.sdc"]

# ------------------------------------------------------------------------------
# Tied-off pins and scan
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["rel_pool"]
reason = "pool of each released ID, a pin of the final revision that the base revision ties low"

[[allow]]
what   = "unread_input"
names  = ["free_pool"]
reason = "pool of each freed ID, a pin of the final revision that the base revision does not read"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after global placement, where the RTL leaves the scan inputs unread and ties the scan outputs low"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# The bench tests the partition inside the top, so it needs the model of
# the count banks' memory too.
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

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

# Power without the memories at most 90% of release 1.2's, 6.166 mW in
# release run f03
[[goal]]
figure = "power_less_memories_mw"
value  = "power_mw - macro_power_mw"
max    = 5.549
