# ---------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of both levels at one corner and mode
# ---------------------------------------------------------------------

# The session writes its worst paths to FLAT_OUT.rpt and its figures to
# FLAT_OUT.txt, one record a line, which scripts/own_checks.py judges

set corner [string toupper $::env(FLAT_CORNER)]
set group_master ftc_group
set group_clock  core_clk

# =====================================================================
# Libraries and netlists
# =====================================================================
if {[info exists ::env(FLAT_LIBS)]} {
  foreach library $::env(FLAT_LIBS) {
    read_liberty $library
  }
} else {
  read_liberty $::env(STDCELL_LIB_$corner)
  read_liberty $::env(SRAM_LIB_$corner)
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_GROUP_NETLIST)
link_design -hier $::env(FLAT_TOP)

set groups [lmap cell [get_cells -filter "ref_name == $group_master"] {get_full_name $cell}]
if {![llength $groups]} {
  error "flat_timing: no instance of $group_master in $::env(FLAT_TOP)"
}

# =====================================================================
# Parasitics and constraints
# =====================================================================
# The constraints place the port budgets at the registers' mean clock
# arrival, which needs the parasitics. Their set_load comes after the
# parasitics, so those are read once more.
proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach group $::groups {
    read_spef -path $group $::env(FLAT_GROUP_SPEF)
  }
}

proc read_constraints {} {
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]
  read_parasitics
}

read_parasitics
set ::clock_tree_built 1
read_constraints

# =====================================================================
# Clock arrivals
# =====================================================================
# Early and late latency of a clock's edge at a pin, whichever way the
# pin itself switches
proc latency {pin clock edge} {
  with_output_to_variable text [list report_arrival -digits 5 $pin]
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set edge_time [expr {$edge eq "rise" ? 0.0 : [sta::time_sta_ui [lindex [$clock waveform] 1]]}]
  set head [string map {( \\( ) \\) ^ \\^} "([get_name $clock] $mark)"]
  if {![regexp "$head r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    error "flat_timing: no [get_name $clock] arrival at [get_full_name $pin]"
  }
  foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
    if {[string is double -strict $early] && [string is double -strict $late]} {
      return [list [expr {$early - $edge_time}] [expr {$late - $edge_time}]]
    }
  }
  error "flat_timing: no [get_name $clock] arrival at [get_full_name $pin]"
}

