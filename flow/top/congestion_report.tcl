# ---------------------------------------------------------------------
# congestion_report.tcl
# Global route overflow by area of the top level
# ---------------------------------------------------------------------

# Overflow over the adjusted capacity, summed from the congestion report
# by the area that each gcell lies in. Over the partitions the top routes
# on TopMetal1 alone, so their share is that layer's. The SRAM's pin
# channel is the box above its halo, to the channel's depth. Reads the
# partitions' and the array's boxes of route.tcl.
set sram_boxes {}
set sram_halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  lappend sram_boxes [list [expr {[$box xMin] - $sram_halo}] [expr {[$box yMax] + $sram_halo}] \
    [expr {[$box xMax] + $sram_halo}] [expr {[$box yMax] + round($sram_pin_channel * $dbu)}]]
}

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
# Every marker must give its direction, overflow and box, so that a
# report of another form stops the stage instead of summing to zero
set direction ""
set overflow  ""
set markers   0
set counted   0
set channel [open $reports/route_congestion.rpt]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^violation type: } $line]} {
    incr markers
    set direction ""
    set overflow  ""
    regexp {^violation type: (Horizontal|Vertical) congestion$} $line -> direction
  }
  regexp {congestion:(\d+)} $line -> overflow
  if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    if {$direction eq "" || $overflow eq ""} {
      error "congestion_report: marker $markers has no direction or overflow before its box"
    }
    set area [congestion_area [expr {($x0 + $x1) / 2 * $dbu}] [expr {($y0 + $y1) / 2 * $dbu}]]
    incr edges($area,$direction)
    incr tracks($area,$direction) $overflow
    incr counted
  }
}
close $channel
if {$counted != $markers} {
  error "congestion_report: $counted of $markers markers read"
}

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
