# ---------------------------------------------------------------------
# edit.tcl
# Netlist edits, scan and placement of the functional ECO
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

# Every cell of the release with its placement status, and the nets whose
# wires the ECO must redo
set kept_status [dict create]
foreach inst [$block getInsts] {
  dict set kept_status [$inst getName] [$inst getPlacementStatus]
}
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# The release's route capacity, so that its global routes fit again. The
# release's routes already overflow some gcell edges in the strips, which
# its detailed routing resolved, so the session accepts overflow.
source flow/top/route_capacity.tcl
global_route -start_incremental -allow_congestion

# =====================================================================
# Netlist edits
# =====================================================================
# New registers become their scan twins and keep their names. New gates
# and nets take the prefix of the settings, since synthesis numbers them
# afresh.
# Names read from Verilog keep their brackets escaped, as the release's do,
# so that the DEF and the netlist name a new register's bits alike
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

set new_insts  [dict create]
set requests   {}
set changed    {}
proc eco_cell {name master} {
  global db block new_insts
  set twin [$db findMaster [regsub {^sg13g2_df} $master sg13g2_sdf]]
  if {[string match sg13g2_df* $master] && $twin ne "NULL"} {
    set cell [odb::dbInst_create $block $twin [escaped $name]]
  } elseif {[regexp {^sg13g2_(s?df|s?lgcp)} $master]} {
    set cell [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
  } else {
    set cell [odb::dbInst_create $block [$db findMaster $master] "$::eco_prefix[string trimright $name _]"]
  }
  if {$cell eq "NULL"} {
    error "eco: can't create $name ($master)"
  }
  dict set new_insts $name $cell
}
proc eco_pin {name pin args} {
  global requests
  lappend requests [list $name $pin $args]
}
proc eco_input {name pin args} {
  global changed
  lappend changed [list $name $pin $args]
}
source $::env(ECO_EDITS)
puts "eco: [dict size $new_insts] new cells, [llength $changed] changed register inputs"

# A reference of the edit list to a net of the routed top
proc source_net {reference} {
  global block
  lassign $reference kind first second
  switch $kind {
    new {
      set net [$block findNet [escaped "${::eco_prefix}_$first"]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [escaped "${::eco_prefix}_$first"]]
      }
      return $net
    }
    old {
      set inst [$block findInst $first]
      if {$inst eq "NULL"} {
        error "eco: the release's $first is not in the routed top"
      }
      set net [[$inst findITerm $second] getNet]
      if {$net eq "NULL"} {
        error "eco: $first/$second has no net in the routed top"
      }
      return $net
    }
    port {
      return [[$block findBTerm $first] getNet]
    }
  }
  error "eco: unknown reference $reference"
}

# =====================================================================
# First positions
# =====================================================================
# The new logic stays in the north strip, above every partition, where the
# residual output registers and the register file stand
set strip_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
  }
}
set strip_bottom [expr {$strip_bottom / double($dbu)}]

proc in_strip {inst} {
  expr {[lindex [centre $inst] 1] >= $::strip_bottom}
}

# Each new cell starts at the median of the kept cells that it connects
# to: the drivers of the release's nets that it reads (nets of up to 16
# loads, so that the clock, resets and scan enable do not pull) and the
# changed register whose input it drives, counted three times. A release
# net driven from outside the strip, such as the residual valid from the
# south strip, pulls no cell, since it is taken at a copy in the strip
# (run Q11 put a compare gate beside the valid's register in the south
# strip). A cell that connects to new cells alone takes the median of
# those, found in a few rounds. Anchoring a whole cone at its register
# crowded the north strip's middle, where the router could not finish
# (runs Q5 and Q6), and so did a median over the new neighbours of every
# cell (run Q12).
set anchors [dict create]
set links   [dict create]
proc add_anchor {name x y} {
  global anchors
  dict lappend anchors $name [list $x $y]
}
foreach request $requests {
  lassign $request name pin reference
  if {[lindex $reference 0] eq "new"} {
    dict lappend links [lindex $reference 1] $name
    continue
  }
  set net [source_net $reference]
  if {[llength [$net getITerms]] > 17} continue
  set driver [driver_of $net]
  if {$driver ne "NULL" && [in_strip $driver]} {
    add_anchor $name {*}[centre $driver]
  }
}
# The cell that drives a changed register input counts that register
foreach change $changed {
  lassign $change name pin reference
  if {[lindex $reference 0] ne "new"} continue
  set register [$block findInst $name]
  foreach request $requests {
    lassign $request cell request_pin request_reference
    if {$request_reference eq $reference && [[[dict get $new_insts $cell] findITerm $request_pin] isOutputSignal]} {
      foreach weight {1 2 3} {
        add_anchor $cell {*}[centre $register]
      }
    }
  }
}

