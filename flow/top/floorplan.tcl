# ---------------------------------------------------------------------
# floorplan.tcl
# Top level die, partition array and aligner SRAM
# ---------------------------------------------------------------------

source flow/top/settings.tcl
source flow/common/load.tcl

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
foreach library [$db getLibs] {
  set site [$library findSite $row_site]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# =====================================================================
# Areas from the netlist
# =====================================================================
# Flip-flops count at the size of their scan twins, which the swap after
# the floorplan puts in
set groups {}
set srams {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $group_master} {
    lappend groups $inst
    continue
  }
  if {[$master getName] eq $sram_master} {
    lappend srams $inst
    continue
  }
  set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
    set master $twin
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {[llength $groups] != 4 || [llength $srams] != 1} {
  error "floorplan: expected four $group_master and one $sram_master, found [llength $groups] and [llength $srams]"
}
set sram [lindex $srams 0]

set group_width  [expr {double([[[lindex $groups 0] getMaster] getWidth]) / $dbu}]
set group_height [expr {double([[[lindex $groups 0] getMaster] getHeight]) / $dbu}]
set sram_width   [expr {double([[$sram getMaster] getWidth]) / $dbu}]
set sram_height  [expr {double([[$sram getMaster] getHeight]) / $dbu}]
set sram_area    [expr {$sram_width * $sram_height}]

# =====================================================================
# Die size
# =====================================================================
# The array keep-out holds the four partitions, the channels between them
# and a halo around the outside. The strips around it take the top's cells
# after repair and the aligner SRAM at the top's utilization.
#
# The partitions stand on the site and row grid, with the halo rounded up
# and each channel rounded down to the grid.
set column_x(0)  [expr {ceil($group_halo / $site_width) * $site_width}]
set column_x(1)  [expr {floor(($column_x(0) + $group_width + $group_channel) / $site_width) * $site_width}]
set row_y(0)     [expr {ceil($group_halo / $row_height) * $row_height}]
set row_y(1)     [expr {floor(($row_y(0) + $group_height + $group_channel) / $row_height) * $row_height}]
set array_width  [expr {ceil(($column_x(1) + $group_width + $group_halo) / $site_width) * $site_width}]
set array_height [expr {ceil(($row_y(1) + $group_height + $group_halo) / $row_height) * $row_height}]

# The partitions bring all their signal pins but the clock and the links
# on their R0 south edge, which faces the south or the north strip, so the
# array reaches the core's east and west edges and there are no side
# strips. The utilization counts the core outside the partitions' box
# grown by the halo, which is a little smaller than the keep-out above
# with its rounding to the grid.
set counted_array [expr {($column_x(1) + $group_width - $column_x(0) + 2 * $group_halo)
                       * ($row_y(1) + $group_height - $row_y(0) + 2 * $group_halo)}]
set strip_area  [expr {($cell_area * $area_growth + $sram_area) / $utilization}]
set strip_depth [expr {($strip_area + $counted_array) / $array_width - $array_height}]

# Each strip takes a share of that depth in proportion to what it holds:
# the north strip its modules' cells, the south strip the rest of the
# cells and the SRAM with its halo and pin channel. The south strip holds
# at least the SRAM and its pin channel, and the north strip takes what
# is left.
source flow/top/strips.tcl
set north_area [cell_area [strip_cells $north_modules]]
set south_area [expr {$cell_area - $north_area}]
set sram_block [expr {($sram_width + 2 * $macro_halo) * ($sram_height + $sram_pin_channel)}]
set demand(north) [expr {$north_area * $area_growth}]
set demand(south) [expr {$south_area * $area_growth + $sram_block}]
set depth(south) [expr {$strip_depth * $demand(south) / ($demand(south) + $demand(north))}]
set depth(south) [expr {max(round($depth(south) / $row_height), ceil(($sram_height + $sram_pin_channel) / $row_height)) * $row_height}]
set depth(north) [expr {round(($strip_depth - $depth(south)) / $row_height) * $row_height}]
foreach side {south north} {
  set fill($side) [expr {$demand($side) / ($depth($side) * $array_width)}]
}

set core_width  $array_width
set core_height [expr {$array_height + $depth(south) + $depth(north)}]
set margin_x    [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y    [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]
set die_area    [expr {$die_width * $die_height / 1e6}]
set aspect      [expr {max($die_width, $die_height) / min($die_width, $die_height)}]

puts [format "floorplan: partition %.2f x %.2f um, top cells %.0f um2 with scan, SRAM %.0f um2" \
  $group_width $group_height $cell_area $sram_area]
puts [format "floorplan: cells %.0f um2 north, %.0f um2 south, strips %.2f um deep in all" \
  $north_area $south_area $strip_depth]
puts [format "floorplan: strips south %.2f um (%.0f%% held), north %.2f um (%.0f%% held)" \
  $depth(south) [expr {100 * $fill(south)}] $depth(north) [expr {100 * $fill(north)}]]
puts [format "floorplan: die %.2f x %.2f um, %.3f mm2, aspect ratio %.3f" \
  $die_width $die_height $die_area $aspect]
if {$aspect > $max_aspect_ratio || $die_area > $max_die_area_mm2} {
  error "floorplan: the die is outside the aspect ratio or area limit"
}

initialize_floorplan -site $row_site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# =====================================================================
# Tracks
# =====================================================================
# The kit's track file gives layer, direction, offset and pitch a line
set track_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/sg13g2_stdcell/tracks.info
set track_lines [open $track_file]
foreach line [split [read $track_lines] "\n"] {
  if {[llength $line] == 4} {
    lassign $line layer direction offset pitch
    dict set tracks $layer $direction [list $offset $pitch]
  }
}
close $track_lines
dict for {layer directions} $tracks {
  lassign [dict get $directions X] x_offset x_pitch
  lassign [dict get $directions Y] y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# =====================================================================
# Partition array
# =====================================================================
# Each partition's clock pin, in the middle of its R0 east edge, faces the
# vertical centre channel
set array_x $margin_x
set array_y [expr {$margin_y + $depth(south)}]
foreach {name column row orientation} $group_slots {
  place_macro -macro_name $name -orientation $orientation -exact \
    -location [list [expr {$array_x + $column_x($column)}] [expr {$array_y + $row_y($row)}]]
}

# One keep-out over the partitions, the channels and the halo around them
create_blockage -region [list $array_x $array_y \
  [expr {$array_x + $array_width}] [expr {$array_y + $array_height}]]

# =====================================================================
# Aligner SRAM
# =====================================================================
# The SRAM sits at the east end of the south strip with its pin edge
# facing the aligner logic and the array. The southwest corner is left to
# the write-stream inputs, the clock and reset pins and the first H-tree
# buffer: with the SRAM there, their wires crossed it on Metal5 and
# overflowed above it. A column of rows east of the SRAM takes part of
# the aligner logic, which crowded the pin channel when the SRAM stood in
# the corner.
set sram_name [$sram getName]
set sram_x    [expr {$margin_x + floor(($core_width - $sram_width - $sram_east_column) / $site_width) * $site_width}]
set sram_y    $margin_y
set sram_top  [expr {$sram_y + $sram_height}]
set sram_west [expr {$sram_x - $macro_halo}]
set sram_east [expr {$sram_x + $sram_width + $macro_halo}]
place_macro -macro_name $sram_name -location [list $sram_x $sram_y] \
  -orientation $sram_orientation -exact
create_blockage -inst $sram_name -region [list $sram_west $sram_y $sram_east [expr {$sram_top + $macro_halo}]]

# Cells in the pin channel are held to a lower density, so that the
# router can fan out the SRAM's pins
create_blockage -inst $sram_name -max_density $sram_pin_density -region [list \
  $sram_west [expr {$sram_top + $macro_halo}] $sram_east [expr {$sram_top + $sram_pin_channel}]]

foreach inst [concat $groups $sram] {
  $inst setPlacementStatus FIRM
}

# No rows under the blocks, in their halos or in the channels
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set array_dbu [lmap value [list $array_x $array_y [expr {$array_x + $array_width}] \
  [expr {$array_y + $array_height}]] {expr {round($value * $dbu)}}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= [lindex $array_dbu 0] && [$box yMin] >= [lindex $array_dbu 1]
      && [$box xMax] <= [lindex $array_dbu 2] && [$box yMax] <= [lindex $array_dbu 3]} {
    odb::dbRow_destroy $row
  }
}

# =====================================================================
# Pins, scan cells and power grid
# =====================================================================
source flow/top/pins.tcl
source flow/common/scan_swap.tcl
source flow/top/pdn.tcl

report_design_area
source flow/common/save.tcl
