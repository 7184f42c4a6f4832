# ==============================================================================
# rcfl_top.func.sdc: top level, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

set core_period     1176.0
set register_period 10000.0

create_clock -name clk     -period $core_period     [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 35.0 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold   8.0 [get_clocks {clk reg_clk}]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan is off in functional mode: the reset synchronizers drive the resets and
# the scan muxes pass functional data.
set_case_analysis 0 [get_ports scan_mode]
# Scan enable is held low with scan_mode in functional mode.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Boundary
# ------------------------------------------------------------------------------

set_load 5.0 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

# Requests cross from reg_clk to clk through a two-flop synchronizer, with
# address and data held by the protocol, so the crossing is bounded to one core
# period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Done and read data return to reg_clk the same way, under the same bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold between the asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold between the asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside     [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# Dequeue and completion (north, egress scheduler)
set north_inputs  [get_ports {deq_valid[*] deq_id[*] deq_pool[*] cmp_valid[*]}]
set north_outputs [get_ports {deq_ready[*]}]
set_input_delay  {*}$core_outside -max 470.0 $north_inputs
set_input_delay  {*}$core_outside -min 0.0   $north_inputs
set_output_delay {*}$core_outside -max 470.0 $north_outputs
set_output_delay {*}$core_outside -min 0.0   $north_outputs

# Set and allocation (south, ingress)
set south_inputs  [get_ports {set_valid[*] set_id[*] set_count[*] alloc_valid[*] alloc_pool[*]}]
set south_outputs [get_ports {set_ready[*] alloc_ready[*] alloc_rsp_valid[*] alloc_rsp_id[*] alloc_rsp_deny[*]}]
set_input_delay  {*}$core_outside -max 590.0 $south_inputs
set_input_delay  {*}$core_outside -min 0.0   $south_inputs
set_output_delay {*}$core_outside -max 590.0 $south_outputs
set_output_delay {*}$core_outside -min 0.0   $south_outputs

# Resets (west)
set_input_delay {*}$core_outside     -max 0.0    [get_ports rst_n]
set_input_delay {*}$core_outside     -min 0.0    [get_ports rst_n]
set_input_delay {*}$register_outside -max 4000.0 [get_ports reg_rst_n]
set_input_delay {*}$register_outside -min 0.0    [get_ports reg_rst_n]

# rst_n is asserted asynchronously and released through the core's reset
# synchronizer, so it is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# reg_rst_n is released through the register front end's own synchronizer, so
# it is bounded to one register-clock period.
set_max_delay $register_period -ignore_clock_latency -from [get_ports reg_rst_n]
# Layout keeps the resets' hold check, since shift mode times both resets as
# tester inputs.
if {![info exists ::layout_keeps_reset_hold]} {
  # An asynchronous reset has no hold relation to the clock that it resets.
  set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
}

# Register port (west, reg_clk)
set register_inputs  [get_ports {reg_req reg_wr reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$register_outside -max 4000.0 $register_inputs
set_input_delay  {*}$register_outside -min 0.0    $register_inputs
set_output_delay {*}$register_outside -max 4000.0 $register_outputs
set_output_delay {*}$register_outside -min 0.0    $register_outputs

# Scan (west): chains 0 to 14 on clk, chain 15 on reg_clk. In functional
# mode the chains carry no data, and their ports get the north edge's budget,
# the tightest on the core clock.
set scan_budget 470.0
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_outside     -max $scan_budget $core_scan_inputs
set_input_delay  {*}$core_outside     -min 0.0          $core_scan_inputs
set_output_delay {*}$core_outside     -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside     -min 0.0          $core_scan_outputs
set_input_delay  {*}$register_outside -max $scan_budget [get_ports {scan_in[15]}]
set_input_delay  {*}$register_outside -min 0.0          [get_ports {scan_in[15]}]
set_output_delay {*}$register_outside -max $scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$register_outside -min 0.0          [get_ports {scan_out[15]}]
