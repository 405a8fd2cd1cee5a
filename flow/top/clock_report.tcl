# ---------------------------------------------------------------------
# clock_report.tcl
# Tap arrivals, insertion delay and skew of core_clk
# ---------------------------------------------------------------------

# Reads report_stage and the partition views of each corner from the
# environment, and writes reports/<stage>_clock.rpt. Arrivals are rising
# edges with the derates of the mode. A partition's registers lie behind
# its pin by the clock tree delay that its timing view gives.

# =====================================================================
# Helpers
# =====================================================================
# Rising clock arrival at a pin in one corner, late (max) or early (min).
# The timer's path iterator holds the first corner only, so the arrival
# is read from its report, as the port budgets' helper does.
proc clock_arrival {pin corner side} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($::htree_clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "clock_report: no $::htree_clock arrival at [get_full_name $pin] in corner $corner"
  }
  return [expr {$side eq "max" ? $late : $early}]
}

# Clock tree delay inside the partition by its timing view of a corner,
# at the rising clock slew on the partition's pin. The view gives it as a
# scalar or as a table over the input slew, which is interpolated.
proc internal_latency {corner pin} {
  global internal_table
  if {![info exists internal_table($corner)]} {
    set view [lindex $::env(EXTRA_LIBS_[string toupper $corner]) 0]
    set file [open $view]
    set text [read $file]
    close $file
    set pattern {pin\("?core_clk"?\)\s*\{.*?timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{([^\}]*)\}}
    if {![regexp $pattern $text -> template body]} {
      error "clock_report: $view gives no max_clock_tree_path on core_clk"
    }
    regexp {values\s*\(\s*"([^"]*)"} $body -> values
    set slews {0.0}
    if {$template ne "scalar" && ![regexp {index_1\s*\(\s*"([^"]*)"} $body -> slews]} {
      if {![regexp "lu_table_template\\($template\\)\\s*\\{\[^\\}\]*index_1\\s*\\(\\s*\"(\[^\"\]*)\"" $text -> slews]} {
        error "clock_report: $view has no index for $template"
      }
    }
    set internal_table($corner) [list [split [string map {" " ""} $slews] ,] [split [string map {" " ""} $values] ,]]
  }
  lassign $internal_table($corner) slews values

  with_output_to_variable text [list report_slews -scene $corner $pin]
  if {![regexp {\^\s*[-0-9.eE]+:([-0-9.eE]+)} $text -> slew]} {
    error "clock_report: no clock slew at [get_full_name $pin] in corner $corner"
  }
  set last [expr {[llength $slews] - 1}]
  if {$last == 0} {
    return [lindex $values 0]
  }
  for {set index 0} {$index < $last - 1 && $slew > [lindex $slews [expr {$index + 1}]]} {incr index} {}
  set x0 [lindex $slews $index]
  set x1 [lindex $slews [expr {$index + 1}]]
  set y0 [lindex $values $index]
  set y1 [lindex $values [expr {$index + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# =====================================================================
# Sinks
# =====================================================================
# The top's own sinks are the registers on core_clk, SRAM and partition
# clock pins aside
set clock_block [ord::get_db_block]
set tap_pins    {}
set sram_pins   {}
set top_pins    {}
foreach pin [all_registers -clock $htree_clock -clock_pins] {
  set master [[[$clock_block findInst [get_full_name [$pin instance]]] getMaster] getName]
  if {$master eq $group_master} {
    lappend tap_pins $pin
  } elseif {$master eq $sram_master} {
    lappend sram_pins $pin
  } else {
    lappend top_pins $pin
  }
}
if {[llength $tap_pins] != 4 || ![llength $top_pins]} {
  error "clock_report: found [llength $tap_pins] partition clock pins and [llength $top_pins] registers"
}

# Registers that feed the aligner SRAM or take its read data
set sram_cells  [lsort -unique [lmap pin $sram_pins {$pin instance}]]
set sram_inputs [get_pins -of_objects $sram_cells -filter "direction == input"]
set sram_output [get_pins -of_objects $sram_cells -filter "direction == output"]
set neighbours  [concat \
  [get_fanin -to $sram_inputs -startpoints_only -only_cells] \
  [get_fanout -from $sram_output -endpoints_only -only_cells]]
set neighbour_pins {}
foreach pin $top_pins {
  if {[lsearch -exact $neighbours [$pin instance]] >= 0} {
    lappend neighbour_pins $pin
  }
}

# =====================================================================
# Report
# =====================================================================
set lines {}
lappend lines [format "%-24s %8s %8s %8s" "Tap arrival (ns)" slow typ fast]
foreach pin $tap_pins {
  set row [format "%-24s" [get_full_name $pin]]
  foreach corner {slow typ fast} {
    append row [format " %8.3f" [clock_arrival $pin $corner max]]
  }
  lappend lines $row
}

foreach corner {slow typ fast} {
  set taps     [lmap pin $tap_pins {clock_arrival $pin $corner max}]
  set internal [lmap pin $tap_pins {internal_latency $corner $pin}]
  set late     [lmap pin $top_pins {clock_arrival $pin $corner max}]
  set early    [lmap pin $top_pins {clock_arrival $pin $corner min}]
  set inner    [lmap tap $taps delay $internal {expr {$tap + $delay}}]
  set all_late [concat $late $inner]
  set spread   [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
  set skew     [expr {[tcl::mathfunc::max {*}$all_late] - [tcl::mathfunc::min {*}[concat $early $inner]]}]

  lappend lines ""
  lappend lines [format "%s corner" $corner]
  lappend lines [format "  tap spread            %8.3f ns" $spread]
  lappend lines [format "  partition registers   %8.3f ns, %.3f ns behind the taps" [mean $inner] [mean $internal]]
  lappend lines [format "  top registers         %8.3f to %.3f ns, mean %.3f ns, %d registers" \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [mean $late] [llength $late]]
  lappend lines [format "  top against partition %8.3f ns" [expr {[mean $late] - [mean $inner]}]]
  lappend lines [format "  insertion delay       %8.3f ns" [tcl::mathfunc::max {*}$all_late]]
  lappend lines [format "  skew                  %8.3f ns" $skew]
  foreach pin $sram_pins {
    set sram [clock_arrival $pin $corner max]
    set lead [expr {[tcl::mathfunc::max {*}[lmap other $neighbour_pins {clock_arrival $other $corner max}]] - $sram}]
    lappend lines [format "  SRAM lead %-11s %8.3f ns against %d registers" [get_name $pin] $lead [llength $neighbour_pins]]
  }
}

set report_file [open $::env(STAGE_REPORTS)/${report_stage}_clock.rpt w]
puts $report_file [join $lines "\n"]
close $report_file
puts [join $lines "\n"]
