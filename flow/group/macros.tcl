# ---------------------------------------------------------------------
# macros.tcl
# Placement of the four near-table SRAMs
# ---------------------------------------------------------------------

# The SRAMs stand in a column near the west edge of the core, which leaves
# the east side and the northeast corner to the far filter, the clock pin
# and the links. From south to north they are one SRAM with its pins up, a
# logic band, a pair back to back with pins down and up, a second logic
# band, and one SRAM with its pins down. Every pin edge so faces a band,
# where the table's merge logic is placed. Writer 0 of the local order is
# placed furthest north, next to link P.
#
# No signal layer crosses an SRAM upright, because the SRAM blocks Metal4
# and signals stop at Metal5. A channel between the column and the west
# edge therefore carries the wires between the two bands, such as the
# sample path from the inputs to the residual outputs, which would
# otherwise run round the column through the east side.

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
  error "macros: expected 4 instances of $sram_master, found [llength $srams]"
}

set core        [$block getCoreArea]
set core_left   [$core xMin]
set core_bottom [$core yMin]
set core_top    [$core yMax]
set site_dbu    [expr {round($site_width * $dbu)}]
set row_dbu     [expr {round($row_height * $dbu)}]
set master      [$db findMaster $sram_master]
set sram_height [$master getHeight]

# Macros sit on the row grid, so the cut rows end cleanly
proc row_floor {y} {
  global core_bottom row_dbu
  expr {$core_bottom + (($y - $core_bottom) / $row_dbu) * $row_dbu}
}
proc row_ceil {y} {
  global core_bottom row_dbu
  expr {$core_bottom + (($y - $core_bottom + $row_dbu - 1) / $row_dbu) * $row_dbu}
}

set gap_dbu     [expr {round($macro_pair_gap * $dbu)}]
set column_left [expr {$core_left + round($macro_west_channel / $site_width) * $site_dbu}]
set middle      [expr {($core_bottom + $core_top) / 2}]
set pair_bottom [row_floor [expr {$middle - $gap_dbu / 2 - $sram_height}]]
set slots [list \
  [list [row_floor [expr {$core_top - $sram_height}]] R0] \
  [list [row_ceil [expr {$pair_bottom + $sram_height + $gap_dbu}]] MX] \
  [list $pair_bottom R0] \
  [list $core_bottom MX] \
]

foreach name $srams slot $slots {
  lassign $slot y orient
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation $column_left $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %s %s at (%.2f %.2f) to (%.2f %.2f)" $name $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# =====================================================================
# Keep-outs
# =====================================================================
# Rows are cut around every macro, so no cell lands in its halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