set position [dict create]
set all_anchors [concat {*}[dict values $anchors]]
set mean_x [expr {[::tcl::mathop::+ {*}[lmap point $all_anchors {lindex $point 0}]] / [llength $all_anchors]}]
set mean_y [expr {[::tcl::mathop::+ {*}[lmap point $all_anchors {lindex $point 1}]] / [llength $all_anchors]}]
dict for {name cell} $new_insts {
  dict set position $name [list $mean_x $mean_y]
}
# The median rather than the mean, so that a far input, such as a result
# from the south strip, does not pull a cell onto the array
proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count % 2} {
    return [lindex $values [expr {$count / 2}]]
  }
  expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}
}

set neighbours [dict create]
dict for {net members} $links {
  foreach name $members {
    foreach other $members {
      if {$other ne $name} {
        dict lappend neighbours $name $other
      }
    }
  }
}
for {set round 0} {$round < 40} {incr round} {
  set next [dict create]
  dict for {name cell} $new_insts {
    set points {}
    if {[dict exists $anchors $name]} {
      dict set next $name [list [median [lmap point [dict get $anchors $name] {lindex $point 0}]] \
        [median [lmap point [dict get $anchors $name] {lindex $point 1}]]]
      continue
    }
    if {[dict exists $neighbours $name]} {
      foreach other [dict get $neighbours $name] {
        lappend points [dict get $position $other]
      }
    }
    if {[llength $points] == 0} {
      dict set next $name [dict get $position $name]
      continue
    }
    dict set next $name [list [median [lmap point $points {lindex $point 0}]] \
      [median [lmap point $points {lindex $point 1}]]]
  }
  set position $next
}

# The array and the SRAM have no rows, so each first position moves to
# the nearest row of the strip
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] / double($dbu) < $strip_bottom} continue
  lappend rows [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}]]
}
proc nearest_row {x y} {
  global rows
  set best_distance inf
  foreach row $rows {
    lassign $row row_x0 row_y row_x1
    set row_x [expr {min(max($x, $row_x0), $row_x1 - 5.0)}]
    set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $row_x $row_y]
    }
  }
  return $best
}
dict for {name point} $position {
  dict set position $name [nearest_row {*}$point]
}

