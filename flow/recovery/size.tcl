# ---------------------------------------------------------------------
# size.tcl
# Downsizing and buffer removal of the area recovery
# ---------------------------------------------------------------------

# Works on release 1.2's routed top with sign-off's Liberty views, its
# extractor and its corner scale on the wires. Every cell that the
# recovery may not touch is held; cells with slack are downsized in
# place, buffers that no rule needs are taken out, and every change that
# leaves a path through it short of the keep margins, in either mode and
# with the partitions' port budgets, is taken back. Writes the database,
# the list of changes for the route stage, and a report.
set ::clock_tree_built 1
source flow/top/settings.tcl
source flow/recovery/settings.tcl
source flow/recovery/procs.tcl
source $::env(ECO_HOOKS)
source flow/recovery/corners.tcl
source flow/top/shift_hold.tcl
set reports $::env(STAGE_REPORTS)
set work    $::env(RECOVERY_WORK)
file mkdir $reports $work

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

correlated_parasitics $work/size
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The shift mode's hold paths are judged with the functional ones: scan
# enable free and the chain ports at the shift mode's minimum. Shift paths
# are then timed for setup at the core period, which is stricter than the
# shift mode's.
open_shift_paths

# =====================================================================
# Held cells
# =====================================================================
set held [held_cells]

# Cells that earlier rounds put back after routing stay as they are
set put_back {}
if {[file exists $::env(RECOVERY_PUT_BACK)]} {
  set channel [open $::env(RECOVERY_PUT_BACK)]
  set put_back [lsort -unique [split [string trim [read $channel]] \n]]
  close $channel
}
foreach name $put_back {
  lappend held [$block findInst $name]
}
puts "recovery: [llength $put_back] cells put back by earlier rounds"
foreach inst $held {
  $inst setDoNotTouch 1
}
record_start_slacks

# A cell on a path already under the sizing's margins may not change, so
# it is held for the sizing too: the repair is all or nothing, and takes
# itself back when the worst path, an output port's that sign-off reads
# 0.09 ns better, loses a picosecond
set floor_setup [expr {$keep_setup + $guard_setup + $route_guard_setup}]
set floor_hold  [expr {$keep_hold + $guard_hold + $route_guard_hold}]
set short 0
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    lassign [dict get $start_slacks [pin_name $iterm]] setup hold
    if {$setup < $floor_setup || $hold < $floor_hold} {
      $inst setDoNotTouch 1
      lappend held $inst
      incr short
      break
    }
  }
}
puts "recovery: $short cells held on paths under the sizing's margins"
set start_area [cell_area]
set start_masters [dict create]
set start_locations [dict create]
foreach inst [$block getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
  dict set start_locations [$inst getName] [$inst getLocation]
}
puts "recovery: [llength $held] cells held, [format %.0f $start_area] um2 of cells"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Port budgets of the partitions: each budgeted pin may lose no more slack
# than its budget margin on release 1.2's flat timing exceeds the keep
# margin, and none where it is already under it
set budget_pins [read_budget_pins $::env(RECOVERY_BUDGETS)]
set budget_before [dict create]
dict for {pin entry} $budget_pins {
  dict set budget_before $pin [pin_slack $pin [dict get $entry side]]
}

# =====================================================================
# Check of every change
# =====================================================================
# A downsized cell is put back at its start size where a path through
# it, or through the driver of one of its inputs, misses the keep margin
# (or loses slack where it already missed it), where its output breaks
# the slew or load margin, or where it feeds a budgeted pin that lost more
# than its budget allows. Rounds repeat until nothing is put back. With
# reread, the extracted parasitics are read back before each round.
proc check_changes {reread} {
  global block db start_masters start_locations check_rounds work
  global route_guard_setup route_guard_hold
  for {set round 1} {$round <= $check_rounds} {incr round} {
    if {$reread} { read_correlated_parasitics $work/size }
    set back [dict create]
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $start_masters $name]} continue
      set old [dict get $start_masters $name]
      if {$old eq [[$inst getMaster] getName]} continue
      if {![change_keeps $inst $route_guard_setup $route_guard_hold]} {
        dict set back $name $old
        puts "recovery: put back $name: $::keep_reason"
      }
    }
    foreach pin [budget_misses] {
      puts "recovery: budget at $pin: $::budget_reasons($pin)"
      foreach iterm [budget_path_iterms $pin] {
        set name [[$iterm getInst] getName]
        if {[dict exists $start_masters $name] && [dict get $start_masters $name] ne [[[$iterm getInst] getMaster] getName]} {
          dict set back $name [dict get $start_masters $name]
        }
      }
    }
    puts "recovery: check round $round puts back [dict size $back] cells"
    if {[dict size $back] == 0} return
    dict for {name old} $back {
      set inst [$block findInst $name]
      swap_in_place $inst [$db findMaster $old]
      $inst setLocation {*}[dict get $start_locations $name]
    }
  }
  error "recovery: the check still put back cells after $check_rounds rounds"
}

