# ---------------------------------------------------------------------
# resize.tcl
# Drivers upsized in place on the routed ECO
# ---------------------------------------------------------------------

# Each cell of ahb_upsize takes its new master at its own place. Fill
# cells under the wider outline give way, and any other cell there stops
# the stage, so no other cell moves. The cells' nets are routed again,
# and the free sites are filled once more.
set ::clock_tree_built 1
source flow/top/settings.tcl
source flow/recovery/settings.tcl
source flow/recovery/procs.tcl
source flow/top/corners.tcl
source $::env(ECO_HOOKS)
source $::env(CLOCK_HOOKS)
source flow/eco/settings.tcl
source $::env(ECO_SETTINGS)
set reports $::env(STAGE_REPORTS)
file mkdir $reports
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source flow/top/route_capacity.tcl

# =====================================================================
# Sizes
# =====================================================================
# A wider cell keeps its left edge where the row is free to its right,
# and grows to the left, keeping its right edge, where only that side is
proc blockers {inst outline} {
  set found {}
  foreach other [$::block getInsts] {
    set box [$other getBBox]
    if {$other ne $inst && [$outline xMin] < [$box xMax] && [$box xMin] < [$outline xMax]
        && [$outline yMin] < [$box yMax] && [$box yMin] < [$outline yMax]} {
      lappend found $other
    }
  }
  return $found
}

set resized {}
set shifted {}
set fill_removed 0
foreach {name master_name} $ahb_upsize {
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "resize: no cell $name or master $master_name"
  }
  set old [[$inst getMaster] getName]
  lassign [$inst getLocation] x y
  set growth [expr {[$master getWidth] - [[$inst getMaster] getWidth]}]
  set placed 0
  foreach left [list $x [expr {$x - $growth}]] {
    set outline [odb::Rect]
    $outline init $left $y [expr {$left + [$master getWidth]}] [expr {$y + [$master getHeight]}]
    set others [blockers $inst $outline]
    if {[llength [lmap other $others {expr {[[$other getMaster] isFiller] ? [continue] : $other}}]]} continue
    foreach other $others {
      odb::dbInst_destroy $other
      incr fill_removed
    }
    $inst swapMaster $master
    $inst setLocation $left $y
    if {$left != $x} {
      lappend shifted $name
    }
    set placed 1
    break
  }
  if {!$placed} {
    error "resize: $master_name at $name would overlap another cell on either side"
  }
  lappend resized [list $name $old $master_name [expr {$left == $x ? "in place" : "grown to the left"}]]
  puts "resize: $name $old -> $master_name"
}
filler_placement $fill_cells
global_connect
check_placement

# =====================================================================
# Routing
# =====================================================================
set nets [changed_nets [lmap change $resized {lindex $change 0}]]
puts "resize: [llength $nets] nets routed again, $fill_removed fill cells removed"
set antenna_faults [route_again $nets]
if {$::markers_left} {
  error "resize: $::markers_left routing markers left"
}
finish_detailed_route
check_placement

source flow/common/save.tcl

set channel [open $reports/resize.rpt w]
foreach change $resized {
  puts $channel [join $change "  "]
}
puts $channel [format "grown left %6d" [llength $shifted]]
puts $channel [format "rerouted   %6d" [llength $nets]]
puts $channel [format "antenna    %6d" $antenna_faults]
close $channel
