# ---------------------------------------------------------------------
# congestion_report.tcl
# Global route overflow by area of the top level
# ---------------------------------------------------------------------

# Overflow over the adjusted capacity, summed from the congestion report
# by the area that each gcell lies in. Over the partitions the top routes
# on TopMetal1 alone, so their share is that layer's. The SRAM's pin
# channel is the box above its halo, to the channel's depth.
set partition_boxes {}
set sram_boxes {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[[$inst getMaster] getName] eq $group_master} {
    lappend partition_boxes $corners
  } elseif {[[$inst getMaster] getName] eq $sram_master} {
    lassign $corners x0 y0 x1 y1
    set halo [expr {round($macro_halo * $dbu)}]
    lappend sram_boxes [list [expr {$x0 - $halo}] [expr {$y1 + $halo}] [expr {$x1 + $halo}] \
      [expr {$y1 + round($sram_pin_channel * $dbu)}]]
  }
}
set halo [expr {round($group_halo * $dbu)}]
set array_box [list \
  [expr {[::tcl::mathfunc::min {*}[lmap box $partition_boxes {lindex $box 0}]] - $halo}] \
  [expr {[::tcl::mathfunc::min {*}[lmap box $partition_boxes {lindex $box 1}]] - $halo}] \
  [expr {[::tcl::mathfunc::max {*}[lmap box $partition_boxes {lindex $box 2}]] + $halo}] \
  [expr {[::tcl::mathfunc::max {*}[lmap box $partition_boxes {lindex $box 3}]] + $halo}]]

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

proc congestion_area {x y} {
  global partition_boxes sram_boxes array_box
  foreach box $partition_boxes {
    if {[inside $x $y $box]} { return "over the partitions" }
  }
  if {[inside $x $y $array_box]} { return "channels and halo" }
  foreach box $sram_boxes {
    if {[inside $x $y $box]} { return "SRAM pin channel" }
  }
  return "strips"
}

set congestion_areas {"over the partitions" "channels and halo" "SRAM pin channel" "strips"}
foreach area $congestion_areas {
  foreach direction {Horizontal Vertical} {
    set edges($area,$direction) 0
    set tracks($area,$direction) 0
  }
}
set direction ""
set overflow  0
set channel [open $reports/route_congestion.rpt]
foreach line [split [read $channel] "\n"] {
  regexp {^violation type: (\w+) congestion} $line -> direction
  regexp {congestion:(\d+)} $line -> overflow
  if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    set area [congestion_area [expr {($x0 + $x1) / 2 * $dbu}] [expr {($y0 + $y1) / 2 * $dbu}]]
    incr edges($area,$direction)
    incr tracks($area,$direction) $overflow
  }
}
close $channel

set summary [open $reports/route_congestion_areas.rpt w]
puts $summary [format "%-22s %-10s %12s %12s" area direction gcell_edges overflow]
foreach area $congestion_areas {
  foreach direction {Horizontal Vertical} {
    set line [format "%-22s %-10s %12d %12d" $area [string tolower $direction] \
      $edges($area,$direction) $tracks($area,$direction)]
    puts $summary $line
    puts "congestion: $line"
  }
}
close $summary
