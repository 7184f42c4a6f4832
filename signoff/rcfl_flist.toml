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
