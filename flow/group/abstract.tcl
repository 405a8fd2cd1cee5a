# ---------------------------------------------------------------------
# abstract.tcl
# Abstract LEF and one corner's timing view of the partition
# ---------------------------------------------------------------------

# Each corner's view is written in a session of its own, with that corner
# alone loaded, so it takes that corner's clock-to-output. The constraints
# have no input driving cells, which would otherwise count into every arc.
# A routed partition comes with its parasitics (VIEW_SPEF) and its clock
# tree, a placed one with estimated wires and an ideal clock.
set corner $::env(VIEW_CORNER)
set load_corners [list $corner]
set routed [info exists ::env(VIEW_SPEF)]
set ::clock_tree_built $routed
source flow/group/settings.tcl
source flow/common/load.tcl

if {$routed} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}

file mkdir [file dirname $::env(STAGE_OUT)]
write_timing_model -corner $corner -library_name ftc_group_$corner -cell_name ftc_group \
  $::env(STAGE_OUT)_$corner.lib

# =====================================================================
# Abstract
# =====================================================================
# The LEF comes with the slow view. The top routes over the partition on
# TopMetal1, so that layer is obstructed only by the partition's own
# straps, which the LEF already gives as supply pins. An obstruction over
# the whole layer congested the top's side strips.
if {$corner eq "slow"} {
  write_abstract_lef $::env(STAGE_OUT).lef

  set channel [open $::env(STAGE_OUT).lef]
  set lines [split [read -nonewline $channel] "\n"]
  close $channel

  set kept    {}
  set section ""
  set layer   ""
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    }
    if {$section eq "obs"} {
      if {[regexp {^\s*END\s*$} $line]} {
        set section ""
        set layer   ""
      }
      regexp {^\s*LAYER\s+(\S+)} $line -> layer
    }
    if {$section eq "obs" && $layer eq $strap_layer} continue
    lappend kept $line
  }
  if {[llength $kept] == [llength $lines]} {
    error "abstract: the LEF has no $strap_layer obstruction to open"
  }

  set channel [open $::env(STAGE_OUT).lef w]
  puts $channel [join $kept "\n"]
  close $channel
}
