# ==============================================================================
# rcfl_top.limits.toml: top-level limits of the specification
# ==============================================================================

kind  = "block"
kit   = "asap7"
cells = 18000                       # twice the planned 9,000 own cells

[limits]
ir_drop_pct = 1.5                   # top's share of the 3% per rail

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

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

[[timing.clock]]
name           = "reg_clk"
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# ------------------------------------------------------------------------------
# North edge: dequeue and completion ports
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "deq_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name      = "cmp_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]

# ------------------------------------------------------------------------------
# South edge: set and allocation ports
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "set_*"
modes     = ["func"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name      = "alloc_*"
modes     = ["func"]
input_ns  = [0.0, 0.590]
output_ns = [0.0, 0.590]

# ------------------------------------------------------------------------------
# West edge: register port and scan
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "reg_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# functional ports during shift are driven and observed by the tester
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# Drivers and loads of every port
# ------------------------------------------------------------------------------

[[timing.port]]
name    = "*"
modes   = ["func", "shift"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ------------------------------------------------------------------------------
# Throughput, from the workload run
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_decrements_per_cycle"
min    = 8.0

[[goal]]
figure = "bench_sets_per_cycle"
min    = 4.0

[[goal]]
figure = "bench_allocations_per_cycle"
min    = 4.0

# ------------------------------------------------------------------------------
# Outline frozen with the RTL: 333.396 x 279.990 um, around the partitions
# ------------------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
min    = 93346.5
max    = 93348.5
