# ---------------------------------------------------------------------
# extract.tcl
# Extraction of a routed top by sign-off's extractor and rules
# ---------------------------------------------------------------------

# Reads EXTRACT_LEFS and EXTRACT_DEF and writes EXTRACT_SPEF with the
# kit's extraction rules, nominal only, as sign-off extracts. The
# recovery reads it at each corner with sign-off's capacitance scale.
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
