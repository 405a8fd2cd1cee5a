# ---------------------------------------------------------------------
# ftc_group.shift.sdc
# Scan shift constraints of the channel-group partition
# ---------------------------------------------------------------------

# =====================================================================
# Clock
# =====================================================================
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.19 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# =====================================================================
# Mode
# =====================================================================
# Shift mode selects scan_rst_n for every register reset
set_case_analysis 1 [get_ports scan_mode]
# Shift mode selects the scan data input of every scan flop
set_case_analysis 1 [get_ports scan_en]

# =====================================================================
# Variation
# =====================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# =====================================================================
# Drivers and loads
# =====================================================================
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# =====================================================================
# Port budgets
# =====================================================================
# Every port keeps 10 ns of the 40 ns shift period outside. The chain
# ports pass straight through the top to its own ports, which have 10 ns
# outside, so they keep that and the top's wires, plus 0.3 ns, outside.
# The residuals may change up to 0.3 ns before the mean arrival here, as
# in the functional mode (specification, section 13).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set clocked_inputs [get_ports {
  core_rst_n adc_data* adc_valid wr_bits* wr_present* wr_phase* wr_valid
  cfg_adapt cfg_near_step* cfg_far_step* cfg_req cfg_write cfg_space
  cfg_addr* cfg_wdata* lnk_p_present lnk_q_present
  lnk_p_field_in* lnk_p_res_in* lnk_q_field_in* lnk_q_res_in*
}]

set_input_delay  {*}$outside -max 10.0 $clocked_inputs
set_input_delay  {*}$outside -min  0.0 $clocked_inputs
set_input_delay  {*}$outside -max 14.0 [get_ports scan_in*]
set_input_delay  {*}$outside -min  0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min  0.0 [all_outputs]
set_output_delay {*}$outside -max 13.3 [get_ports scan_out*]
set_output_delay {*}$outside -min -0.3 [get_ports res_data*]

# =====================================================================
# Test reset
# =====================================================================
# scan_rst_n comes straight from the top's asynchronous reset pin and is
# held released while the chains shift. Its release is bounded by one core
# period to every register, and it has no hold requirement to the clock.
set_max_delay 6.666 -ignore_clock_latency -from [get_ports scan_rst_n]
# Asynchronous release, see the bound above
set_false_path -hold -from [get_ports scan_rst_n]
