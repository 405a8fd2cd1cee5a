# ---------------------------------------------------------------------
# report_place.tcl
# Timing and area of a placed design
# ---------------------------------------------------------------------

# Timing is read at the slow corner with the mode's derates and
# uncertainty, on wires estimated from the placement and ideal clocks
set reports $::env(STAGE_REPORTS)
file mkdir $reports
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 30 -sort_by_slack -format end > $reports/place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 \
  > $reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt
check_setup -verbose > $reports/place_check_setup.rpt

# Utilization counts the standard cells over the core less the macros
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set summary [open $reports/place_summary.rpt w]
if {[info exists slack_before_repair]} {
  puts $summary [format "before setup repair %8.3f ns" $slack_before_repair]
}
puts $summary [format "worst setup slack   %8.3f ns" [sta::worst_slack -max]]
puts $summary [format "total negative      %8.3f ns" [sta::total_negative_slack -max]]
puts $summary [format "cells               %8d" $cells]
puts $summary [format "cell area           %8.0f um2" $cell_area]
puts $summary [format "macro area          %8.0f um2" $macro_area]
puts $summary [format "core area           %8.0f um2" $core_area]
puts $summary [format "utilization         %8.1f %%" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
close $summary

puts [exec cat $reports/place_summary.rpt]
