# ---------------------------------------------------------------------
# pdn.tcl
# Power grid of the partition
# ---------------------------------------------------------------------

source flow/group/settings.tcl
source flow/common/load.tcl

# =====================================================================
# Supply nets
# =====================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =====================================================================
# Core grid
# =====================================================================
# Metal1 rails under the rows, tied straight up to TopMetal1 straps that
# are the partition's supply pins. The top joins them from TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width \
  -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# =====================================================================
# SRAM grid
# =====================================================================
# The SRAM supply pins run upright on Metal4. Metal5 straps across each
# SRAM reach them and the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer $macro_strap_layer -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram -layers [list Metal4 $macro_strap_layer]
add_pdn_connect -grid sram -layers [list $macro_strap_layer $strap_layer]

pdngen

source flow/common/save.tcl
