# ---------------------------------------------------------------------
# route.tcl
# Partition antenna diodes, fill cells, global and detailed routing
# ---------------------------------------------------------------------

# The tree stands, so the port budgets count from the registers' mean
# clock arrival as soon as the constraints are read
set ::clock_tree_built 1
source flow/top/settings.tcl
source flow/top/corners.tcl
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set reports $::env(STAGE_REPORTS)
file mkdir $reports

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source flow/top/sram_limits.tcl
source flow/top/shift_hold.tcl

# =====================================================================
# Partition antenna diodes
# =====================================================================
# The partition's abstract has no antenna values, so the router can't see
# the gates behind its inputs or the drivers behind its outputs. A diode
# stands beside each partition input and beside each gate that a
# partition output drives. Pins in the channels have no rows nearby and
# are left to the partitions' own diodes. The aligner SRAM's inputs get
# one each too: after the router's repair, sign-off still read one of its
# address nets at a ratio of 201 against 200.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes  0
set skipped 0

proc place_diode {name net x y orientation status} {
  global block dbu diode_master
  set inst [odb::dbInst_create $block $diode_master $name]
  [$inst findITerm A] connect $net
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus $status
}

# Rows under a hard blockage, such as the centre rows that the channel's
# blockage keeps for the H-tree, take no diode: the legalizer moved one
# from there over 1 mm into the north strip, and its wire put 321 fF on a
# link output.
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
  set box [$blockage getBBox]
  lappend hard_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc blocked {x y} {
  global hard_blockages dbu
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  foreach box $hard_blockages {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc add_diode {net x y} {
  global block dbu diode_master diodes skipped antenna_reach
  set width [expr {double([$diode_master getWidth]) / $dbu}]
  set best {}
  set best_distance inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_x [expr {min(max($x, [$box xMin] / double($dbu)), [$box xMax] / double($dbu) - $width)}]
    set row_y [expr {[$box yMin] / double($dbu)}]
    if {[blocked $row_x $row_y]} continue
    set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $row_x $row_y [$row getOrient]]
    }
  }
  if {$best_distance > $antenna_reach} {
    incr skipped
    return
  }
  place_diode partition_diode_$diodes $net {*}$best PLACED
  incr diodes
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# The shift-mode reset's arms, the constant inputs' ties and the links take
# their diodes like any partition input
source flow/top/links.tcl
set held_nets [concat [get_nets reset_tree_*] [get_nets tie_*] [get_nets [partition_links]]]
unset_dont_touch $held_nets
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $group_master $sram_master]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      add_diode $net {*}[pin_centre $iterm]
    } elseif {[$iterm isOutputSignal] && [[$inst getMaster] getName] eq $group_master} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        add_diode $net {*}[pin_centre $load]
      }
    }
  }
}
set_dont_touch $held_nets
puts "route: $diodes partition antenna diodes, $skipped pins in the channels without one"
global_connect
detailed_placement
check_placement

# =====================================================================
# Global routing
# =====================================================================
source flow/top/route_capacity.tcl

global_route -congestion_report_file $reports/route_congestion.rpt
source flow/top/congestion_report.tcl

# Slew, load, setup and hold are repaired once more on the global routes,
# and the nets that the repair touched are routed again. The placement's
# estimates left long nets over their limits: the scan enable at the
# monitors, the register file's read data and the SRAM's read data. As at
# the clock tree, the shift paths get hold repair with scan_en free.
estimate_parasitics -global_routing
global_route -start_incremental
open_shift_paths
repair_design_all -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
close_shift_paths
detailed_placement
global_route -end_incremental
check_placement

# Nets over the antenna ratio get diodes on their global routes, so that
# the detailed router does not depend on curing them at its end
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement

# =====================================================================
# Detailed routing
# =====================================================================
detailed_route -output_drc $reports/route_drc.rpt -or_seed $place_seed

# =====================================================================
# Timing on extracted wires
# =====================================================================
# The global routes' estimates left long port and strip nets short of
# setup once routed, a cell that the last sizing made smaller among them.
# Sign-off reads the slow corner's wire capacitance at 1.12 times the
# extraction rules', so the repair keeps that much in hand near its
# target. As before, hold is repaired on the shift paths too.
open_shift_paths
repair_extracted_allowing $wire_allowance -setup_margin $setup_margin -hold_margin $hold_margin
close_shift_paths

