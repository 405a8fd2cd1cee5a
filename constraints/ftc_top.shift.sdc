# ---------------------------------------------------------------------
# ftc_top.shift.sdc
# Scan shift mode constraints of the top level
# ---------------------------------------------------------------------

set shift_period 40.0
set core_period  6.666

# =====================================================================
# Clocks
# =====================================================================
create_clock -name core_clk   -period $shift_period [get_ports core_clk]
create_clock -name fabric_clk -period $shift_period [get_ports fabric_clk]

set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# =====================================================================
# Mode
# =====================================================================
# Shift mode holds the test mode and the shift enable high, so every reset
# comes straight from its pin and every register takes its scan input
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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
# Scan chains 0 to 10 hold core registers
set core_inputs  [get_ports {adc_* wr_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_outputs [get_ports {res_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay  {*}$core_outside -max 10.0 $core_inputs
set_input_delay  {*}$core_outside -min 0.0  $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0  $core_outputs

# =====================================================================
# fabric_clk interface
# =====================================================================
# Scan chain 11 holds the fabric registers
set fabric_inputs  [get_ports {ahb_* scan_in[11]} -filter "direction == input"]
set fabric_outputs [get_ports {ahb_* scan_out[11]} -filter "direction == output"]
set_input_delay  {*}$fabric_outside -max 10.0 $fabric_inputs
set_input_delay  {*}$fabric_outside -min 0.0  $fabric_inputs
set_output_delay {*}$fabric_outside -max 10.0 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0.0  $fabric_outputs

# =====================================================================
# Resets
# =====================================================================
# With the synchronizers bypassed each reset pin drives its registers
# directly, and like every port of this mode each has 10 ns in against
# the clock of its registers, for recovery and removal
set_input_delay {*}$core_outside   -max 10.0 [get_ports core_rst_n]
set_input_delay {*}$core_outside   -min 0.0  [get_ports core_rst_n]
set_input_delay {*}$fabric_outside -max 10.0 [get_ports fabric_rst_n]
set_input_delay {*}$fabric_outside -min 0.0  [get_ports fabric_rst_n]

# =====================================================================
# Crossings
# =====================================================================
# No chain mixes the clocks, which stay independent pins in this mode.
# The functional crossings keep their one-period bound and have no hold
# check, as in the functional mode.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
