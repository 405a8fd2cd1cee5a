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
# The LEF comes with the slow view. Every layer that the partition uses
# is obstructed over its whole outline, so the top finds no false room
# between the partition's shapes. The top routes over the partition on
# TopMetal1, so that layer is obstructed only by the partition's own
# straps, which the LEF already gives as supply pins.
#
# The writer lets an obstruction start at a pin's own edge, where the top's
# wire to the pin then breaks the layer's spacing against it. Every
# obstruction is cut back from each pin on its layer by that spacing.
proc rect_less {rect hole} {
  lassign $rect x0 y0 x1 y1
  lassign $hole hx0 hy0 hx1 hy1
  if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
    return [list $rect]
  }
  set pieces {}
  if {$hy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $hy0] }
  if {$hy1 < $y1} { lappend pieces [list $x0 $hy1 $x1 $y1] }
  set low  [expr {max($y0, $hy0)}]
  set high [expr {min($y1, $hy1)}]
  if {$hx0 > $x0} { lappend pieces [list $x0 $low $hx0 $high] }
  if {$hx1 < $x1} { lappend pieces [list $hx1 $low $x1 $high] }
  return $pieces
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUT).lef

  set channel [open $::env(STAGE_OUT).lef]
  set lines [split [read -nonewline $channel] "\n"]
  close $channel

  # Pin shapes by layer, grown by the layer's spacing
  set tech  [ord::get_db_tech]
  set holes {}
  set section ""
  foreach line $lines {
    if {[regexp {^\s*PIN\s} $line]} { set section pin }
    if {[regexp {^\s*OBS\s*$} $line]} { set section obs }
    if {$section ne "pin"} continue
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      set spacing [expr {double([[$tech findLayer $layer] getSpacing]) / [$tech getDbUnitsPerMicron]}]
      dict lappend holes $layer [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] \
        [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
    }
  }

  set kept    {}
  set section ""
  set layer   ""
  set cut     0
  set opened  0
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
    if {$section eq "obs" && $layer eq $strap_layer} {
      incr opened
      continue
    }
    if {$section eq "obs" && [dict exists $holes $layer]
        && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> indent x0 y0 x1 y1]} {
      set pieces [list [list $x0 $y0 $x1 $y1]]
      foreach hole [dict get $holes $layer] {
        set pieces [concat {*}[lmap piece $pieces {rect_less $piece $hole}]]
      }
      if {[llength $pieces] != 1 || [lindex $pieces 0] ne [list $x0 $y0 $x1 $y1]} {
        incr cut
      }
      foreach piece $pieces {
        lappend kept [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$piece]
      }
      continue
    }
    lappend kept $line
  }
  if {!$opened} {
    error "abstract: the LEF has no $strap_layer obstruction to open"
  }
  if {![dict exists $holes $pin_layer_side]} {
    error "abstract: the LEF has no pin on $pin_layer_side"
  }
  puts "abstract: $cut obstructions cut back from the pins"

  set channel [open $::env(STAGE_OUT).lef w]
  puts $channel [join $kept "\n"]
  close $channel
}
