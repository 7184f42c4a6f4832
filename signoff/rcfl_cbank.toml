# ==============================================================================
# rcfl_cbank.toml: sign-off of the count-bank partition
# ==============================================================================

include = "signoff/rcfl_cbank.limits.toml"
design  = "designs/rcfl_cbank.json"

[files]
synth = "build/flow_cbank/synth/rcfl_cbank.v"
def   = "build/flow_cbank/results/asap7/rcfl_cbank/base/6_final.def"
gds   = "build/flow_cbank/results/asap7/rcfl_cbank/base/6_final.gds"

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
# Macros
# ------------------------------------------------------------------------------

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
