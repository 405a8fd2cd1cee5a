# ---------------------------------------------------------------------
# verify.tcl
# Keep rule on the recovered top's final layout
# ---------------------------------------------------------------------

# The final layout, read afresh and timed on sign-off's extraction: every
# kept change must keep the keep margins, with its guard bands, on every
# path through it, and every removed buffer's joined driver too. Writes
# the report and exits 1 on a miss.
set ::clock_tree_built 1
source flow/top/settings.tcl
source flow/recovery/settings.tcl
source flow/recovery/procs.tcl
source flow/recovery/corners.tcl
source flow/top/shift_hold.tcl
source $::env(RECOVERY_CHANGES)
source [file rootname [file rootname $::env(RECOVERY_CHANGES)]].start_slacks.tcl

set block [ord::get_db_block]
correlated_parasitics $::env(RECOVERY_WORK)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
open_shift_paths

set misses {}
foreach change $resized {
  if {![change_keeps [$block findInst [lindex $change 0]]]} {
    lappend misses "[lindex $change 0]: $::keep_reason"
  }
}
foreach record $removed {
  foreach iterm [[joined_net $record] getITerms] {
    if {[$iterm isOutputSignal] && ![driver_keeps [pin_name $iterm] 0.0]} {
      lappend misses "[lindex $record 0] removed: driver [pin_name $iterm] $::keep_reason"
    }
  }
}
set channel [open $::env(VERIFY_OUT) w]
puts $channel "changes checked  [expr {[llength $resized] + [llength $removed]}]"
puts $channel "misses           [llength $misses]"
foreach miss $misses { puts $channel "  $miss" }
close $channel
puts [exec cat $::env(VERIFY_OUT)]
if {[llength $misses]} { exit 1 }
