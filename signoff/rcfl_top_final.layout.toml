# ==============================================================================
# rcfl_top_final.layout.toml: final layout of the top level
# ==============================================================================

[files]
synth = "build/flow_final_top/synth/rcfl_top.v"
def   = "build/flow_top_final/results/asap7/rcfl_top/base/6_final.def"
gds   = "build/flow_top_final/results/asap7/rcfl_top/base/6_final.gds"

# ------------------------------------------------------------------------------
# Frame of release 1.1
# ------------------------------------------------------------------------------

# The final revision of release 1.1, routed and rebuilt by make start. Its
# pins are the base revision's, which make check-pins compares.
[frozen]
start  = "build/start/flow_top_final/results/asap7/rcfl_top/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "each release is laid out in the frame of release 1.1, whose ports, pins, pin order and outline the chip holds"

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
