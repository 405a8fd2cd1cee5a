# ---------------------------------------------------------------------
# partition_resets.tcl
# Partition reset registers and their report
# ---------------------------------------------------------------------

# The register that drives a partition's reset pin, and the buffers
# between them, from the pin back
proc partition_reset_driver {partition} {
  global partition_reset_port register_cells
  set pin     [$partition findITerm $partition_reset_port]
  set net     [$pin getNet]
  set buffers {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "partition_resets: [$pin getName] is not driven by a register"
    }
    set cell [$driver getInst]
    if {[string match $register_cells [[$cell getMaster] getName]]} {
      return [list $cell $buffers]
    }
    if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} {
      error "partition_resets: [$pin getName] is driven through [$cell getName], not a buffer"
    }
    lappend buffers $cell
    set net [[$cell findITerm A] getNet]
  }
}

# Each register's place, status and distance from its pin
proc report_partition_resets {path} {
  global group_master partition_reset_port
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set out   [open $path w]
  puts $out [format "%-10s %-44s %10s %10s %7s %9s" partition register x_um y_um status pin_um]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $group_master} {
      lappend partitions [list [$inst getName] $inst]
    }
  }
  foreach entry [lsort -index 0 $partitions] {
    set inst [lindex $entry 1]
    lassign [partition_reset_driver $inst] register buffers
    set pin [[$inst findITerm $partition_reset_port] getBBox]
    set box [$register getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2)
                        + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)) / double($dbu)}]
    set line [format "%-10s %-44s %10.2f %10.2f %7s %9.1f" [$inst getName] [$register getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$register getPlacementStatus] $distance]
    puts $out $line
    puts "partition_resets: $line"
  }
  close $out
}
