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
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]
