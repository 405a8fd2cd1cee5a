# ---------------------------------------------------------------------
# route.tcl
# Incremental routing of the area recovery
# ---------------------------------------------------------------------

# The nets of every resized cell and the nets that removed buffers joined
# lose their wires and are routed again on new global routes, with no
# cell placed or moved, and antennas are repaired with bridges and
# diodes. A resized cell on a net of a routing marker that stays is put
# back (RECOVERY_PUT_BACK) for the next round. The free sites are filled
# after the routed check.
set ::clock_tree_built 1
source flow/top/settings.tcl
source flow/recovery/settings.tcl
source flow/recovery/procs.tcl
source flow/recovery/corners.tcl
source $::env(ECO_HOOKS)
source $::env(CLOCK_HOOKS)
source [file rootname $::env(STAGE_IN)].changes.tcl
set reports $::env(STAGE_REPORTS)
set work    $::env(RECOVERY_WORK)
file mkdir $reports $work
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
source flow/top/route_capacity.tcl

set rerouted [dict create]
set nets [changed_nets [lmap change $resized { lindex $change 0 }]]
foreach record $removed {
  lappend nets [[joined_net $record] getName]
}
foreach name $nets { dict set rerouted $name 1 }
puts "recovery: [llength $nets] nets routed again"
set antenna_faults [route_again $nets]

# A resized cell on a net of a marker that the router left is put back for
# the next round, which sizes the start again without it
if {$::markers_left} {
  set marked [marker_nets $reports/recovery_drc.rpt]
  set channel [open $::env(RECOVERY_PUT_BACK) a]
  set count 0
  foreach change $resized {
    set name [lindex $change 0]
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] in $marked} {
        puts $channel $name
        incr count
        break
      }
    }
  }
  close $channel
  puts "recovery: $::markers_left routing markers left, $count cells on their nets put back"
  if {$count == 0} { error "recovery: routing markers left on nets of no resized cell" }
  exit 3
}

source flow/common/save.tcl
write_stage_changes "Changes of the recovery, routed, written by route.tcl" 1

set channel [open $reports/route_summary.rpt w]
puts $channel [format "nets rerouted      %6d" [dict size $rerouted]]
puts $channel [format "antenna faults     %6d" $antenna_faults]
close $channel
puts [exec cat $reports/route_summary.rpt]
