# ==============================================================================
# rcfl_top_final.layout.toml: final layout of the top level
# ==============================================================================

[files]
synth = "build/flow_top_final/results/asap7/rcfl_top/base/1_2_yosys.v"
def   = "build/flow_top_final/results/asap7/rcfl_top/base/6_final.def"
gds   = "build/flow_top_final/results/asap7/rcfl_top/base/6_final.gds"

# ------------------------------------------------------------------------------
# Outline and pins of the base revision
# ------------------------------------------------------------------------------

# The base revision's routed database, as its DEF, which sign-off's OpenROAD
# sessions read in place of the layout tool's own database.
[frozen]
start  = "build/flow_top/results/asap7/rcfl_top/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the final revision is laid out in the base revision's frame, with the same outline and pins"

# ------------------------------------------------------------------------------
# Partitions, as the routed views of their final revision
# ------------------------------------------------------------------------------

[[macro]]
name = "rcfl_cbank"
lef  = "build/flow_cbank_final/results/asap7/rcfl_cbank/base/rcfl_cbank.lef"
gds  = "build/flow_cbank_final/results/asap7/rcfl_cbank/base/6_final.gds"
lib  = { slow = "build/flow_cbank_final/results/asap7/rcfl_cbank/base/rcfl_cbank_slow.lib", typical = "build/flow_cbank_final/results/asap7/rcfl_cbank/base/rcfl_cbank_typical.lib", fast = "build/flow_cbank_final/results/asap7/rcfl_cbank/base/rcfl_cbank_fast.lib" }

[[macro]]
name = "rcfl_flist"
lef  = "build/flow_flist_final/results/asap7/rcfl_flist/base/rcfl_flist.lef"
gds  = "build/flow_flist_final/results/asap7/rcfl_flist/base/6_final.gds"
lib  = { slow = "build/flow_flist_final/results/asap7/rcfl_flist/base/rcfl_flist_slow.lib", typical = "build/flow_flist_final/results/asap7/rcfl_flist/base/rcfl_flist_typical.lib", fast = "build/flow_flist_final/results/asap7/rcfl_flist/base/rcfl_flist_fast.lib" }