# The router mends antennas itself only on a route without markers. Where
# it leaves some, the repair and an incremental route follow.
set antenna_faults [check_antennas]
for {set round 0} {$antenna_faults > 0 && $round < $antenna_rounds} {incr round} {
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_route -output_drc $reports/route_drc.rpt -or_seed $place_seed
  set antenna_faults [check_antennas]
}

# Nets that the repair leaves, with wires over the partitions where no row
# is near, get a diode in the nearest free sites beside each gate that
# they drive, and are routed again
proc free_site {x y width} {
  global block dbu antenna_reach
  set best {}
  set best_distance inf
  set nearby {}
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$cell yMax] / double($dbu) < $y - $antenna_reach || [$cell yMin] / double($dbu) > $y + $antenna_reach + 10} continue
    if {[$cell xMax] / double($dbu) < $x - $antenna_reach || [$cell xMin] / double($dbu) > $x + $antenna_reach} continue
    lappend nearby $cell
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [expr {[$box yMin] / double($dbu)}]
    if {abs($row_y - $y) > $antenna_reach} continue
    set site [expr {[[$row getSite] getWidth] / double($dbu)}]
    set row_x0 [expr {[$box xMin] / double($dbu)}]
    set row_x1 [expr {[$box xMax] / double($dbu)}]
    set taken {}
    foreach cell $nearby {
      if {[$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} continue
      lappend taken [list [expr {[$cell xMin] / double($dbu)}] [expr {[$cell xMax] / double($dbu)}]]
    }
    set start $row_x0
    foreach span [concat [lsort -real -index 0 $taken] [list [list $row_x1 $row_x1]]] {
      lassign $span taken_x0 taken_x1
      set gap_x1 [expr {min($taken_x0, $row_x1)}]
      if {$gap_x1 - $start >= $width} {
        set spot [expr {min(max($x, $start), $gap_x1 - $width)}]
        set spot [expr {$row_x0 + ceil(($spot - $row_x0) / $site - 1e-6) * $site}]
        if {$spot + $width <= $gap_x1 + 1e-6} {
          set distance [expr {abs($spot - $x) + abs($row_y - $y)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $spot $row_y [$row getOrient]]
          }
        }
      }
      set start [expr {max($start, $taken_x1)}]
    }
  }
  return $best
}

proc antenna_nets {report} {
  set file [open $report]
  set nets {}
  set net ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} continue
    if {[string match "*(VIOLATED)*" $line] && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  close $file
  return $nets
}

set gate_diodes 0
if {$antenna_faults > 0} {
  check_antennas -report_file $reports/route_antennas.rpt
  set width [expr {double([$diode_master getWidth]) / $dbu}]
  foreach name [antenna_nets $reports/route_antennas.rpt] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "route: no net $name of the antenna report"
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[[$load getInst] getMaster] getName] eq $antenna_cell} continue
      set spot [free_site {*}[pin_centre $load] $width]
      if {$spot eq ""} continue
      place_diode gate_diode_$gate_diodes $net {*}$spot FIRM
      incr gate_diodes
    }
  }
  global_connect
  detailed_route -output_drc $reports/route_drc.rpt -or_seed $place_seed
  set antenna_faults [check_antennas]
}
puts "route: $gate_diodes diodes beside the gates of nets that the repair left, $antenna_faults antenna nets left"

# =====================================================================
# Fill cells
# =====================================================================
# Decap cells are left out, because they break Metal1 spacing here. The
# placement blockages go first: fill left the gaps under the SRAM's pin
# channel and in the centre rows empty, and the NWell notches there broke
# rule NW.b.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement $fill_cells
global_connect
check_placement
finish_detailed_route
drt::check_drc -output_file $reports/route_drc.rpt

# The database is written before extraction, which drops the router's
# patches
source flow/common/save.tcl

# =====================================================================
# Reports
# =====================================================================
extract_for_timing -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set report_stage route
source flow/top/clock_report.tcl
source flow/top/report_timing.tcl

# Overflowed gcells of the global route and markers left by the router
proc count_markers {path} {
  if {![file exists $path]} {
    return 0
  }
  set file [open $path]
  set count [llength [regexp -all -inline -line {^violation type:} [read $file]]]
  close $file
  return $count
}
set summary [open $reports/route_summary.rpt a]
puts $summary [format "overflow gcells     %8d" [count_markers $reports/route_congestion.rpt]]
puts $summary [format "router violations   %8d" [count_markers $reports/route_drc.rpt]]
close $summary
puts [exec cat $reports/route_summary.rpt]
