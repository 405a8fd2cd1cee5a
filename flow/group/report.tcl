# ---------------------------------------------------------------------
# report.tcl
# Timing, clock and area summary of one stage
# ---------------------------------------------------------------------

# The caller sets report_stage and the parasitics. A routing stage also
# sets route_overflow, route_violations and antenna_violations.
set reports $::env(STAGE_REPORTS)
file mkdir $reports
set corners [lmap scene [sta::scenes] {$scene name}]

# =====================================================================
# Paths and limits
# =====================================================================
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 5 -sort_by_slack -digits 3 \
    -fields {slew cap fanout} > $reports/${report_stage}_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -sort_by_slack -digits 3 \
    -fields {slew cap fanout} > $reports/${report_stage}_hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${report_stage}_limits.rpt

# =====================================================================
# Clock arrivals
# =====================================================================
# Mean of the early and late arrival of a rising core_clk edge at a pin
proc clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "report: no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set flop_clocks [lmap pin [all_registers -clock_pins -edge_triggered] {
  expr {[get_property [get_cells -of_objects $pin] is_macro] ? [continue] : $pin}
}]
set srams [get_cells -filter "ref_name == $sram_master"]

set clock_lines {}
foreach corner $corners {
  set arrivals [lmap pin $flop_clocks {clock_arrival $pin $corner}]
  set low  [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  lappend clock_lines [format "%-6s insertion %6.3f to %6.3f ns, mean %6.3f, skew %6.3f ns, %d registers" \
    $corner $low $high [mean $arrivals] [expr {$high - $low}] [llength $arrivals]]

  # An SRAM's lead is the arrival at the registers that drive its inputs
  # or take its read data, less that at the earlier of its clock pins,
  # against their mean and against the latest of them
  foreach sram $srams {
    set name [get_full_name $sram]
    set neighbours [concat \
      [get_fanout -from [get_pins $name/B_DOUT*] -endpoints_only -flat] \
      [get_fanin -to [get_pins "$name/A_ADDR* $name/A_DIN* $name/B_ADDR*"] -startpoints_only -flat]]
    set times {}
    foreach pin $neighbours {
      set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
      if {$clock_pin ne ""} {
        lappend times [clock_arrival $clock_pin $corner]
      }
    }
    if {![llength $times]} {
      error "report: no register drives or takes the data of $name"
    }
    set sram_arrival [expr {min([clock_arrival [get_pins $name/A_CLK] $corner], \
                                [clock_arrival [get_pins $name/B_CLK] $corner])}]
    lappend clock_lines [format "%-6s sram lead %6.3f ns (latest %6.3f ns), %s against %d registers" \
      $corner [expr {[mean $times] - $sram_arrival}] [expr {[tcl::mathfunc::max {*}$times] - $sram_arrival}] \
      $name [llength $times]]
  }
}

# =====================================================================
# Link inputs
# =====================================================================
# The hold delay of each link lies inside the partition: the data delay
# from the pin to its register at the fast corner
set link_lines {}
if {"fast" in $corners} {
  set delays {}
  foreach port [get_ports {lnk_p_field_in* lnk_p_res_in* lnk_q_field_in* lnk_q_res_in*}] {
    with_output_to_variable text {report_checks -path_delay min -corner fast -from $port -digits 4}
    if {[string match "*No paths found*" $text]} continue
    if {![regexp {\s([-0-9.]+)\s+[\^v]\s+\S+\s+\(in\)} $text -> at_pin]
        || ![regexp {([-0-9.]+)\s+data arrival time} $text -> arrival]} {
      error "report: can't read the hold path from [get_full_name $port]"
    }
    lappend delays [expr {$arrival - $at_pin}]
  }
  lappend link_lines [format "fast   link input delay %6.3f to %6.3f ns over %d timed ports" \
    [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] [llength $delays]]
}

# =====================================================================
# Area
# =====================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area   0.0
set cells       0
set fill_area   0.0
set delay_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} {
    set fill_area [expr {$fill_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells

  # Hold buffering counts the delay cells and the buffers of hold repair
  if {[string match sg13g2_dlygate* [$master getName]] || [string match hold* [$inst getName]]} {
    set delay_area [expr {$delay_area + $area}]
  }
}

# =====================================================================
# Summary
# =====================================================================
set summary [open $reports/${report_stage}_summary.rpt w]
foreach corner $corners {
  puts $summary [format "%-6s setup WNS %7.3f ns  TNS %9.3f ns  hold WNS %7.3f ns  TNS %9.3f ns" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
puts $summary [join [concat $clock_lines $link_lines] "\n"]
puts $summary [format "cells          %8d" $cells]
puts $summary [format "cell area      %8.0f um2" $cell_area]
puts $summary [format "hold buffering %8.0f um2, %.2f %% of the cell area" $delay_area \
  [expr {100.0 * $delay_area / $cell_area}]]
puts $summary [format "fill area      %8.0f um2" $fill_area]
puts $summary [format "slew, cap and fanout violations %d %d %d" [sta::max_slew_violation_count] \
  [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
if {[info exists route_overflow]} {
  puts $summary [format "overflow       %8s" $route_overflow]
}
if {[info exists route_violations]} {
  puts $summary [format "DRC violations %8s" $route_violations]
}
if {[info exists antenna_violations]} {
  puts $summary [format "antennas       %8s" $antenna_violations]
}
close $summary

puts [exec cat $reports/${report_stage}_summary.rpt]
