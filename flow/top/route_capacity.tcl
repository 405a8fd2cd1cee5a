# ---------------------------------------------------------------------
# route_capacity.tcl
# Global-route capacity of the layers and of the die's margins
# ---------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Partitions, and the array's box grown by the halo, in database units
set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $group_master} continue
  set box [$inst getBBox]
  lappend partition_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set halo [expr {round($group_halo * $dbu)}]
set array_box [list \
  [expr {[::tcl::mathfunc::min {*}[lmap box $partition_boxes {lindex $box 0}]] - $halo}] \
  [expr {[::tcl::mathfunc::min {*}[lmap box $partition_boxes {lindex $box 1}]] - $halo}] \
  [expr {[::tcl::mathfunc::max {*}[lmap box $partition_boxes {lindex $box 2}]] + $halo}] \
  [expr {[::tcl::mathfunc::max {*}[lmap box $partition_boxes {lindex $box 3}]] + $halo}]]

# The die's margins east and west of the array hold the supply ring and,
# at the north end of the east margin, 34 of the AHB-Lite and scan pins,
# which reach the north strip within 60 um. Left open, the margins took 83
# nets between the strips around the array, up to 4.9 mm long where the
# way over the array is 2.2 mm, and the input behind one of them broke its
# slew limit (run K4). The global route takes their capacity away, which
# sends most such nets over the array on TopMetal1, but it does not forbid
# the margins: 82 nets still had wires there in run F7. Hard obstructions
# left the router too few tracks around the northern partitions.
set die   [$block getDieArea]
set core  [$block getCoreArea]
lassign $array_box - array_y0 - array_y1
foreach {x0 x1} [list [$die xMin] [$core xMin] [$core xMax] [$die xMax]] {
  foreach layer $margin_layers {
    set_global_routing_region_adjustment [list [expr {$x0 / double($dbu)}] [expr {$array_y0 / double($dbu)}] \
      [expr {$x1 / double($dbu)}] [expr {$array_y1 / double($dbu)}]] -layer $layer -adjustment 1.0
  }
}