# =====================================================================
# Connections
# =====================================================================
# A port, such as the scan enable, or a net of over 16 loads, such as a
# reset, reaches its loads through a buffer tree. It is taken from the
# copy in the strip with a pin nearest the new cell, among those that
# drive registers and have room for one more load within the fanout limit.
# The clock is taken the same way from a leaf or from a net one level
# above the leaves. Every leaf near the flags already drives eight
# registers, the library's limit, and the nearest leaf with room lay
# 800 um away, where the new load broke the clock slew limit (run F9). A
# net above the leaves clocks about 0.2 ns ahead of them, which the gate
# and its buffers make up, whereas a trunk net gave the gate a clock 1.1
# ns early (run Q5). A release net driven from outside the strip is taken
# at its nearest copy in the strip, behind buffers or pairs of inverters,
# but not on a port's own net. Other nets are taken at their driver, since
# a copy at the end of a repair chain can arrive over 2 ns later.
proc nearest_copy {net x y leaves} {
  set copies {}
  set feeds [dict create]
  set pending [list [list $net 0]]
  set seen [dict create]
  while {[llength $pending]} {
    lassign [lindex $pending end] current inverted
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    set leaf 0
    set distance inf
    set outputs {}
    foreach iterm [$current getITerms] {
      set load [$iterm getInst]
      lassign [centre $load] load_x load_y
      set distance [expr {min($distance, abs($load_x - $x) + abs($load_y - $y))}]
      if {![$iterm isInputSignal]} continue
      set master [[$load getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
        set output [[$load findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output [expr {$inverted ^ ($kind eq "inv")}]]
          lappend outputs [$output getName]
        }
      } elseif {[regexp {^sg13g2_s?df} $master]} {
        set leaf 1
      }
    }
    lappend copies [list $current $inverted $leaf $distance $outputs]
    foreach output $outputs {
      dict set feeds $output [$current getName]
    }
  }

  # Nets one level above the registers' own, for the clock
  set above [dict create]
  foreach copy $copies {
    lassign $copy current inverted leaf
    if {$leaf && [dict exists $feeds [$current getName]]} {
      dict set above [dict get $feeds [$current getName]] 1
    }
  }

  set best_distance inf
  foreach copy $copies {
    lassign $copy current inverted leaf distance
    set driver [driver_of $current]
    if {$inverted || $driver eq "NULL" || [llength [$current getBTerms]] || ![in_strip $driver]
        || ($leaves ne "input" && [llength [$current getITerms]] > $::eco_max_fanout)} continue
    switch $leaves {
      registers { if {!$leaf} continue }
      clock     { if {!$leaf && ![dict exists $above [$current getName]]} continue }
    }
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $current
    }
  }
  if {$best_distance == inf} {
    error "eco: [$net getName] has no copy with room in the north strip"
  }
  return $best
}

set clock_leaf NULL
set kept_loads [dict create]
foreach request $requests {
  lassign $request name pin reference
  set cell [dict get $new_insts $name]
  set net [source_net $reference]
  if {[lindex $reference 0] eq "port" && [lindex $reference 1] eq $htree_clock} {
    set net [nearest_copy $net {*}[dict get $position $name] clock]
  } elseif {[lindex $reference 0] eq "port" || ([lindex $reference 0] eq "old" && [llength [$net getITerms]] > 17)} {
    # A bus input whose copies drive no register, such as an address bit
    # in front of its holding register's select, is taken at any buffered
    # copy, and the repair splits the net if it grows past the fanout limit
    if {[catch {nearest_copy $net {*}[dict get $position $name] registers} copy]} {
      set copy [nearest_copy $net {*}[dict get $position $name] input]
    }
    set net $copy
  } elseif {[lindex $reference 0] eq "old" && ![in_strip [driver_of $net]]} {
    set net [nearest_copy $net {*}[dict get $position $name] strip]
  }
  if {[lindex $reference 0] eq "port" && [lindex $reference 1] eq $htree_clock} {
    set clock_leaf $net
  } elseif {[lindex $reference 0] ne "new"} {
    dict lappend kept_loads [$net getName] [list $name $pin]
    continue
  }
  [$cell findITerm $pin] connect $net
  touch $net
}

# A kept net whose new loads are many or far from its driver reaches them
# through one new buffer beside the driver, so that the kept net gains a
# single short branch and the repair may work on the new net alone
set split_buffer [$db findMaster $eco_split_buffer]
set splits 0
dict for {net_name loads} $kept_loads {
  set net [$block findNet $net_name]
  set driver [driver_of $net]
  set reach 0.0
  if {$driver ne "NULL" && [[$driver getMaster] isBlock]} {
    set driver NULL
  }
  if {$driver ne "NULL"} {
    lassign [centre $driver] driver_x driver_y
    foreach load $loads {
      lassign [dict get $position [lindex $load 0]] x y
      set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
  }
  if {$driver ne "NULL" && ([llength $loads] >= $eco_split_loads || $reach > $eco_split_reach)} {
    set name "${eco_prefix}_split_$splits"
    set buffer [odb::dbInst_create $block $split_buffer $name]
    dict set new_insts $name $buffer
    dict set position $name [list $driver_x $driver_y]
    [$buffer findITerm A] connect $net
    touch $net
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm X] connect $net
    incr splits
  }
  foreach load $loads {
    lassign $load name pin
    [[dict get $new_insts $name] findITerm $pin] connect $net
  }
  touch $net
}
puts "eco: $splits kept nets reach their new loads through a new buffer"

