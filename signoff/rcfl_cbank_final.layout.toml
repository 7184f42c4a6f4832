# ==============================================================================
# rcfl_cbank_final.layout.toml: final layout of the count-bank partition
# ==============================================================================

[files]
synth = "build/flow_cbank_final/results/asap7/rcfl_cbank/base/1_2_yosys.v"
def   = "build/flow_cbank_final/results/asap7/rcfl_cbank/base/6_final.def"
gds   = "build/flow_cbank_final/results/asap7/rcfl_cbank/base/6_final.gds"

# ------------------------------------------------------------------------------
# Frame of release 1.1
# ------------------------------------------------------------------------------

# The final revision of release 1.1, routed and rebuilt by make start. Its
# pins are the base revision's, which make check-pins compares.
[frozen]
start  = "build/start/flow_cbank_final/results/asap7/rcfl_cbank/base/6_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "each release is laid out in the frame of release 1.1, whose ports, pins, pin order and outline the chip holds"
