# ==============================================================================
# rcfl_flist_final.layout.toml: final layout of the free-list partition
# ==============================================================================

[files]
synth = "build/flow_flist_final/results/asap7/rcfl_flist/base/1_2_yosys.v"
def   = "build/flow_flist_final/results/asap7/rcfl_flist/base/6_final.def"
gds   = "build/flow_flist_final/results/asap7/rcfl_flist/base/6_final.gds"

# ------------------------------------------------------------------------------
# Outline and pins of the base revision
# ------------------------------------------------------------------------------

# The base revision's routed database, as its DEF, which sign-off's OpenROAD
# sessions read in place of the layout tool's own database.
[frozen]
start  = "build/flow_flist/results/asap7/rcfl_flist/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the final revision is laid out in the base revision's frame, with the same outline and pins"
