# ---------------------------------------------------------------------
# procs.tcl
# Queries and checks of the area recovery
# ---------------------------------------------------------------------

proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / 1e6}
}

# Standard cell area of the design, fill and blocks left out, in um2
proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

# Cells that the recovery never touches: by master, by name, and every
# cell that drives a clock net
proc held_cells {} {
  global held_masters held_names
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set hold [expr {[$master isBlock] || [$master isFiller] || [regexp $held_names [$inst getName]]}]
    foreach pattern $held_masters {
      if {[string match $pattern [$master getName]]} { set hold 1 }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set hold 1
      }
    }
    if {!$hold} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [net_span $net] > $::reroute_span} { set hold 1 }
      }
    }
    if {$hold} { lappend held $inst }
  }
  return $held
}

# Half perimeter of a net's pins, in um
proc net_span {net} {
  global net_spans
  set name [$net getName]
  if {[info exists net_spans($name)]} { return $net_spans($name) }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend xs $x; lappend ys $y }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} { lappend xs $x; lappend ys $y }
  }
  set span 0.0
  if {[llength $xs]} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set span [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + \
                     ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
  }
  set net_spans($name) $span
  return $span
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Worst slack of the paths through a pin: max for setup, min for hold
proc pin_slack {pin side} {
  set slack [get_property [get_pins $pin] slack_$side]
  if {$slack eq "" || $slack eq "INF"} { return 1e9 }
  return $slack
}

# Budgeted partition pins: {pin {side max|min allowed LOSS}}
proc read_budget_pins {path} {
  set pins [dict create]
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lassign [split $line \t] pin side allowed
    dict set pins $pin [dict create side $side allowed $allowed]
  }
  close $channel
  if {![dict size $pins]} { error "recovery: no budgeted pin in $path" }
  return $pins
}

# Cell pins on the worst paths through a budgeted pin; a point on a top
# port has no cell and is passed over
proc budget_path_iterms {pin} {
  set side [dict get [dict get $::budget_pins $pin] side]
  set iterms {}
  foreach end [find_timing_paths -through [get_pins $pin] -path_delay $side -group_path_count 20 -endpoint_path_count 5] {
    foreach point [get_property $end points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL" || [$iterm getInst] eq "NULL"} continue
      lappend iterms $iterm
    }
  }
  return $iterms
}

# Budgeted pins that lost more slack than their budgets allow
proc budget_misses {} {
  global budget_pins budget_before
  set misses {}
  dict for {pin entry} $budget_pins {
    set lost [expr {[dict get $budget_before $pin] - [pin_slack $pin [dict get $entry side]]}]
    if {$lost > [dict get $entry allowed] + 1e-4} {
      lappend misses $pin
      set ::budget_reasons($pin) [format "lost %.3f ns of %s slack, %.3f ns allowed" $lost [dict get $entry side] \
                                    [dict get $entry allowed]]
    }
  }
  return $misses
}

# Resized cells and removed buffers on the worst paths through a pin: the
# cells on them, and the buffers whose joined nets they pass
proc cone_changes {pin resized removed} {
  set cells [dict create]
  set nets [dict create]
  foreach iterm [budget_path_iterms $pin] {
    dict set cells [[$iterm getInst] getName] 1
    if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getNet] getName] 1 }
  }
  set ::cone_nets [dict keys $nets]
  set found {}
  foreach change $resized {
    if {[dict exists $cells [lindex $change 0]]} { lappend found [lindex $change 0] }
  }
  foreach record $removed {
    if {[dict exists $nets [[joined_net $record] getName]]} { lappend found [lindex $record 0] }
  }
  return $found
}

# Limit slack of the net at a driver pin, as a share of its limit, for
# slew and capacitance; fanout against the library's limit
proc net_within_margins {driver} {
  global change_slew_margin change_cap_margin change_max_fanout
  set net [get_nets -of_objects [get_pins $driver]]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -net $net
  set report [sta::redirect_string_end]
  set kind ""
  foreach line [split $report \n] {
    if {[regexp {^max (slew|capacitance)} $line -> kind]} continue
    if {$kind ne "" && [regexp {^\S+\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)} $line -> limit value slack]} {
      set margin [expr {$kind eq "slew" ? $change_slew_margin : $change_cap_margin}]
      if {$value > $limit * (1.0 - $margin / 100.0)} { return 0 }
    }
  }
  set loads 0
  foreach iterm [[[sta::sta_to_db_pin [get_pins $driver]] getNet] getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return [expr {$loads <= $change_max_fanout}]
}

