# ---------------------------------------------------------------------
# blockages.tcl
# Placement blockages cut back around fixed cells
# ---------------------------------------------------------------------

# Blockages that overlap a box are cut back around it, keeping their
# kind, so that a cell placed there counts as legal
proc clear_blockages {x0 y0 x1 y1} {
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
    if {$bx1 <= $x0 || $bx0 >= $x1 || $by1 <= $y0 || $by0 >= $y1} continue
    set pieces [list \
      [list $bx0 $by0 $bx1 [expr {min($by1, $y0)}]] \
      [list $bx0 [expr {max($by0, $y1)}] $bx1 $by1] \
      [list $bx0 [expr {max($by0, $y0)}] [expr {min($bx1, $x0)}] [expr {min($by1, $y1)}]] \
      [list [expr {max($bx0, $x1)}] [expr {max($by0, $y0)}] $bx1 [expr {min($by1, $y1)}]]]
    set soft    [$blockage isSoft]
    set density [$blockage getMaxDensity]
    set inst    [$blockage getInstance]
    odb::dbBlockage_destroy $blockage
    foreach piece $pieces {
      lassign $piece px0 py0 px1 py1
      if {$px1 <= $px0 || $py1 <= $py0} continue
      set new [odb::dbBlockage_create $::block $px0 $py0 $px1 $py1 $inst]
      if {$soft} {
        $new setSoft
      }
      if {$density > 0} {
        $new setMaxDensity $density
      }
    }
  }
}
