# ---------------------------------------------------------------------
# sram_limits.tcl
# Load limit of the aligner SRAM's outputs
# ---------------------------------------------------------------------

# The SRAM's Liberty gives its outputs no max_capacitance, but their delay
# tables end at 64 fF, and the sign-off holds each output to the end of
# its table. Without the limit the repairs left the read data bits up to
# 112 fF on the routed top.
set sram_outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master"] \
  -filter "direction == output"]
if {![llength $sram_outputs]} {
  error "sram_limits: no output pin of $sram_master"
}
set_max_capacitance $sram_output_cap $sram_outputs
