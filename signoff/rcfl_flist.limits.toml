# ==============================================================================
# rcfl_flist.limits.toml: free-list partition limits of the specification
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 38000                       # twice the planned 19,000 own cells

[limits]
ir_drop_pct = 1.5                   # partition's share of the 3% per rail

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 6.0

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.176              # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

# ------------------------------------------------------------------------------
# Outline frozen with the RTL: 320.166 x 112.590 um, 43% by the base netlist
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
min    = 36046.5
max    = 36048.5
