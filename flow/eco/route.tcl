# ---------------------------------------------------------------------
# route.tcl
# Repair and incremental routing of the functional ECO
# ---------------------------------------------------------------------

set ::clock_tree_built 1
source flow/top/settings.tcl
source flow/top/corners.tcl
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set reports $::env(STAGE_REPORTS)
file mkdir $reports

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source flow/eco/settings.tcl
if {[info exists ::env(ECO_SETTINGS)]} {
  source $::env(ECO_SETTINGS)
}
source $::env(ECO_HOOKS)
source [file rootname $::env(STAGE_IN)].state.tcl
set new_insts [dict create]
foreach name $new_names {
  dict set new_insts $name [$block findInst $name]
}

proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

proc lock_kept {} {
  global block kept_status
  foreach inst [$block getInsts] {
    if {[dict exists $kept_status [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
proc unlock_kept {} {
  global block kept_status
  foreach inst [$block getInsts] {
    if {[dict exists $kept_status [$inst getName]]} {
      $inst setPlacementStatus [dict get $kept_status [$inst getName]]
    }
  }
}

source flow/top/route_capacity.tcl
lock_kept

# =====================================================================
# Repair
# =====================================================================
# Only the new cells and new buffers may change. Every kept cell is held,
# and so is every net but the new ones, the kept ones that gained or lost
# a pin, and the data inputs of the registers clocked through the clock
# net that the new gate joins, whose arrival moves with its load.
set free_nets $touched
set clock_nets {}
if {$clock_leaf_name ne ""} {
  lappend clock_nets [$block findNet $clock_leaf_name]
}
while {[llength $clock_nets]} {
  set net [lindex $clock_nets end]
  set clock_nets [lrange $clock_nets 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    set data [$load findITerm D]
    if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
      lappend clock_nets [[$load findITerm X] getNet]
    } elseif {$data ne "NULL" && [$data getNet] ne "NULL"} {
      dict set free_nets [[$data getNet] getName] 1
    }
  }
}
set held_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $new_insts [$inst getName]] && ![[$inst getMaster] isBlock]} {
    lappend held_insts $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $free_nets [$net getName]]} continue
  lappend held_nets $net
}
foreach inst $held_insts {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

estimate_parasitics -global_routing
report_checks -path_delay max -through [get_pins -of_objects [get_cells $eco_prefix*]] -format full_clock_expanded \
  > $reports/eco_paths_before.rpt

# The design repair keeps the margins of the top's route stage. Without
# them, buffers of the smallest size drove up to 240 fF of new wire at
# slews near 0.9 ns, where sign-off's extraction read the gate's enable
# 0.22 ns later than the flow's did.
set before [llength [$block getInsts]]
global_route -start_incremental -allow_congestion
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing_in_place -setup -setup_margin $setup_margin
repair_timing_in_place -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -allow_congestion
puts "eco: [expr {[llength [$block getInsts]] - $before}] cells added by the repair"


# =====================================================================
# Routing
# =====================================================================
# Detailed routing, then rounds of antenna repair each routed again;
# returns the antenna faults left
proc route_with_antennas {} {
  global reports place_seed antenna_cell antenna_margin antenna_rounds fill_cells
  detailed_route -output_drc $reports/eco_drc.rpt -or_seed $place_seed
  set antenna_faults [check_antennas]
  for {set round 0} {$antenna_faults > 0 && $round < $antenna_rounds} {incr round} {
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $reports/eco_drc.rpt -or_seed $place_seed
    set antenna_faults [check_antennas]
  }
  return $antenna_faults
}

# Nets whose pins changed lose their wires and are routed again on their
# new global routes
foreach inst [$block getInsts] {
  if {![dict exists $kept_status [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets routed again"

filler_placement $fill_cells
global_connect
check_placement
set antenna_faults [route_with_antennas]

# The global routes' estimates left the new compare and enable logic late
# on its routed wires. A repair on extracted wires, with the fill taken out
# of the free rows again, works on the new cells and nets alone, and the
# rows are filled once more.
remove_fillers
set before [llength [$block getInsts]]
repair_extracted_in_place -rounds $eco_repair_rounds -setup_margin $setup_margin -hold_margin $hold_margin
puts "eco: [expr {[llength [$block getInsts]] - $before}] cells added by the repair on extracted wires"
filler_placement $fill_cells
global_connect
check_placement
set antenna_faults [route_with_antennas]

foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
finish_detailed_route
unlock_kept
check_placement

source flow/common/save.tcl

# =====================================================================
# Reports
# =====================================================================
set channel [open $reports/eco_cells.rpt w]
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $kept_status [$inst getName]] && ![[$inst getMaster] isFiller]} {
    lappend added "[$inst getName] [[$inst getMaster] getName]"
  }
}
puts $channel [format "added      %6d" [llength $added]]
puts $channel [format "removed    %6d" [llength $removed]]
puts $channel [format "fill out   %6d" $fill_removed]
puts $channel [format "rerouted   %6d" $rerouted]
puts $channel [format "antenna    %6d" $antenna_faults]
if {[llength $scan_link]} {
  puts $channel "scan chain [lindex $scan_link 0]: [lindex $scan_link 3] flops between [lindex $scan_link 1] and [lindex $scan_link 2]"
}
if {$clock_leaf_name ne ""} {
  puts $channel "clock net  $clock_leaf_name"
}
puts $channel "\nAdded cells"
puts $channel [join [lsort $added] "\n"]
puts $channel "\nRemoved cells"
puts $channel [join [lsort $removed] "\n"]
close $channel

