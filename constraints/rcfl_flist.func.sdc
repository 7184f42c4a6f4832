# ==============================================================================
# rcfl_flist.func.sdc: free-list partition, functional mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

set period 1176.0

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35.0 [get_clocks clk]
set_clock_uncertainty -hold   8.0 [get_clocks clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan shift is off in functional mode, so the scan muxes pass functional data.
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

# The spill memories have only a typical view, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ------------------------------------------------------------------------------
# Interfaces, 70% of the period outside the partition
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget  [expr {0.7 * $period}]

# Free channels from the count banks (north)
set free_inputs [get_ports {free_valid[*] free_lid[*] free_pool[*]}]
set_input_delay  {*}$outside -max $budget $free_inputs
set_input_delay  {*}$outside -min 0.0     $free_inputs
set_output_delay {*}$outside -max $budget [get_ports {free_credit[*]}]
set_output_delay {*}$outside -min 0.0     [get_ports {free_credit[*]}]

# Issue and completion pulses (north)
set_input_delay  {*}$outside -max $budget [get_ports {issue[*] cmp[*]}]
set_input_delay  {*}$outside -min 0.0     [get_ports {issue[*] cmp[*]}]

# Allocation and release (south)
set allocation_outputs [get_ports {alloc_rsp_valid[*] alloc_rsp_id[*] rel_valid[*] rel_pool[*]}]
set_input_delay  {*}$outside -max $budget [get_ports {alloc_req[*]}]
set_input_delay  {*}$outside -min 0.0     [get_ports {alloc_req[*]}]
set_output_delay {*}$outside -max $budget $allocation_outputs
set_output_delay {*}$outside -min 0.0     $allocation_outputs

# Reset, control and status (south)
set control_inputs [get_ports {rst par_invert}]
set status_outputs [get_ports {fence_full[*] err_parity[*] init_done}]
set_input_delay  {*}$outside -max $budget $control_inputs
set_input_delay  {*}$outside -min 0.0     $control_inputs
set_output_delay {*}$outside -max $budget $status_outputs
set_output_delay {*}$outside -min 0.0     $status_outputs

# Scan (west and east)
set_input_delay  {*}$outside -max $budget [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0     [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0     [get_ports {scan_out[*]}]
