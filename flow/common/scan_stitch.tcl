# ---------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location after a first placement
# ---------------------------------------------------------------------

# The scan flops are split by height into chains of equal length. Each
# chain snakes through an even number of horizontal strips, east on the
# even ones and west on the odd ones, so it starts and ends at the west
# edge, where scan_in and scan_out lie.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
  if {![$inst isPlaced]} {
    error "scan_stitch: [$inst getName] is not placed"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]
if {$count < $scan_chains} {
  error "scan_stitch: $count scan flops for $scan_chains chains"
}

# Port nets, made where the netlist left a port unconnected
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: the design has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set report {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last  [expr {($chain + 1) * $count / $scan_chains - 1}]
  set members [lrange $flops $first $last]

  # Snake through the strips of this chain's height
  set bottom [lindex $members 0 2]
  set top    [lindex $members end 2]
  set strips [expr {max(2, 2 * int(round(($top - $bottom) / ($scan_strip_height * $dbu) / 2.0)))}]
  set step   [expr {max(1.0, double($top - $bottom + 1) / $strips)}]
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set strip [expr {min($strips - 1, int(($y - $bottom) / $step))}]
    lappend keyed [list $strip [expr {$strip % 2 ? -$x : $x}] $inst]
  }
  set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

  # A synchronizer's first stage must never end a chain, since scan_out
  # would then read a metastable node. It trades places with the nearest
  # register before it that is not one.
  if {[regexp $scan_first_stage [[lindex $order end] getName]]} {
    for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
      if {![regexp $scan_first_stage [[lindex $order $index] getName]]} break
    }
    if {$index < 0} {
      error "scan_stitch: chain $chain holds only synchronizer first stages"
    }
    set swap [lindex $order $index]
    lset order $index [lindex $order end]
    lset order end $swap
  }

  # Stitch SCD to the previous register's Q, the first to scan_in
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
      $output connect $previous
    }
  }

  # scan_out leaves its constant driver and takes the last register's Q
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    error "scan_stitch: the design has no port scan_out\[$chain\]"
  }
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    set loads [$old getITerms]
    set tie [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
    if {$tie ne "NULL" && [string match sg13g2_tie* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old
    }
  }
  $port connect $previous

  lappend report [format "chain %d  %5d flops  %d strips  scan_in\[%d\] -> %s ... %s -> scan_out\[%d\]" \
    $chain [llength $order] $strips $chain [[lindex $order 0] getName] [[lindex $order end] getName] $chain]
}

file mkdir $::env(STAGE_REPORTS)
set channel [open $::env(STAGE_REPORTS)/scan_chains.rpt w]
puts $channel [join $report "\n"]
close $channel
puts [join $report "\n"]
