# ---------------------------------------------------------------------
# grt.tcl
# Global routing, antenna and timing repair of the partition
# ---------------------------------------------------------------------

set load_corners {slow fast}
set ::clock_tree_built 1
source flow/group/settings.tcl
source flow/common/load.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set reports $::env(STAGE_REPORTS)
file mkdir $reports

# Overflow in tracks by the router's messages: the congestion total of a
# full route, or the count of an incremental one, which prints a line
# only where it overflows
proc route_overflow {log} {
  set tracks 0
  foreach line [split $log "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
      set tracks [expr {max($tracks, $total)}]
    }
    if {[regexp {exceed the adjusted capacity by (\d+) tracks} $line -> excess]} {
      set tracks [expr {max($tracks, $excess)}]
    }
  }
  return $tracks
}

# =====================================================================
# Global routing
# =====================================================================
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
tee -variable route_log [list global_route -verbose -congestion_report_file $reports/grt_congestion.rpt]
puts $route_log
if {![regexp -line {^Total\s} $route_log]} {
  error "grt: no congestion total in the router's report"
}
set route_overflow [route_overflow $route_log]

# =====================================================================
# Timing on global routes
# =====================================================================
# As at the clock tree, hold is repaired on the shift paths too
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
set slack_before_repair [worst_slack -max -corner slow]

global_route -start_incremental
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
tee -variable route_log {global_route -end_incremental}
puts $route_log
set route_overflow [expr {max($route_overflow, [route_overflow $route_log])}]

# =====================================================================
# Antennas
# =====================================================================
global_route -start_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_placement
global_connect
tee -variable route_log {global_route -end_incremental}
puts $route_log
set route_overflow [expr {max($route_overflow, [route_overflow $route_log])}]
check_placement

# =====================================================================
# Reports
# =====================================================================
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
set antenna_violations [check_antennas -report_file $reports/grt_antennas.rpt]

set report_stage grt
source flow/group/report.tcl
puts [format "setup slack before repair %7.3f ns" $slack_before_repair]
if {$route_overflow > 0} {
  error "grt: global routing overflows by $route_overflow tracks"
}
source flow/common/save.tcl
