# ---------------------------------------------------------------------
# final_views.tcl
# Netlist and parasitics of a routed level
# ---------------------------------------------------------------------

read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# =====================================================================
# Netlist
# =====================================================================
# Fill cells have no timing view and are left out
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    lappend fillers [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $fillers] $::env(STAGE_OUT).v

# =====================================================================
# Parasitics
# =====================================================================
# The kit's nominal rules, as the partition's parasitics
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $::env(STAGE_OUT).spef
