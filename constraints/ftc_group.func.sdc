# ---------------------------------------------------------------------
# ftc_group.func.sdc
# Functional-mode constraints of the channel-group partition
# ---------------------------------------------------------------------

# =====================================================================
# Clock
# =====================================================================
create_clock -name core_clk -period 6.666 [get_ports core_clk]
set_clock_uncertainty -setup 0.19 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# =====================================================================
# Mode
# =====================================================================
# Functional mode holds the scan shift and the test reset bypass off
set_case_analysis 0 [get_ports scan_mode]
# Functional mode selects the functional data input of every scan flop
set_case_analysis 0 [get_ports scan_en]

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

# A link output drives its wire across the channel, which the top leaves
# unbuffered, and the neighbour's pin. With the 20 fF of the other ports
# its driver came out at the smallest buffer, whose slew broke the limit
# on the routed top, so it is timed with 80 fF.
set_load 0.080 [get_ports {lnk_p_field_out* lnk_p_res_out* lnk_q_field_out* lnk_q_res_out*}]

# =====================================================================
# Port budgets
# =====================================================================
# The budgets count from the mean clock arrival at the registers. Every
# port path is flop to flop across the boundary, with 6.666 - 0.19 =
# 6.476 ns of it shared between the partition and its surroundings. Each
# port group's maximum is the top's share in flat timing of the routed
# top at the slow corner plus 0.3 ns, rounded up to 0.1 ns, and its
# minimum the top's earliest arrival at the fast corner less 0.05 ns,
# rounded down (specification, section 13). The shares were measured on
# run H17. The write stream's and the reset's minima were measured again
# on run E2, whose top clocks its two strips together, and the register
# access inputs' and the scan outputs' maxima are the largest shares over
# runs E3, E7 and E8, three routed tops of the same clocking.
#
# The link ports join two partitions across a 40 um channel, and a
# register sits at the pin on both sides. The two ends hang on different
# arms of the clock tree, so the neighbour's data may arrive up to 0.3 ns
# before the mean arrival here, and the link's hold delay lands inside
# the partition.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set samples      [get_ports {adc_data* adc_valid}]
set write_stream [get_ports {wr_bits* wr_phase* wr_valid}]
set static       [get_ports {wr_present* lnk_p_present lnk_q_present}]
set access_in    [get_ports {cfg_adapt cfg_near_step* cfg_far_step* cfg_req cfg_write cfg_space cfg_addr* cfg_wdata*}]
set access_out   [get_ports {cfg_ack cfg_error cfg_rdata* cfg_clear_done cfg_drained}]
set residuals    [get_ports res_data*]
set link_inputs  [get_ports {lnk_p_field_in* lnk_p_res_in* lnk_q_field_in* lnk_q_res_in*}]
set link_outputs [get_ports {lnk_p_field_out* lnk_p_res_out* lnk_q_field_out* lnk_q_res_out*}]

set_input_delay  {*}$outside -max  4.2 $samples
set_input_delay  {*}$outside -min  0.0 $samples
set_input_delay  {*}$outside -max  4.0 $write_stream
set_input_delay  {*}$outside -min  0.0 $write_stream
set_input_delay  {*}$outside -max  2.0 $static
set_input_delay  {*}$outside -min  0.0 $static
set_input_delay  {*}$outside -max  1.6 [get_ports core_rst_n]
set_input_delay  {*}$outside -min -0.1 [get_ports core_rst_n]
set_input_delay  {*}$outside -max  5.3 $access_in
set_input_delay  {*}$outside -min  0.0 $access_in
set_output_delay {*}$outside -max  3.7 $access_out
set_output_delay {*}$outside -min -0.2 $access_out
set_output_delay {*}$outside -max  2.1 $residuals
set_output_delay {*}$outside -min -0.3 $residuals

set_input_delay  {*}$outside -max  3.3 $link_inputs
set_input_delay  {*}$outside -min -0.3 $link_inputs
set_output_delay {*}$outside -max  3.3 $link_outputs
set_output_delay {*}$outside -min  0.0 $link_outputs

# Scan ports are timed as top ports, though only the chain's last
# register reaches scan_out in this mode
set_input_delay  {*}$outside -max  2.0 [get_ports {scan_in* scan_rst_n}]
set_input_delay  {*}$outside -min  0.0 [get_ports {scan_in* scan_rst_n}]
set_output_delay {*}$outside -max  2.9 [get_ports scan_out*]
set_output_delay {*}$outside -min  0.0 [get_ports scan_out*]
