# ==============================================================================
# rcfl_cbank.func.sdc: count-bank partition, functional mode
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

# The register files have only a typical view, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# ------------------------------------------------------------------------------
# Interfaces, 70% of the period outside the partition
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget  [expr {0.7 * $period}]

# Request lanes and credits (north)
set request_inputs [get_ports {req_valid[*] req_set[*] req_value[*] req_pool[*] req_lid[*]}]
set_input_delay  {*}$outside -max $budget $request_inputs
set_input_delay  {*}$outside -min 0.0     $request_inputs
set_output_delay {*}$outside -max $budget [get_ports {credit[*]}]
set_output_delay {*}$outside -min 0.0     [get_ports {credit[*]}]

# Free channels (south)
set free_outputs [get_ports {free_valid[*] free_lid[*] free_pool[*]}]
set_output_delay {*}$outside -max $budget $free_outputs
set_output_delay {*}$outside -min 0.0     $free_outputs
set_input_delay  {*}$outside -max $budget [get_ports {free_credit[*]}]
set_input_delay  {*}$outside -min 0.0     [get_ports {free_credit[*]}]

# Reset, control and status (south)
set control_inputs [get_ports {rst par_invert}]
set status_outputs [get_ports {err_underflow[*] err_set_busy[*] err_parity[*] init_done}]
set_input_delay  {*}$outside -max $budget $control_inputs
set_input_delay  {*}$outside -min 0.0     $control_inputs
set_output_delay {*}$outside -max $budget $status_outputs
set_output_delay {*}$outside -min 0.0     $status_outputs

# Scan (west and east)
set_input_delay  {*}$outside -max $budget [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0     [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0     [get_ports {scan_out[*]}]
