# ---------------------------------------------------------------------
# handoff_views.tcl
# Netlists of a routed level for hand-off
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