# Slack of every output pin of each non-held cell and of each driver, at
# the start, so that a change may not make a path that already misses a
# keep margin any worse
proc record_start_slacks {} {
  global start_slacks
  set start_slacks [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && ![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [pin_name $iterm]
      dict set start_slacks $pin [list [pin_slack $pin max] [pin_slack $pin min]]
    }
  }
}

proc keeps_at {pin floor_setup floor_hold} {
  global start_slacks
  lassign [list 1e9 1e9] before_max before_min
  if {[dict exists $start_slacks $pin]} { lassign [dict get $start_slacks $pin] before_max before_min }
  set need_setup [expr {min($before_max, $floor_setup)}]
  set need_hold  [expr {min($before_min, $floor_hold)}]
  set tolerance $::side_tolerance
  expr {[pin_slack $pin max] >= $need_setup - $tolerance && [pin_slack $pin min] >= $need_hold - $tolerance}
}

# A changed cell keeps the margins on its outputs, whatever it had
# before, and the drivers of its inputs lose nothing under them; its
# output nets keep the slew, load and fanout margins
proc change_keeps {inst {extra_setup 0.0} {extra_hold 0.0}} {
  global keep_setup keep_hold guard_setup guard_hold
  set setup [expr {$keep_setup + $guard_setup + $extra_setup}]
  set hold  [expr {$keep_hold + $guard_hold + $extra_hold}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      set pin [pin_name $iterm]
      set ::keep_reason [format "%s setup %.3f hold %.3f" $pin [pin_slack $pin max] [pin_slack $pin min]]
      if {[pin_slack $pin max] < $setup || [pin_slack $pin min] < $hold} { return 0 }
      set ::keep_reason "$pin slew or load margin or fanout"
      if {![net_within_margins $pin]} { return 0 }
    } elseif {[$iterm isInputSignal]} {
      foreach other [[$iterm getNet] getITerms] {
        if {![$other isOutputSignal]} continue
        set pin [pin_name $other]
        set ::keep_reason [format "driver %s setup %.3f hold %.3f" $pin [pin_slack $pin max] [pin_slack $pin min]]
        if {![keeps_at $pin $setup $hold]} { return 0 }
      }
    }
  }
  return 1
}

# The joined driver and nets of a buffer that may be taken out, or empty
proc removal_fits {inst} {
  global change_max_fanout antenna_detour antenna_width antenna_ratio antenna_margin
  set in_net  [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm X] getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL"} { return "" }
  foreach net [list $in_net $out_net] {
    if {[llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} { return "" }
  }
  set driver ""
  set loads 0
  set gate_area 1e9
  set xs {}
  set ys {}
  foreach net [list $in_net $out_net] {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        incr loads
        set area [iterm_gate_area $iterm]
        if {$area > 0} { set gate_area [expr {min($gate_area, $area)}] }
      }
      lassign [$iterm getAvgXY] found x y
      if {$found} { lappend xs $x; lappend ys $y }
    }
  }
  if {$driver eq "" || $loads == 0 || $loads > $change_max_fanout} { return "" }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set span [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + \
                   ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
  if {$span > $::removal_span} { return "" }
  set ratio [expr {$span * $antenna_detour * $antenna_width / $gate_area}]
  if {$ratio > $antenna_ratio / (1.0 + $antenna_margin / 100.0)} { return "" }
  return [list [pin_name $driver] $in_net $out_net]
}

# Gate area of an input pin from its LEF antenna model, or 0
proc iterm_gate_area {iterm} {
  set model [[$iterm getMTerm] getDefaultAntennaModel]
  if {$model eq "NULL"} { return 0 }
  set total 0.0
  foreach pair [$model getGateArea] {
    set total [expr {$total + [lindex $pair 0]}]
  }
  return $total
}

