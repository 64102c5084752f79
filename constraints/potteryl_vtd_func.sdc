# ============================================================================
# potteryl_vtd_func.sdc : functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period 6.45 [get_ports clk]
create_clock -name pclk -period 25.0 [get_ports pclk]

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]
# Functional mode: resets and clock gates under functional control
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {meas_data[*] meas_valid}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

# ----------------------------------------------------------------------------
# clk: samples, turnaround word, measurement stream
# ----------------------------------------------------------------------------
set samples [get_ports {sample_data[*] sample_valid}]
set_input_delay {*}$core -max 2.6 $samples
set_input_delay {*}$core -min 0.0 $samples

set turnaround [get_ports {turn_rate[*] turn_valid}]
set_output_delay {*}$core -max 2.9 $turnaround
set_output_delay {*}$core -min 0.0 $turnaround

set_input_delay {*}$core -max 3.2 [get_ports meas_ready]
set_input_delay {*}$core -min 0.0 [get_ports meas_ready]
set measurements [get_ports {meas_data[*] meas_valid}]
set_output_delay {*}$core -max 3.2 $measurements
set_output_delay {*}$core -min 0.0 $measurements

# Scan chains 0 to 14 on clk
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core -max 3.2 $core_scan_in
set_input_delay  {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 3.2 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out

# ----------------------------------------------------------------------------
# pclk: APB3 slave
# ----------------------------------------------------------------------------
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr[*] apb_wdata[*]}]
set_input_delay {*}$apb -max 11.0 $apb_inputs
set_input_delay {*}$apb -min 0.0  $apb_inputs

set apb_outputs [get_ports {apb_rdata[*] apb_ready apb_slverr}]
set_output_delay {*}$apb -max 11.0 $apb_outputs
set_output_delay {*}$apb -min 0.0  $apb_outputs

# Scan chain 15 on pclk
set_input_delay  {*}$apb -max 11.0 [get_ports {scan_in[15]}]
set_input_delay  {*}$apb -min 0.0  [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max 11.0 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0.0  [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# rst_n asserts at any time and is released through the core reset synchronizer, so only its delay is bounded
set_max_delay -ignore_clock_latency 6.45 -from [get_ports rst_n]
# rst_n has no hold relation to any clock edge
set_false_path -hold -from [get_ports rst_n]
# presetn asserts at any time and is released through the APB reset synchronizer, so only its delay is bounded
set_max_delay -ignore_clock_latency 6.45 -from [get_ports presetn]
# presetn has no hold relation to any clock edge
set_false_path -hold -from [get_ports presetn]

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------
# The clocks are asynchronous; every crossing ends in a two-stage synchronizer or on handshake data held stable until acknowledged, so the delay is bounded to one core period
set_max_delay -ignore_clock_latency 6.45 -from [get_clocks clk] -to [get_clocks pclk]
# No hold relation exists between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The clocks are asynchronous; every crossing ends in a two-stage synchronizer or on handshake data held stable until acknowledged, so the delay is bounded to one core period
set_max_delay -ignore_clock_latency 6.45 -from [get_clocks pclk] -to [get_clocks clk]
# No hold relation exists between the asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
