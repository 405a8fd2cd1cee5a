# ---------------------------------------------------------------------
# ftc_top.func.sdc
# Functional mode constraints of the top level
# ---------------------------------------------------------------------

set core_period   6.666
set fabric_period 12.5

# =====================================================================
# Clocks
# =====================================================================
create_clock -name core_clk   -period $core_period   [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# =====================================================================
# Mode
# =====================================================================
# Functional mode holds the test mode and the shift enable low
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# =====================================================================
# Derates
# =====================================================================
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# =====================================================================
# Drivers and loads
# =====================================================================
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# =====================================================================
# core_clk interface
# =====================================================================
# ADC samples
set_input_delay  {*}$core_outside -max 2.5 [get_ports adc_*]
set_input_delay  {*}$core_outside -min 0.0 [get_ports adc_*]

# Write stream
set_input_delay  {*}$core_outside -max 3.4 [get_ports wr_*]
set_input_delay  {*}$core_outside -min 0.0 [get_ports wr_*]

# Residuals
set_output_delay {*}$core_outside -max 2.8 [get_ports res_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports res_*]

# =====================================================================
# fabric_clk interface
# =====================================================================
# AHB-Lite slave
set ahb_inputs  [get_ports ahb_* -filter "direction == input"]
set ahb_outputs [get_ports ahb_* -filter "direction == output"]
set_input_delay  {*}$fabric_outside -max 5.0 $ahb_inputs
set_input_delay  {*}$fabric_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 6.0 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# =====================================================================
# Scan ports
# =====================================================================
# The chain ports carry shift data only, and the limits give them no
# functional budget. Functional mode holds scan_en low, so no register
# takes scan_in, and nothing outside reads scan_out. Their paths have no
# hold check, and the shift mode times them against their clocks. The
# outputs are bounded by one core period. The inputs are bounded by 3.5 ns,
# so that the chain inputs of the partitions arrive within their budget
# of 2.0 ns after the mean clock arrival of about 1.8 ns, with 0.3 ns in
# hand: bounded by a period, one took 4.2 ns (run K2).
set_max_delay 3.5 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay $core_period -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# =====================================================================
# Resets
# =====================================================================
# Both resets are asynchronous pins that reach only their synchronizers and
# distribution stages here, so their release is bounded by one core period
# and has no hold check
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# =====================================================================
# Crossings
# =====================================================================
# The clocks are asynchronous. The request flag enters a two-stage
# synchronizer, and the held address, write data and direction are taken
# only after the synchronized request, so each path is bounded by one core
# period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# The acknowledge flag and the core reset status enter two-stage
# synchronizers, and the returned read data and response are taken only
# after the synchronized acknowledge, so the same bound holds
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
