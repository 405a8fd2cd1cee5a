# ---------------------------------------------------------------------
# final.tcl
# Layout, netlist and parasitics of the routed partition
# ---------------------------------------------------------------------

set load_corners {slow typ fast}
set ::clock_tree_built 1
source flow/group/settings.tcl
source flow/common/load.tcl

# =====================================================================
# Layout and netlist
# =====================================================================
source flow/common/save.tcl
write_verilog -remove_cells $fill_cells $::env(STAGE_OUT).v

# The kit's cell layouts and the SRAM's are copied in unchanged. The SRAM
# layout names edge and corner cells of its bit array that it leaves
# empty.
write_layout_gds -tech $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt \
  -cells [list $::env(STDCELL_GDS) $::env(SRAM_GDS)] -allow_empty $sram_empty_cells \
  $::env(STAGE_OUT).gds

# =====================================================================
# Parasitics
# =====================================================================
# One extraction by the kit's nominal rules serves every corner
extract_parasitics
write_spef $::env(STAGE_OUT).spef
read_spef $::env(STAGE_OUT).spef

set report_stage final
source flow/group/report.tcl
