# ---------------------------------------------------------------------
# handoff_views.tcl
# Netlists and parasitics of a routed level for hand-off
# ---------------------------------------------------------------------

read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# =====================================================================
# Netlists
# =====================================================================
# Fill cells have no timing view and are left out of the netlist for
# timing and simulation. The netlist for LVS keeps every cell of the
# layout, with its supply pins connected.
set fillers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    lappend fillers [$master getName]
  }
}
write_verilog -remove_cells [lsort -unique $fillers] $::env(STAGE_OUT).v
write_verilog -include_pwr_gnd $::env(STAGE_OUT)_lvs.v

# =====================================================================
# Parasitics
# =====================================================================
# The kit's rules from its reference extractor are nominal only, so that
# one extraction is written under the name of every corner
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
foreach corner $::env(VIEW_CORNERS) {
  write_spef $::env(STAGE_OUT)_$corner.spef
}
