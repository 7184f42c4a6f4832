# ==============================================================================
# rcfl_top.toml: sign-off of the top level
# ==============================================================================

include = "signoff/rcfl_top.limits.toml"
design  = "designs/rcfl_top.json"

[files]
synth = "build/flow_top/synth/rcfl_top.v"
def   = "build/flow_top/results/asap7/rcfl_top/base/6_final.def"
gds   = "build/flow_top/results/asap7/rcfl_top/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rcfl_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rcfl_top.shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

# The partitions, as their routed views
[[macro]]
name = "rcfl_cbank"
lef  = "build/flow_cbank/results/asap7/rcfl_cbank/base/rcfl_cbank.lef"
gds  = "build/flow_cbank/results/asap7/rcfl_cbank/base/6_final.gds"
lib  = { slow = "build/flow_cbank/results/asap7/rcfl_cbank/base/rcfl_cbank_slow.lib", typical = "build/flow_cbank/results/asap7/rcfl_cbank/base/rcfl_cbank_typical.lib", fast = "build/flow_cbank/results/asap7/rcfl_cbank/base/rcfl_cbank_fast.lib" }

[[macro]]
name = "rcfl_flist"
lef  = "build/flow_flist/results/asap7/rcfl_flist/base/rcfl_flist.lef"
gds  = "build/flow_flist/results/asap7/rcfl_flist/base/6_final.gds"
lib  = { slow = "build/flow_flist/results/asap7/rcfl_flist/base/rcfl_flist_slow.lib", typical = "build/flow_flist/results/asap7/rcfl_flist/base/rcfl_flist_typical.lib", fast = "build/flow_flist/results/asap7/rcfl_flist/base/rcfl_flist_fast.lib" }

# ------------------------------------------------------------------------------
# Power: the steady window of the workload run
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "steady_start_ns"
to_ns    = "steady_end_ns"
