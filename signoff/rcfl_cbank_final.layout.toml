# ==============================================================================
# rcfl_cbank_final.layout.toml: final layout of the count-bank partition
# ==============================================================================

[files]
synth = "build/flow_cbank_final/results/asap7/rcfl_cbank/base/1_2_yosys.v"
def   = "build/flow_cbank_final/results/asap7/rcfl_cbank/base/6_final.def"
gds   = "build/flow_cbank_final/results/asap7/rcfl_cbank/base/6_final.gds"

# ------------------------------------------------------------------------------
# Outline and pins of the base revision
# ------------------------------------------------------------------------------

# The base revision's routed database, as its DEF, which sign-off's OpenROAD
# sessions read in place of the layout tool's own database.
[frozen]
start  = "build/flow_cbank/results/asap7/rcfl_cbank/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the final revision is laid out in the base revision's frame, with the same outline and pins"
