# ---------------------------------------------------------------------
# scan.tcl
# Top level scan chains, one clock each, stitched by location
# ---------------------------------------------------------------------

# The top's registers lie in a ring of strips around the partition array,
# so each clock's registers are ordered by their angle around the core's
# centre and cut into chains of equal length. Reads scan_chains and
# scan_first_stage from the settings.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0}]

# Source port of a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|clkbuf)} $master]} {
      set iterm [$driver findITerm A]
    } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
      set iterm [$driver findITerm CLK]
    } else {
      return ""
    }
  }
  return ""
}

# =====================================================================
# Registers by clock
# =====================================================================
set by_clock {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  if {![$inst isPlaced]} {
    error "scan: [$inst getName] is not placed"
  }
  set clock [clock_root [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan: the clock of [$inst getName] reaches no clock port"
  }
  lassign [$inst getLocation] x y
  set angle [expr {atan2($y - $centre_y, $x - $centre_x)}]
  dict lappend by_clock $clock [list $inst $angle]
}

set chains_of {}
foreach {chain clock} $scan_chains {
  dict lappend chains_of $clock $chain
}
if {[lsort [dict keys $by_clock]] ne [lsort [dict keys $chains_of]]} {
  error "scan: registers on [dict keys $by_clock], chains for [dict keys $chains_of]"
}

# =====================================================================
# Stitching
# =====================================================================
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: the design has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set report {}
dict for {clock chains} $chains_of {
  set flops [lmap entry [lsort -real -index 1 [dict get $by_clock $clock]] {lindex $entry 0}]
  set count [llength $flops]
  set index 0
  foreach chain $chains {
    set first [expr {$index * $count / [llength $chains]}]
    set last  [expr {($index + 1) * $count / [llength $chains] - 1}]
    set order [lrange $flops $first $last]
    incr index

    # A synchronizer's first stage must never end a chain, where scan_out
    # would read a metastable node. It trades places with the nearest
    # register before it that is not one.
    if {[regexp $scan_first_stage [[lindex $order end] getName]]} {
      for {set swap [expr {[llength $order] - 2}]} {$swap >= 0} {incr swap -1} {
        if {![regexp $scan_first_stage [[lindex $order $swap] getName]]} break
      }
      if {$swap < 0} {
        error "scan: chain $chain holds only synchronizer first stages"
      }
      set other [lindex $order $swap]
      lset order $swap [lindex $order end]
      lset order end $other
    }

    # SCD takes the previous register's Q, the first one scan_in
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

    # scan_out leaves its constant driver for the last register's Q
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old  [$port getNet]
    if {$old ne "NULL"} {
      $port disconnect
      set loads [$old getITerms]
      set tie [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : "NULL"}]
      if {$tie ne "NULL" && [string match sg13g2_tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
      if {[llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
    $port connect $previous

    lappend report [format "chain %2d  %-10s %5d flops  scan_in\[%d\] -> %s ... %s -> scan_out\[%d\]" \
      $chain $clock [llength $order] $chain [[lindex $order 0] getName] [[lindex $order end] getName] $chain]
  }
}

file mkdir $::env(STAGE_REPORTS)
set channel [open $::env(STAGE_REPORTS)/scan_chains.rpt w]
puts $channel [join $report "\n"]
close $channel
puts [join $report "\n"]