# =====================================================================
# Downsizing in place
# =====================================================================
# No cell may grow, so that every cell keeps its origin with no overlap
set_opt_config -limit_sizing_area 1.0
# The repair aims at the floor, or just under the start's worst slack
# where that is lower, since it keeps a worst path under its aim from
# losing anything; the check below holds every change to the floor
set aim_setup [expr {min($floor_setup, [sta::worst_slack -max] - 0.005)}]
recover_in_place -setup_margin $aim_setup -hold_margin $floor_hold

# The repair may still buffer a path that it sized down; the recovery adds
# no cell, so such buffers are taken out again (an empty list would take
# out every buffer)
set inserted {}
foreach inst [$block getInsts] {
  if {![dict exists $start_masters [$inst getName]]} { lappend inserted [$inst getName] }
}
if {[llength $inserted]} {
  remove_buffers $inserted
  puts "recovery: [llength $inserted] buffers that the repair added taken out"
}
foreach inst [$block getInsts] {
  if {![dict exists $start_masters [$inst getName]]} { error "recovery: the repair added [$inst getName]" }
}
# A change that saves no area is put back
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_masters $name]} continue
  set old [$db findMaster [dict get $start_masters $name]]
  if {$old ne [$inst getMaster] && [master_area [$inst getMaster]] >= [master_area $old]} {
    swap_in_place $inst $old
    $inst setLocation {*}[dict get $start_locations $name]
  }
}
puts "recovery: [format %.0f [cell_area]] um2 after downsizing"
check_changes 1
puts "recovery: [format %.0f [cell_area]] um2 after the check of the downsizing"

# =====================================================================
# Buffer removal
# =====================================================================
# Largest buffers first. A buffer stays where a port, a clock or a held
# cell joins either of its nets, where the joined net would drive more
# loads than the fanout limit or break the antenna ratio by its estimate,
# or where the trial leaves the driver short of the keep margins plus the
# removal guard, of the slew and load margins, or of a budget.
set removed {}
set candidates {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || ![string match $buffer_cells [[$inst getMaster] getName]]} continue
  lappend candidates [list [master_area [$inst getMaster]] [$inst getName]]
}
foreach entry [lsort -real -decreasing -index 0 [lsort -index 1 $candidates]] {
  set name [lindex $entry 1]
  set inst [$block findInst $name]
  set joined [removal_fits $inst]
  if {$joined eq ""} continue
  lassign $joined driver in_net out_net
  set record [list $name [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
                [$in_net getName] [$out_net getName] $driver]
  trial_begin
  remove_buffers $name
  if {[$block findInst $name] ne "NULL" || ![driver_keeps $driver $removal_guard] || [llength [budget_misses]]} {
    trial_undo
    continue
  }
  trial_keep
  lappend removed $record
}
puts "recovery: [llength $removed] buffers removed, [format %.0f [cell_area]] um2"

# The joined nets keep their estimates, so the last check reads nothing back
check_changes 0

foreach inst $held {
  $inst setDoNotTouch 0
}
close_shift_paths
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# =====================================================================
# Database and changes
# =====================================================================
# Every resized cell keeps the placed box corner that it started at
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_locations $name] && [$inst getLocation] ne [dict get $start_locations $name]} {
    $inst setLocation {*}[dict get $start_locations $name]
  }
}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_masters $name] && [dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    lappend resized [list $name [dict get $start_masters $name] [[$inst getMaster] getName]]
  }
}
source flow/common/save.tcl
write_stage_changes "Changes of the recovery's sizing stage, written by size.tcl" 0
set channel [open $::env(STAGE_OUT).start_slacks.tcl w]
puts $channel "# Slacks of the start's output pins under the recovery's timing, written by size.tcl"
puts $channel [list set start_slacks $start_slacks]
puts $channel [list set start_slacks_masters $start_masters]
puts $channel [list set budget_before $budget_before]
close $channel

write_change_report $reports/size_changes.rpt $start_area $resized $removed
