# ---------------------------------------------------------------------
# abstract.tcl
# Abstract LEF and one corner's timing view of the top
# ---------------------------------------------------------------------

# As for the partition, each corner's view is written in a session of its
# own, with that corner alone loaded, from constraints without the input
# driving cells. The partitions are timed by their own views of the corner.
set corner $::env(VIEW_CORNER)
set load_corners [list $corner]
set ::clock_tree_built 1
source flow/common/load.tcl
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

file mkdir [file dirname $::env(STAGE_OUT)]
write_timing_model -corner $corner -library_name ftc_top_$corner -cell_name ftc_top \
  $::env(STAGE_OUT)_$corner.lib

# =====================================================================
# Abstract
# =====================================================================
# The LEF comes with the slow view. Every layer up to TopMetal1 is
# obstructed over the whole outline. TopMetal2 holds only the supply
# straps and ring, which the LEF gives as pins, so its obstruction is cut
# back to the bands between them. The chip can then run its own straps in
# from the west and east edges, while its signal wires stay off the block.
if {$corner eq "slow"} {
  set supply_layer TopMetal2
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUT).lef

  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]

  proc microns {value} {
    format %.3f [expr {double($value) / $::dbu}]
  }

  set spans {}
  foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq $supply_layer} {
            lappend spans [list [$box yMin] [$box yMax]]
          }
        }
      }
    }
  }
  if {![llength $spans]} {
    error "abstract: no supply pin on $supply_layer"
  }

  set bands {}
  set low [$die yMin]
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span span_low span_high
    if {$span_low > $low} {
      lappend bands [format "     RECT  %s %s %s %s ;" [microns [$die xMin]] [microns $low] \
        [microns [$die xMax]] [microns $span_low]]
    }
    set low [expr {max($low, $span_high)}]
  }
  if {$low < [$die yMax]} {
    lappend bands [format "     RECT  %s %s %s %s ;" [microns [$die xMin]] [microns $low] \
      [microns [$die xMax]] [microns [$die yMax]]]
  }

  set channel [open $::env(STAGE_OUT).lef]
  set lines [split [read -nonewline $channel] "\n"]
  close $channel

  set kept     {}
  set section  ""
  set layer    ""
  set replaced 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
      set section ""
      set layer   ""
    } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
      lappend kept $line
      if {$layer eq $supply_layer} {
        lappend kept {*}$bands
        incr replaced
      }
      continue
    }
    if {$section eq "obs" && $layer eq $supply_layer} continue
    lappend kept $line
  }
  if {$replaced != 1} {
    error "abstract: the LEF has $replaced $supply_layer obstructions, not one"
  }

  set channel [open $::env(STAGE_OUT).lef w]
  puts $channel [join $kept "\n"]
  close $channel
  puts "abstract: $supply_layer obstructed in [llength $bands] bands between [llength $spans] supply pin shapes"
}
