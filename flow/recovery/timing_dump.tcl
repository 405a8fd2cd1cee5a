# ---------------------------------------------------------------------
# timing_dump.tcl
# Endpoint slacks of a routed top in one mode, for the correlation
# ---------------------------------------------------------------------

# Reads STAGE_IN in the mode of FLOW_SDC. With RECOVERY_CORRELATED at 0 it
# is timed as the final stage times it (the kit's Liberty views, the
# flow's extraction at nominal capacitance, the constraints read first);
# at 1 by the recovery's correlated settings, on the corners of
# RECOVERY_CORNERS. Writes DUMP_OUT, a tab-separated file:
#   slack    max|min  CORNER  SLACK_NS  ENDPOINT  STARTPOINT
#   driver   PIN  MASTER  LOAD_FF  SLACK_NS|untimed  ENDPOINT
#   through  PIN  MASTER  LOAD_FF  SLACK_NS|untimed  ENDPOINT
# The slack lines cover every endpoint, setup at the slow corner and hold
# at the fast one. The driver lines give each output of a size-1 or
# size-2 cell that drives over driver_load_ff at the slow corner, and the
# through lines each output of a cell that the recovery resized (from the
# changes file DUMP_THROUGH, if given), with the worst setup path through
# it at the slow corner.
set ::clock_tree_built 1
source flow/top/settings.tcl
source flow/recovery/settings.tcl
source flow/recovery/procs.tcl

if {$::env(RECOVERY_CORRELATED)} {
  source flow/recovery/corners.tcl
  correlated_parasitics $::env(RECOVERY_WORK)
  read_sdc $::env(FLOW_SDC)
} else {
  source flow/top/corners.tcl
  extract_for_timing -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
}
set_propagated_clock [all_clocks]

set out [open $::env(DUMP_OUT) w]
foreach {corner side} {slow max fast min} {
  foreach end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 \
                 -endpoint_path_count 1] {
    puts $out [join [list slack $side $corner [format %.6f [get_property $end slack]] \
      [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]] \t]
  }
}

# Worst setup path at the slow corner through a cell's outputs
proc through_lines {kind inst} {
  global out
  set slow [sta::find_corner slow]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [sta::find_net [[$iterm getNet] getName]]
    set load [expr {[$net capacitance $slow max] * 1e15}]
    if {$kind eq "driver" && $load <= $::driver_load_ff} continue
    set pin [pin_name $iterm]
    set ends [find_timing_paths -path_delay max -corner slow -through [get_pins $pin]]
    set master [[$inst getMaster] getName]
    if {![llength $ends]} {
      puts $out [join [list $kind $pin $master [format %.2f $load] untimed -] \t]
      continue
    }
    set end [lindex $ends 0]
    puts $out [join [list $kind $pin $master [format %.2f $load] [format %.6f [get_property $end slack]] \
      [get_full_name [get_property $end endpoint]]] \t]
  }
}

foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp $driver_sizes [[$inst getMaster] getName]]} {
    through_lines driver $inst
  }
}
if {[info exists ::env(DUMP_THROUGH)] && $::env(DUMP_THROUGH) ne ""} {
  source $::env(DUMP_THROUGH)
  foreach change $resized {
    through_lines through [[ord::get_db_block] findInst [lindex $change 0]]
  }
}
close $out
