# ---------------------------------------------------------------------
# scan_swap.tcl
# Every flip-flop swapped for its scan twin
# ---------------------------------------------------------------------

# The swap must come before the power grid, because the kit's cells can't
# be exchanged once the grid is built. The new flop keeps the old name and
# nets, takes scan_en on SCE, and gets SCD from the stitching after the
# first global placement.

# The kit names a scan twin by an s before the flop's name
# (sg13g2_dfrbpq_1 becomes sg13g2_sdfrbpq_1)
set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set left    {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set twin_master [$db findMaster [regsub {^sg13g2_df} $master sg13g2_sdf]]
  if {[string match sg13g2_df* $master] && $twin_master ne "NULL"} {
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block $twin_master $name]
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
  } elseif {[regexp {^sg13g2_(df|dlh|dll)} $master]} {
    lappend left [$inst getName]:$master
  }
}

# A register without a scan twin would be left out of the chains
if {[llength $left]} {
  error "scan_swap: no scan twin for [llength $left] registers: [lrange $left 0 9]"
}
puts "scan_swap: $swapped flip-flops swapped for their scan twins"
