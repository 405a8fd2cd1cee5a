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

# =====================================================================
# Port budgets
# =====================================================================
# The budgets count from the mean clock arrival at the registers. Every
# port path is flop to flop across the boundary, with 6.666 - 0.19 =
# 6.476 ns of it shared between the partition and its surroundings.
#
# Ports on the west edge (R0) face a strip of the top. The transport
# register there launches in about 0.5 ns, and its wire crosses the strip
# and the 40 um channel in about 0.8 ns with repeaters. An input keeps
# 2.0 ns outside, which leaves 4.48 ns from the pin to the first register.
# An output keeps 2.0 ns for the same wire and the top register's setup,
# which leaves 4.48 ns from the clock to the pin.
#
# The link ports join two partitions across a 40 um channel, and a
# register sits at the pin on both sides. The two halves add up to
# 2 x (6.666 - 3.3 - 0.19) = 6.35 ns, which leaves 0.12 ns for the
# channel. Each half needs under 1 ns.
#
# The two ends of a link hang on different arms of the clock tree. At the
# fast corner the uncommon path is about 1.4 ns, so 5% variation on each
# side, the 0.08 ns tap mismatch and the spread of the leaves let the
# neighbour's data arrive up to 0.3 ns before the mean arrival here. The
# link inputs carry that as a negative minimum, so the hold delay of the
# link lands inside the partition.
#
# Inputs from the top's registers take no credit for its clock-to-output
# time at the minimum.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set top_inputs [get_ports {
  core_rst_n adc_data* adc_valid wr_bits* wr_present* wr_phase* wr_valid
  cfg_adapt cfg_near_step* cfg_far_step* cfg_req cfg_write cfg_space
  cfg_addr* cfg_wdata* lnk_p_present lnk_q_present
}]
set top_outputs [get_ports {
  res_data* cfg_ack cfg_error cfg_rdata* cfg_clear_done cfg_drained
}]
set link_inputs  [get_ports {lnk_p_field_in* lnk_p_res_in* lnk_q_field_in* lnk_q_res_in*}]
set link_outputs [get_ports {lnk_p_field_out* lnk_p_res_out* lnk_q_field_out* lnk_q_res_out*}]

set_input_delay  {*}$outside -max  2.0 $top_inputs
set_input_delay  {*}$outside -min  0.0 $top_inputs
set_output_delay {*}$outside -max  2.0 $top_outputs
set_output_delay {*}$outside -min  0.0 $top_outputs

set_input_delay  {*}$outside -max  3.3 $link_inputs
set_input_delay  {*}$outside -min -0.3 $link_inputs
set_output_delay {*}$outside -max  3.3 $link_outputs
set_output_delay {*}$outside -min  0.0 $link_outputs

# Scan ports are timed as top ports, though only the chain's last
# register reaches scan_out in this mode
set_input_delay  {*}$outside -max  2.0 [get_ports {scan_in* scan_rst_n}]
set_input_delay  {*}$outside -min  0.0 [get_ports {scan_in* scan_rst_n}]
set_output_delay {*}$outside -max  2.0 [get_ports scan_out*]
set_output_delay {*}$outside -min  0.0 [get_ports scan_out*]
