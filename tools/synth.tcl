# ---------------------------------------------------------------------
# synth.tcl
# gatesyn synthesis of one level at the slow corner
# ---------------------------------------------------------------------

set top       $env(SYNTH_TOP)
set sources   $env(SYNTH_RTL)
set sdc       $env(SYNTH_SDC)
set out       $env(SYNTH_OUT)
set blackbox  [expr {[info exists env(SYNTH_BLACKBOX)] ? $env(SYNTH_BLACKBOX) : ""}]

# =====================================================================
# Libraries
# =====================================================================
# The standard cells come first, because the first Liberty sets the units
read_liberty $env(STDCELL_LIB_SLOW)
read_liberty $env(SRAM_LIB_SLOW)
read_lef -tech $env(TECH_LEF)
read_lef -library [list $env(STDCELL_LEF) $env(SRAM_LEF)]

set_thread_count $env(THREADS)

# Scan flops come from the swap after the floorplan, delay cells only from
# hold repair, and the clock gate only where the RTL instantiates it
set_dont_use {
  sg13g2_sdf*
  sg13g2_dlygate*
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_dlh*
  sg13g2_dll*
  sg13g2_ebufn*
  sg13g2_einvn*
  sg13g2_sighold
  sg13g2_antennanp
  sg13g2_dfrbp_2
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# =====================================================================
# Design rules
# =====================================================================
# Registers keep their names and polarity, so that the sign-off RTL check
# and the equivalence check can pair them with the source
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# =====================================================================
# Read and constrain
# =====================================================================
if {$blackbox ne ""} {
  read_rtl -top $top -blackbox $blackbox $sources
} else {
  read_rtl -top $top $sources
}
read_sdc -read_dir $env(SDC_INCLUDE_DIR) $sdc

# =====================================================================
# Synthesize
# =====================================================================
synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/netlist.v

# Reference for the equivalence check against the RTL
write_reference -findings $out/reference.findings $out/reference.v