# Scan enables of the new flops, whose scan data the stitching gives
set scan_enable [[$block findBTerm scan_en] getNet]
dict for {name cell} $new_insts {
  set enable [$cell findITerm SCE]
  if {$enable ne "NULL" && [$enable getNet] eq "NULL"} {
    set net [nearest_copy $scan_enable {*}[dict get $position $name] registers]
    $enable connect $net
    touch $net
  }
}

# Changed register inputs leave their old cones
set dropped {}
foreach change $changed {
  lassign $change name pin reference
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [source_net $reference]
  touch $old
  touch [source_net $reference]
  lappend dropped $old
}

# Cells that now drive nothing go, back through their inputs
set removed {}
while {[llength $dropped]} {
  set net [lindex $dropped end]
  set dropped [lrange $dropped 0 end-1]
  if {[llength [$net getBTerms]]} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads} continue
  set driver [driver_of $net]
  if {$driver eq "NULL" || [[$driver getMaster] isBlock] \
      || [regexp {^sg13g2_(s?df|dl|s?lgcp)} [[$driver getMaster] getName]]} continue
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
      lappend dropped $input
      touch $input
    }
  }
  lappend removed "[$driver getName] [[$driver getMaster] getName]"
  odb::dbInst_destroy $driver
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
puts "eco: [llength $removed] cells of the old cones removed"

# =====================================================================
# Scan chain
# =====================================================================
# The new flops join the top's core chain at the link nearest them, in
# the order of a path from the link's first register to its last. They go
# in ahead of the link's last register, behind any buffers and inverter
# pairs that the release's repairs put on the link, which keep their loads.
# Each register's successor is searched for through every buffer, inverter
# and delay cell behind its output.
proc chain_registers {chain} {
  global block
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {$net ne "NULL"} {
    set next NULL
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending] && $next eq "NULL"} {
      set current [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[dict exists $seen [$current getName]]} continue
      dict set seen [$current getName] 1
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          set next $load
          break
        }
        if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$load getMaster] getName]]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [$output getNet]
            }
          }
        }
      }
    }
    if {$next eq "NULL"} break
    lappend flops $next
    set net [[$next findITerm Q] getNet]
  }
  return $flops
}

