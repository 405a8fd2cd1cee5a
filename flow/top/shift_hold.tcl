# ---------------------------------------------------------------------
# shift_hold.tcl
# Shift paths opened to the hold repair
# ---------------------------------------------------------------------

# The functional mode holds scan_en at 0 and gives the chain ports no hold
# check, which hides every shift path from the repair. For the repair
# alone the case analysis is lifted and the chain ports get the shift
# mode's minimum of 0 against the clocks of their chains. scan_en has no
# input delay, so its own paths stay untimed.
proc open_shift_paths {} {
  global core_scan_in core_scan_out fabric_scan_in fabric_scan_out
  unset_case_analysis [get_ports scan_en]
  unset_path_exceptions -hold -from [get_ports scan_in*]
  unset_path_exceptions -hold -to [get_ports scan_out*]
  set core_outside   [at_mean_arrival core_clk]
  set fabric_outside [at_mean_arrival fabric_clk]
  set_input_delay  {*}$core_outside   -min 0.0 [get_ports $core_scan_in]
  set_output_delay {*}$core_outside   -min 0.0 [get_ports $core_scan_out]
  set_input_delay  {*}$fabric_outside -min 0.0 [get_ports $fabric_scan_in]
  set_output_delay {*}$fabric_outside -min 0.0 [get_ports $fabric_scan_out]
}

proc close_shift_paths {} {
  set_case_analysis 0 [get_ports scan_en]
}
