# ---------------------------------------------------------------------
# floorplan.tcl
# Outline, rows, tracks, macros, pins and scan swap of the partition
# ---------------------------------------------------------------------

source flow/group/settings.tcl
source flow/common/load.tcl
set_dont_use $dont_use_cells

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# =====================================================================
# Outline
# =====================================================================
# The core holds the macros and the routed standard cells at the planned
# utilization: every flip-flop counted at the size of its scan twin, and
# the sum raised by the growth from synthesis to the routed layout. The
# core is square, and the die adds the pin margins.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}

set site       [[$db findMaster sg13g2_inv_1] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set core_side [expr {sqrt($macro_area + $cell_area * $area_growth / $utilization)}]
set rows      [expr {int(ceil($core_side / $row_height))}]
set sites     [expr {int(ceil($core_side / $site_width))}]

initialize_floorplan -site $row_site -rows $rows -sites $sites \
  -core_space [list $core_margin_y $core_margin_y $core_margin_x $core_margin_x]

puts [format "floorplan: cells %.0f um2 with scan, macros %.0f um2, core %.2f x %.2f um" \
  $cell_area $macro_area [expr {$sites * $site_width}] [expr {$rows * $row_height}]]

# =====================================================================
# Tracks
# =====================================================================
# The kit's track file gives layer, direction, offset and pitch a line
set track_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/sg13g2_stdcell/tracks.info
set tracks {}
set channel [open $track_file]
foreach line [split [read $channel] "\n"] {
  if {[llength $line] == 4} {
    lassign $line layer direction offset pitch
    dict set tracks $layer $direction [list $offset $pitch]
  }
}
close $channel

dict for {layer directions} $tracks {
  lassign [dict get $directions X] x_offset x_pitch
  lassign [dict get $directions Y] y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# =====================================================================
# Macros and pins
# =====================================================================
source flow/group/macros.tcl
source flow/group/pins.tcl

# =====================================================================
# Scan
# =====================================================================
source flow/common/scan_swap.tcl

source flow/common/save.tcl
