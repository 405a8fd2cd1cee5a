# ---------------------------------------------------------------------
# check.tcl
# Routed check and refill of the area recovery
# ---------------------------------------------------------------------

# The routed result, read afresh, is timed on sign-off's extraction. A
# resized cell on a path that misses the keep margins, a removed buffer
# whose joined driver misses them, and the changes on the worst paths
# through a partition pin that lost more than its budget allows are
# written to the put-back list, and
# the stage exits with 3, so that the next round sizes the start again
# with it held. With nothing missed, the free sites are filled.
set ::clock_tree_built 1
source flow/top/settings.tcl
source flow/recovery/settings.tcl
source flow/recovery/procs.tcl
source flow/recovery/corners.tcl
source $::env(ECO_HOOKS)
source flow/top/shift_hold.tcl
source [file rootname $::env(STAGE_IN)].changes.tcl
source [file rootname $::env(STAGE_IN)].start_slacks.tcl
set reports $::env(STAGE_REPORTS)
set work    $::env(RECOVERY_WORK)
file mkdir $reports $work
set db    [ord::get_db]
set block [ord::get_db_block]

correlated_parasitics $work/check
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
open_shift_paths

# The recovery adds no cell but antenna diodes
set added {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $start_slacks_masters [$inst getName]] && $master ne $antenna_cell && ![[$inst getMaster] isFiller]} {
    lappend added "[$inst getName] $master"
  }
}
if {[llength $added]} {
  error "recovery: cells added other than antenna diodes: [join [lrange $added 0 9] {, }]"
}

set back {}
set reasons {}
foreach change $resized {
  set inst [$block findInst [lindex $change 0]]
  if {![change_keeps $inst]} {
    lappend back $change
    lappend reasons "[lindex $change 0]: $::keep_reason"
  }
}
set removal_misses {}
set missed_removals [dict create]
foreach record $removed {
  foreach iterm [[joined_net $record] getITerms] {
    if {[$iterm isOutputSignal] && ![driver_keeps [pin_name $iterm] 0.0]} {
      lappend removal_misses "[lindex $record 0]: driver [pin_name $iterm]"
      dict set missed_removals [lindex $record 0] 1
    }
  }
}

# A budgeted partition pin that lost more than its budget allows puts
# back the changes on its worst paths and those whose rerouted nets couple
# to those paths' nets, which can slow a path that no change is on
set budget_pins [read_budget_pins $::env(RECOVERY_BUDGETS)]
set budget_misses [budget_misses]
set found {}
set victims {}
foreach pin $budget_misses {
  puts "recovery: budget at $pin: $::budget_reasons($pin)"
  foreach name [cone_changes $pin $resized $removed] { lappend found [list $name $pin] }
  lappend victims {*}$::cone_nets
}
if {[llength $victims]} {
  foreach name [coupled_changes $work/check [lsort -unique $victims] $resized $removed] {
    lappend found [list $name "a budgeted path's coupling"]
  }
}
foreach entry $found {
  lassign $entry name pin
  set change [lsearch -inline -index 0 $resized $name]
  if {$change ne ""} {
    if {$change ni $back} {
      lappend back $change
      lappend reasons "$name: budget at $pin"
    }
  } elseif {![dict exists $missed_removals $name]} {
    lappend removal_misses "$name: at $pin"
    dict set missed_removals $name 1
  }
}
close_shift_paths
puts "recovery: the routed check puts back [llength $back] cells, [llength $budget_misses] budgeted pins missed"

# A cell that misses is put back for the next round, which sizes the
# start again with it held; this round ends here
if {[llength $back] || [llength $removal_misses]} {
  set channel [open $::env(RECOVERY_PUT_BACK) a]
  foreach change $back { puts $channel [lindex $change 0] }
  foreach miss $removal_misses { puts $channel [lindex [split $miss :] 0] }
  close $channel
  set channel [open $reports/check_put_back.rpt a]
  puts $channel "# a routed check: [llength $back] cells, [llength $removal_misses] removed buffers"
  foreach reason [lsort [concat $reasons $removal_misses]] { puts $channel $reason }
  close $channel
  puts "recovery: [llength $back] cells and [llength $removal_misses] removed buffers put back for the next round"
  exit 3
}

# The free sites are filled once the antennas are repaired
filler_placement $fill_cells
global_connect
check_placement

source flow/common/save.tcl

write_stage_changes "Changes of the recovery after its routed check, written by check.tcl" 1

set channel [open $reports/check_summary.rpt w]
puts $channel [format "resized kept       %6d" [llength $resized]]
puts $channel [format "buffers removed    %6d" [llength $removed]]
puts $channel [format "area               %8.1f um2" [cell_area]]
close $channel
puts [exec cat $reports/check_summary.rpt]
