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