# A trial's joined driver keeps the margins plus a guard
proc driver_keeps {driver guard} {
  global keep_setup keep_hold guard_setup guard_hold
  set ::keep_reason [format "setup %.3f hold %.3f" [pin_slack $driver max] [pin_slack $driver min]]
  if {[pin_slack $driver max] < $keep_setup + $guard_setup + $guard} { return 0 }
  if {[pin_slack $driver min] < $keep_hold + $guard_hold + $guard} { return 0 }
  return [net_within_margins $driver]
}

# Cells resized by type, with their area before and after, and the
# buffers removed
proc write_change_report {path start_area resized removed} {
  set db [ord::get_db]
  set kinds [dict create]
  set before 0.0
  set after 0.0
  foreach change $resized {
    lassign $change name old new
    set a [master_area [$db findMaster $old]]
    set b [master_area [$db findMaster $new]]
    set before [expr {$before + $a}]
    set after [expr {$after + $b}]
    dict update kinds "$old -> $new" entry {
      lassign [expr {[info exists entry] ? $entry : {0 0.0 0.0}}] count ka kb
      set entry [list [incr count] [expr {$ka + $a}] [expr {$kb + $b}]]
    }
  }
  set removed_area 0.0
  set removed_kinds [dict create]
  foreach record $removed {
    set area [master_area [$db findMaster [lindex $record 1]]]
    set removed_area [expr {$removed_area + $area}]
    dict incr removed_kinds [lindex $record 1]
  }
  set channel [open $path w]
  puts $channel [format "cell area before   %10.1f um2" $start_area]
  puts $channel [format "cell area after    %10.1f um2" [cell_area]]
  puts $channel [format "recovered          %10.1f um2" [expr {$start_area - [cell_area]}]]
  puts $channel [format "resized            %6d cells, %9.1f um2 -> %9.1f um2" [llength $resized] $before $after]
  puts $channel [format "removed            %6d buffers, %8.1f um2" [llength $removed] $removed_area]
  puts $channel "\nResized by type: count, area before, area after (um2)"
  foreach kind [lsort [dict keys $kinds]] {
    lassign [dict get $kinds $kind] count a b
    puts $channel [format "  %-36s %5d %9.1f %9.1f" $kind $count $a $b]
  }
  puts $channel "\nRemoved by type"
  foreach kind [lsort [dict keys $removed_kinds]] {
    puts $channel [format "  %-36s %5d" $kind [dict get $removed_kinds $kind]]
  }
  puts $channel "\nResized cells"
  foreach change [lsort -index 0 $resized] { puts $channel "  [join $change { }]" }
  puts $channel "\nRemoved buffers"
  foreach record [lsort -index 0 $removed] { puts $channel "  [lindex $record 0] [lindex $record 1]" }
  close $channel
}

# A stage's changes, for the next stage, and with pass_slacks the start's
# slacks passed on from the stage before
proc write_stage_changes {what pass_slacks} {
  global resized removed
  set channel [open $::env(STAGE_OUT).changes.tcl w]
  puts $channel "# $what"
  puts $channel [list set resized $resized]
  puts $channel [list set removed $removed]
  close $channel
  if {$pass_slacks} {
    file copy -force [file rootname $::env(STAGE_IN)].start_slacks.tcl $::env(STAGE_OUT).start_slacks.tcl
  }
}

# Nets of the resized cells and the joined nets
proc changed_nets {names} {
  set nets [dict create]
  foreach name $names {
    foreach iterm [[[ord::get_db_block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] 1 }
    }
  }
  return [dict keys $nets]
}

# Routes the given nets again; returns the antenna faults left
proc route_again {nets} {
  global reports place_seed antenna_cell antenna_margin antenna_rounds
  global_route -start_incremental -allow_congestion
  foreach name $nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set layers [wire_layers $wire]
      if {$layers ne ""} { keep_net_layers [list $name] $layers }
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
  set ::markers_left [route_clearing_markers]
  if {$::markers_left} { return -1 }
  set antenna_faults [check_antennas]
  for {set round 0} {$antenna_faults > 0 && $round < $antenna_rounds && !$::markers_left} {incr round} {
    # Metal bridges first, then diodes (the recovery adds no other cell),
    # routed again only where faults stay
    repair_antennas $antenna_cell -ratio_margin $antenna_margin -jumper_only
    set ::markers_left [route_clearing_markers]
    set antenna_faults [check_antennas]
    if {$antenna_faults > 0 && !$::markers_left} {
      repair_antennas $antenna_cell -ratio_margin $antenna_margin -diode_only
      global_connect
      set ::markers_left [route_clearing_markers]
      set antenna_faults [check_antennas]
    }
  }
  return $antenna_faults
}

