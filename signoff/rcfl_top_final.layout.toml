# ==============================================================================
# rcfl_top_final.layout.toml: final layout of the top level
# ==============================================================================

[files]
synth = "build/flow_final_top/synth/rcfl_top.v"
def   = "build/eco_top_final/results/asap7/rcfl_top/base/6_final.def"
gds   = "build/eco_top_final/results/asap7/rcfl_top/base/6_final.gds"

# ------------------------------------------------------------------------------
# Release 1.1's routed final top, changed on its spare cells alone
# ------------------------------------------------------------------------------

# CONTROL bit 2 is made on the spare cells of the final top that release 1.1
# signed off. That layout kept the base revision's outline and pins, and make
# check-pins still compares the final pins with the base revision's.
[frozen]
start  = "build/start/flow_top_final/results/asap7/rcfl_top/base/6_final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M7", "V6"]
reason = "CONTROL bit 2 is made on spare cells of release 1.1's routed final top, and the chip keeps every base mask, M7 and V6"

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