proc owner {name} {
  foreach group $::groups {
    if {[string match $group/* $name]} {
      return $group
    }
  }
  return top
}

# =====================================================================
# Port reference
# =====================================================================
# Flat, the constraints' helper would take the mean over every register
# of both levels. The specification counts the top's budgets from the mean
# at the top's port registers, so the constraints are read again with the
# port register nearest that mean as the reference.
set top_registers {}
foreach clock [all_clocks] {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_full_name [$pin instance]]
    set master [get_property [$pin instance] ref_name]
    if {[string match sg13g2_*lgcp* $master] || [string match RM_* $master] || [owner $cell] ne "top"} continue
    dict set top_registers $cell [list [get_name $clock] $pin]
  }
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs [lmap port [all_inputs] {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]

# Registers at the far end of every port path that starts and ends on
# the same clock
set port_registers {}
foreach {ends side} [list \
    [find_timing_paths -from $data_inputs -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1] endpoint \
    [find_timing_paths -to [all_outputs] -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1] startpoint] {
  foreach end $ends {
    set start_clock [get_property $end startpoint_clock]
    set end_clock [get_property $end endpoint_clock]
    if {$start_clock eq "" || $end_clock eq "" || [get_name $start_clock] ne [get_name $end_clock]} continue
    set cell [get_full_name [[get_property $end $side] instance]]
    if {![dict exists $top_registers $cell]} continue
    lassign [dict get $top_registers $cell] clock pin
    if {$clock eq [get_name $start_clock]} {
      dict set port_registers $clock $cell $pin
    }
  }
}

set port_reference {}
dict for {clock cells} $port_registers {
  set times {}
  dict for {cell pin} $cells {
    lassign [latency $pin [get_clocks $clock] rise] early late
    lappend times [list [expr {($early + $late) / 2}] $cell $pin $early $late]
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap time $times {lindex $time 0}]] / [llength $times]}]
  set nearest [lindex [lsort -real -index 0 [lmap time [lsort -index 1 $times] {
    list [expr {abs([lindex $time 0] - $mean)}] {*}[lrange $time 2 end]
  }]] 0]
  dict set port_reference $clock [list $mean [llength $times] {*}[lrange $nearest 1 end]]
}

proc port_reference {clock} {
  set name [get_name [get_clocks $clock]]
  if {![dict exists $::port_reference $name]} {
    error "flat_timing: no port register of $name"
  }
  dict set ::port_reference_taken $name 1
  return [list -clock $name -reference_pin [lindex [dict get $::port_reference $name] 2]]
}

# The constraints source the helper again, which redefines at_mean_arrival
proc take_port_reference {args} {
  if {[info procs ::at_mean_arrival] ne ""} {
    proc ::at_mean_arrival {clock} {port_reference $clock}
  }
}

set port_reference_taken {}
trace add execution source leave take_port_reference
read_constraints
trace remove execution source leave take_port_reference

foreach clock [dict keys $port_reference] {
  if {![dict exists $port_reference_taken $clock]} {
    error "flat_timing: the constraints take no port reference for $clock"
  }
}

set data [open $::env(FLAT_OUT).txt w]
puts $data "session $::env(FLAT_MODE) $::env(FLAT_CORNER) [join $groups ,]"
foreach clock [all_clocks] {
  puts $data "period [get_name $clock] [get_property $clock period]"
}
dict for {clock reference} $port_reference {
  lassign $reference mean count pin early late
  puts $data [format "reference %s %.5f %d %s %.5f %.5f" $clock $mean $count [get_full_name $pin] $early $late]
}

# =====================================================================
# Annotation
# =====================================================================
# A driver without loads, such as an unused SRAM output, has no
# parasitics and is only counted
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set floating 0
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    set pin [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {$pin eq ""} {
    error "flat_timing: can't read the annotation report line '$line'"
  }
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
  if {[llength $loads]} {
    puts $data "unannotated $name"
  } else {
    incr floating
  }
}
puts $data "floating $floating"

# =====================================================================
# Slack
# =====================================================================
foreach {side check} {max setup min hold} {
  puts $data [format "slack %s %.4f %.4f %d" $check [sta::worst_slack -$side] \
    [sta::total_negative_slack -$side] [sta::endpoint_violation_count $side]]
}

set paths [open $::env(FLAT_OUT).rpt w]
foreach side {max min} {
  with_output_to_variable text {
    report_checks -path_delay $side -group_path_count 10 -sort_by_slack -digits 3 -fields {slew cap}
  }
  puts $paths $text
}
close $paths

# =====================================================================
# Clock pins
# =====================================================================
# Registers and SRAMs with their level, clock gates aside
set clock_pin_of {}
foreach clock [all_clocks] {
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set cell [$pin instance]
      set master [get_property $cell ref_name]
      if {[string match sg13g2_*lgcp* $master]} continue
      set kind [expr {[string match RM_* $master] ? "sram" : "flop"}]
      set name [get_full_name $pin]
      puts $data "clock [get_name $clock] $name $kind [owner $name] [join [latency $pin $clock $edge]]"
      dict set clock_pin_of [get_full_name $cell] $name
    }
  }
}

# Partition taps, at the first cell behind each clock pin
foreach group $groups {
  set inner [get_nets [string map {[ \\[ ] \\]} $group/$group_clock]]
  foreach pin [get_pins -of_objects $inner -filter "direction == input"] {
    puts $data "tap $group [get_full_name $pin] [join [latency $pin [get_clocks $group_clock] rise]]"
  }
}

# Registers that drive an SRAM's inputs or take its read data
foreach sram [get_cells -hier -filter "ref_name =~ RM_*"] {
  set inputs  [get_pins -of_objects $sram -filter "direction == input"]
  set outputs [get_pins -of_objects $sram -filter "direction == output"]
  set data_inputs [lmap pin $inputs {expr {[sta::is_clock $pin] ? [continue] : $pin}}]
  set cells [concat \
    [get_fanin -to $data_inputs -startpoints_only -only_cells -flat] \
    [get_fanout -from $outputs -endpoints_only -only_cells -flat]]
  foreach cell [lsort -unique [lmap cell $cells {get_full_name $cell}]] {
    if {[dict exists $clock_pin_of $cell] && $cell ne [get_full_name $sram]} {
      puts $data "neighbour [get_full_name $sram] [dict get $clock_pin_of $cell]"
    }
  }
}

# =====================================================================
# Partition ports
# =====================================================================
# An input is read at the cells behind the pin, an output at the cell
# that drives it. Required times follow from arrival and slack.
proc timing_value {pin property} {
  set value [get_property $pin $property]
  expr {[string is double -strict $value] ? $value : "-"}
}

foreach group $groups {
  foreach port [get_pins $group/*] {
    set name [get_full_name $port]
    if {$name eq "$group/$group_clock"} continue
    set direction [get_property $port direction]
    set inner [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {$inner eq ""} {
      error "flat_timing: no net behind $name"
    }
    set side [expr {$direction eq "input" ? "input" : "output"}]
    foreach pin [get_pins -of_objects $inner -filter "direction == $side"] {
      set values {}
      foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
                        slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        lappend values [timing_value $pin $property]
      }
      puts $data "port $group [string range $name [string length $group/] end] $direction [get_full_name $pin] [join $values]"
    }
  }
}

# =====================================================================
# Clock network slews
# =====================================================================
foreach cell [get_cells -hier -filter "is_hierarchical == false" *] {
  foreach pin [get_pins -of_objects $cell] {
    if {![sta::is_clock $pin]} continue
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    puts $data [format "slew %s %s %s %s" [get_full_name $pin] [timing_value $pin slew_max_rise] \
      [timing_value $pin slew_max_fall] [expr {[llength $clocks] ? [join $clocks ,] : "-"}]]
  }
}

puts $data "end"
close $data