# Detailed routing bounded in time. The nets of each marker left, those
# that were not routed again among them, lose their wires and are routed
# once more, for a few rounds; returns the markers left.
proc route_clearing_markers {} {
  global reports place_seed route_seconds marker_rounds
  set drc $reports/recovery_drc.rpt
  detailed_route_bounded $route_seconds -output_drc $drc -or_seed $place_seed
  for {set round 0} {$round < $marker_rounds} {incr round} {
    set nets [marker_nets $drc]
    if {![llength $nets]} { return 0 }
    puts "recovery: [llength $nets] nets of routing markers routed again"
    global_route -start_incremental -allow_congestion
    foreach name $nets {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -allow_congestion
    detailed_route_bounded $route_seconds -output_drc $drc -or_seed $place_seed
  }
  return [llength [marker_nets $drc]]
}

# Signal nets named by the markers of a router report
proc marker_nets {path} {
  set nets {}
  if {![file exists $path]} { return $nets }
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets $name }
    }
  }
  close $channel
  return [lsort -unique $nets]
}

# Range of signal layers above Metal1 that a routed wire uses, such as
# Metal3-Metal5, or empty; a net routed again keeps to it, since the
# incremental global router would otherwise lead a long net on the lower
# layers
proc wire_layers {wire} {
  global min_routing_layer
  set tech [[ord::get_db] getTech]
  set low 99
  set high -1
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    if {$op == 12} break
    if {[catch {$decoder getLayer} layer] || $layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    set level [$layer getRoutingLevel]
    if {$level < [[$tech findLayer $min_routing_layer] getRoutingLevel]} continue
    set low [expr {min($low, $level)}]
    set high [expr {max($high, $level)}]
  }
  if {$high < 0} { return "" }
  return "[[$tech findRoutingLayer $low] getName]-[[$tech findRoutingLayer $high] getName]"
}

# A master swap that keeps the cell's placed box where it stood: odb keeps
# the origin of the orientation's transform, which for a mirrored cell of
# another width moves the box
proc swap_in_place {inst master} {
  lassign [$inst getLocation] x y
  $inst swapMaster $master
  $inst setLocation $x $y
}

# The net that a removed buffer's two nets became: by either name, or as
# the net of the joined driver, which for a chain of removed buffers is
# the first driver that stands
proc joined_net {record} {
  global removed
  set block [ord::get_db_block]
  foreach name [lrange $record 4 5] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { return $net }
  }
  lassign [split [lindex $record 6] /] inst_name pin
  set inst [$block findInst $inst_name]
  if {$inst ne "NULL"} { return [[$inst findITerm $pin] getNet] }
  foreach other $removed {
    if {[lindex $other 0] eq $inst_name} { return [joined_net $other] }
  }
  error "recovery: the joined net of removed buffer [lindex $record 0] is not found"
}

# Changes whose nets couple to the given victim nets by at least
# aggressor_ff in all, from the routed extraction's coupling
proc coupled_changes {work victims resized removed} {
  global aggressor_ff
  set channel [open $work/victims.txt w]
  puts $channel [join $victims \n]
  close $channel
  set channel [open $work/changes.txt w]
  foreach change $resized {
    set nets {}
    foreach iterm [[[ord::get_db_block] findInst [lindex $change 0]] getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { lappend nets [[$iterm getNet] getName] }
    }
    puts $channel "[lindex $change 0] [join $nets { }]"
  }
  foreach record $removed {
    puts $channel "[lindex $record 0] [[joined_net $record] getName]"
  }
  close $channel
  set found {}
  foreach line [split [exec python3 flow/recovery/aggressors.py --spef $work/nominal.spef \
                         --victims $work/victims.txt --changes $work/changes.txt --min-ff $aggressor_ff] \n] {
    if {$line ne ""} { lappend found [lindex $line 0] }
  }
  return $found
}
