# ---------------------------------------------------------------------
# strips.tcl
# Cells of a strip's modules and their placement regions
# ---------------------------------------------------------------------

# A strip's cells are its modules' registers, found by name, and the
# logic of their data inputs back to the next register, port or block.
# Synthesis keeps the names of registers only, so the cones stand in for
# the module boundary.
proc strip_cells {patterns} {
  set block   [ord::get_db_block]
  set members {}
  set pending {}
  array set seen {}
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend members $inst
        set seen([$inst getId]) 1
        set data [$inst findITerm D]
        if {$data ne "NULL" && [$data getNet] ne "NULL"} {
          lappend pending [$data getNet]
        }
        break
      }
    }
  }

  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[info exists seen([$inst getId])]} continue
      set seen([$inst getId]) 1
      if {[$master isBlock] || [regexp {^sg13g2_(s?df|dl|s?lgcp)} [$master getName]]} continue
      lappend members $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return $members
}

# Flip-flops count at the size of their scan twins
proc cell_area {insts} {
  set db   [ord::get_db]
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set twin   [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
    if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
      set master $twin
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# An inclusive region holds a strip's cells, and other cells may share it
proc strip_region {name box insts} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "strips: %s holds %d cells, %.0f um2" $name [llength $insts] [cell_area $insts]]
  return [list $region $group]
}

# Cells outside every group whose signal nets reach only the group's
# cells and ports join the group, such as the port buffers
proc strip_adopt {group} {
  set adopted 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    set inside 0
    set outside 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[$neighbour getGroup] eq $group} {
          incr inside
        } else {
          incr outside
        }
      }
    }
    if {$inside && !$outside} {
      $group addInst $inst
      incr adopted
    }
  }
  puts "strips: [$group getName] adopts $adopted cells"
}
