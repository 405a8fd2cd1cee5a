# ---------------------------------------------------------------------
# links.tcl
# Nets that join two partitions across a channel
# ---------------------------------------------------------------------

# A link net has pins on partitions only. It crosses a 40 um channel with
# no rows, so a buffer that a repair put on it stood hundreds of microns
# away in a strip, and the link lost over 2 ns of its cycle to the detour.
proc partition_links {} {
  global group_master
  set links {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength [$net getBTerms]]} continue
    set inner 1
    foreach iterm $iterms {
      if {[[[$iterm getInst] getMaster] getName] ne $group_master} {
        set inner 0
        break
      }
    }
    if {$inner} {
      lappend links [$net getName]
    }
  }
  return $links
}
