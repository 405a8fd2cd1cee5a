# ---------------------------------------------------------------------
# pdn.tcl
# Top level power grid with partition and SRAM joins
# ---------------------------------------------------------------------

# =====================================================================
# Supply nets
# =====================================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =====================================================================
# Core grid
# =====================================================================
# Rails on Metal1, upright straps on TopMetal1 over the strips and
# horizontal straps on TopMetal2 over the whole core
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width \
  -pitch $tm1_strap_pitch -offset [expr {$tm1_strap_pitch / 2}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_strap_width -spacing $tm2_strap_spacing \
  -pitch $tm2_strap_pitch -offset [expr {$tm2_strap_pitch / 2}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# =====================================================================
# Partitions
# =====================================================================
# Each partition brings its supply on TopMetal1 pins, which the TopMetal2
# straps cross
define_pdn_grid -name partitions -macro -cells "^$group_master\$" -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# =====================================================================
# Aligner SRAM
# =====================================================================
# Its supply pins run upright on Metal4. Metal5 straps cross them and are
# taken up by the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells "^$sram_master\$" -grid_over_boundary
add_pdn_stripe -grid sram -layer $macro_strap_layer -width $macro_strap_width \
  -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# =====================================================================
# Build
# =====================================================================
# The partitions' own TopMetal1 carries their supply pins. An obstruction
# over the partitions and their channels, lasting only while the grid is
# built, keeps the core TopMetal1 straps off them. One over the whole
# keep-out, halos included, stopped the straps 3 um short of the rows next
# to the array, whose rails were then fed from the ring alone and dropped
# 2.4% in the middle.
set array_box [list [expr {$array_x + $column_x(0)}] [expr {$array_y + $row_y(0)}] \
  [expr {$array_x + $column_x(1) + $group_width}] [expr {$array_y + $row_y(1) + $group_height}]]
set keep_off [create_obstruction -layer TopMetal1 -region $array_box]

pdngen

odb::dbObstruction_destroy $keep_off