set new_flops {}
dict for {name cell} $new_insts {
  if {[$cell findITerm SCD] ne "NULL"} {
    lappend new_flops [list $name [lindex [dict get $position $name] 0]]
  }
}
set new_flops [lmap entry [lsort -real -index 1 $new_flops] {lindex $entry 0}]
set scan_link {}
if {[llength $new_flops]} {
  set flops_x [expr {[::tcl::mathop::+ {*}[lmap name $new_flops {lindex [dict get $position $name] 0}]] / [llength $new_flops]}]
  set flops_y [expr {[::tcl::mathop::+ {*}[lmap name $new_flops {lindex [dict get $position $name] 1}]] / [llength $new_flops]}]

  set best_distance inf
  foreach chain $eco_scan_chains {
    set flops [chain_registers $chain]
    for {set index 0} {$index < [llength $flops] - 1} {incr index} {
      lassign [centre [lindex $flops $index]] x0 y0
      lassign [centre [lindex $flops [expr {$index + 1}]]] x1 y1
      set distance [expr {abs(($x0 + $x1) / 2 - $flops_x) + abs(($y0 + $y1) / 2 - $flops_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set link [list $chain [lindex $flops $index] [lindex $flops [expr {$index + 1}]]]
      }
    }
  }
  lassign $link scan_chain scan_from scan_to
  set scan_data [$scan_to findITerm SCD]
  set previous [$scan_data getNet]
  $scan_data disconnect
  foreach name $new_flops {
    set cell [dict get $new_insts $name]
    [$cell findITerm SCD] connect $previous
    touch $previous
    set previous [[$cell findITerm Q] getNet]
  }
  $scan_data connect $previous
  touch $previous
  set scan_link [list $scan_chain [$scan_from getName] [$scan_to getName] [llength $new_flops]]
  puts [format "eco: %d flops join chain %d between %s and %s" [llength $new_flops] $scan_chain \
    [$scan_from getName] [$scan_to getName]]
}

# =====================================================================
# Flag clock
# =====================================================================
# The new clock gate would drive 16 clock pins, twice the library's fanout
# limit, so two buffers of eight, each at the middle of its flops, share
# them in the order of the flops' first positions
if {$eco_clock_gate ne ""} {
  set gate_clock [[[dict get $new_insts $eco_clock_gate] findITerm GCLK] getNet]
  set flag_buffer [$db findMaster $eco_clock_buffer]
  set groups [expr {([llength $new_flops] + $eco_clock_fanout - 1) / $eco_clock_fanout}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $new_flops [expr {$group * $eco_clock_fanout}] [expr {($group + 1) * $eco_clock_fanout - 1}]]
    set name "[file rootname [file rootname $eco_clock_gate]].clock_buffer_$group"
    set buffer [odb::dbInst_create $block $flag_buffer $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $gate_clock
    [$buffer findITerm X] connect $net
    foreach member $members {
      set clock_pin [[dict get $new_insts $member] findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $net
    }
    dict set new_insts $name $buffer
    dict set position $name [list [median [lmap member $members {lindex [dict get $position $member] 0}]] \
      [median [lmap member $members {lindex [dict get $position $member] 1}]]]
    touch $net
  }
  touch $gate_clock
  puts "eco: $groups buffers share the flag clock"
}

# =====================================================================
# Placement
# =====================================================================
# Fill cells go from the rows around each new cell, every kept cell is
# locked where it stands, and the new cells are legalized from their
# first positions
set reach [expr {round($eco_fill_reach * $dbu)}]
set spots [dict create]
dict for {name cell} $new_insts {
  lassign [dict get $position $name] x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  dict lappend spots "[expr {$x / $reach}] [expr {$y / $reach}]" [list $x $y]
}
set fill_removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isFiller] && ![string match $eco_decap_cells [$master getName]]} continue
  set box [$inst getBBox]
  set column [expr {[$box xMin] / $reach}]
  set row    [expr {[$box yMin] / $reach}]
  set near 0
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key "[expr {$column + $dx}] [expr {$row + $dy}]"
      if {![dict exists $spots $key]} continue
      foreach spot [dict get $spots $key] {
        lassign $spot x y
        if {[$box xMax] >= $x - $reach && [$box xMin] <= $x + $reach && \
            [$box yMax] >= $y - $reach && [$box yMin] <= $y + $reach} {
          set near 1
        }
      }
    }
  }
  if {$near} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "eco: $fill_removed fill cells removed around the new cells"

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

lock_kept
dict for {name cell} $new_insts {
  lassign [dict get $position $name] x y
  $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $cell setPlacementStatus PLACED
}
global_connect
detailed_placement
check_placement

global_route -end_incremental -allow_congestion
unlock_kept

# Chains as they now stand, for the scan shift simulation
set report {}
foreach {number clock} $scan_chains {
  set flops [chain_registers $number]
  lappend report [format "chain %2d  %-10s %5d flops  scan_in\[%d\] -> %s ... %s -> scan_out\[%d\]" \
    $number $clock [llength $flops] $number [[lindex $flops 0] getName] [[lindex $flops end] getName] $number]
}
set channel [open $reports/scan_chains.rpt w]
puts $channel [join $report "\n"]
close $channel
puts [join $report "\n"]

# =====================================================================
# Database and state
# =====================================================================
# The routing stage takes the kept cells, the nets to route again and the
# clock leaf from here
set channel [open $::env(STAGE_OUT).state.tcl w]
puts $channel [list set kept_status $kept_status]
puts $channel [list set touched $touched]
puts $channel [list set clock_leaf_name [expr {$clock_leaf eq "NULL" ? "" : [$clock_leaf getName]}]]
puts $channel [list set removed $removed]
puts $channel [list set fill_removed $fill_removed]
puts $channel [list set scan_link $scan_link]
puts $channel [list set new_names [lmap cell [dict values $new_insts] {$cell getName}]]
close $channel

source flow/common/save.tcl
