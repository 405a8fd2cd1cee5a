# ---------------------------------------------------------------------
# report_timing.tcl
# Slack, limits and area of a top level stage
# ---------------------------------------------------------------------

# Reads report_stage. Setup and hold are read at the slow and fast
# corners on the parasitics that the stage last estimated or extracted.
set reports $::env(STAGE_REPORTS)
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -sort_by_slack -fields {slew cap fanout} \
    -digits 3 > $reports/${report_stage}_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -sort_by_slack -fields {slew cap fanout} \
    -digits 3 > $reports/${report_stage}_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${report_stage}_limits.rpt

# Area counts the standard cells over the core less the blocks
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
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set summary [open $reports/${report_stage}_summary.rpt w]
foreach corner {slow fast} {
  puts $summary [format "%-5s setup WNS %8.3f ns  TNS %9.3f ns  hold WNS %8.3f ns  TNS %9.3f ns" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
puts $summary [format "cells               %8d" $cells]
puts $summary [format "cell area           %8.0f um2" $cell_area]
puts $summary [format "utilization         %8.1f %%" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
close $summary
puts [exec cat $reports/${report_stage}_summary.rpt]
