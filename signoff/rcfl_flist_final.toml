# ==============================================================================
# rcfl_flist_final.toml: sign-off of the final revision
# ==============================================================================
include = ["signoff/rcfl_flist.limits.toml", "signoff/rcfl_flist_final.layout.toml"]
design  = "designs/rcfl_flist_final.json"

[[mode]]
name = "func"
sdc  = ["constraints/rcfl_flist.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rcfl_flist.shift.sdc"]

# ------------------------------------------------------------------------------
# Tied-off pins and scan
# ------------------------------------------------------------------------------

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
model = ["build/final/models/fakeram_256x128.v"]

# The bench tests the partition inside the top, so it needs the model of
# the count banks' memory too.
[[macro]]
name  = "fakeregfile_128x64"
model = ["build/final/models/fakeregfile_128x64.v"]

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
# Targets of the final revision
# ------------------------------------------------------------------------------

# The final netlist must fit the frozen outline within the specification's
# utilization limit, routed as well as at the floorplan.
[[goal]]
figure = "utilisation_pct"
max    = 48.0

# Power without the memories at most 90% of release 1.2's, 6.638 mW in
# release run f03
[[goal]]
figure = "power_less_memories_mw"
value  = "power_mw - macro_power_mw"
max    = 5.974
