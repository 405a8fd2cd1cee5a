# ---------------------------------------------------------------------
# htree.tcl
# Core clock H-tree from the corner pin to the partitions
# ---------------------------------------------------------------------

# The trunk runs from the core_clk pin through the south strip on Metal5
# and up the vertical centre channel on TopMetal1 to the centre buffers.
# One centre buffer drives the arms north and south to the four partition
# clock pins, the other roots the top's own tree. Reads the H-tree part of
# the settings.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set tech  [[ord::get_db] getTech]

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc database_units {value} {
  expr {round($value * $::dbu)}
}

# =====================================================================
# Pin, partitions and channels
# =====================================================================
set clock_port [$block findBTerm $htree_clock]
if {$clock_port eq "NULL"} {
  error "htree: no port $htree_clock"
}
set port_box [$clock_port getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $group_master} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 4} {
  error "htree: expected four $group_master, found [llength $partitions]"
}

# The channels lie between the two partitions of each column and row
set by_x [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
set by_y [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $partitions]
set channel_x0 [microns [::tcl::mathfunc::max {*}[lmap inst [lrange $by_x 0 1] {[$inst getBBox] xMax}]]]
set channel_x1 [microns [::tcl::mathfunc::min {*}[lmap inst [lrange $by_x 2 3] {[$inst getBBox] xMin}]]]
set channel_y0 [microns [::tcl::mathfunc::max {*}[lmap inst [lrange $by_y 0 1] {[$inst getBBox] yMax}]]]
set channel_y1 [microns [::tcl::mathfunc::min {*}[lmap inst [lrange $by_y 2 3] {[$inst getBBox] yMin}]]]
set centre_x   [expr {($channel_x0 + $channel_x1) / 2}]
set centre_y   [expr {($channel_y0 + $channel_y1) / 2}]

set tap_pins {}
foreach inst $partitions {
  set iterm [$inst findITerm $htree_clock]
  lappend tap_pins [sta::find_pin [$iterm getName]]
  set box [$iterm getBBox]
  set distance [expr {abs([microns [expr {([$box yMin] + [$box yMax]) / 2}]] - $centre_y)}]
  puts [format "htree: tap %s at %.1f um from the centre" [$inst getName] $distance]
}
puts [format "htree: pin at (%.2f, %.2f), centre at (%.2f, %.2f)" $port_x $port_y $centre_x $centre_y]

# =====================================================================
# Legal sites
# =====================================================================
# Nearest site of a row with room for a cell of the given width, as
# {x y orientation}
proc nearest_site {x y width} {
  set best {}
  set best_distance inf
  foreach row [$::block getRows] {
    set box   [$row getBBox]
    set site  [microns [[$row getSite] getWidth]]
    set x_min [microns [$box xMin]]
    set x_max [expr {[microns [$box xMax]] - $width}]
    if {$x_max < $x_min} continue
    set row_x [expr {$x_min + round((min(max($x, $x_min), $x_max) - $x_min) / $site) * $site}]
    if {$row_x > $x_max} {
      set row_x [expr {$row_x - $site}]
    }
    set row_y [microns [$box yMin]]
    set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $row_x $row_y [$row getOrient]]
    }
  }
  return $best
}

source flow/top/blockages.tcl

proc fix_cell {inst x y} {
  set width [microns [[$inst getMaster] getWidth]]
  lassign [nearest_site $x $y $width] site_x site_y orientation
  $inst setOrient $orientation
  $inst setLocation [database_units $site_x] [database_units $site_y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  clear_blockages [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  return [list $site_x $site_y]
}

# =====================================================================
# Centre rows
# =====================================================================
# The channels hold no rows and no rails. Rows are added under the
# TopMetal2 strap pair nearest the centre, with Metal1 rails that reach
# those straps through stacks of the grid's own vias, so the centre
# buffers stand in the vertical channel below the crossing.
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal2"} continue
      if {[microns [$sbox xMin]] > $channel_x0 || [microns [$sbox xMax]] < $channel_x1} continue
      set middle [expr {([microns [$sbox yMin]] + [microns [$sbox yMax]]) / 2}]
      lappend straps [list $middle $net_name [microns [$sbox yMin]] [microns [$sbox yMax]]]
    }
  }
}
if {![llength $straps]} {
  error "htree: no TopMetal2 strap crosses the centre channel"
}
set nearest [lindex [lsort -real -index 0 [lmap strap $straps {
  list [expr {abs([lindex $strap 0] - $centre_y)}] $strap}]] 0 1]
set partner [lindex [lsort -real -index 0 [lmap strap $straps {
  if {[lindex $strap 1] eq [lindex $nearest 1]} continue
  list [expr {abs([lindex $strap 0] - [lindex $nearest 0])}] $strap}]] 0 1]
set strap_pair [list $nearest $partner]

set reference_row [lindex [$block getRows] 0]
set site          [$reference_row getSite]
set site_width    [microns [$site getWidth]]
set row_height    [microns [$site getHeight]]
set row_origin_x  [microns [[$reference_row getBBox] xMin]]
set row_origin_y  [microns [[$reference_row getBBox] yMin]]
set row_low  [expr {int(floor(([::tcl::mathfunc::min {*}[lmap strap $strap_pair {lindex $strap 2}]] - $row_origin_y) / $row_height))}]
set row_high [expr {int(ceil(([::tcl::mathfunc::max {*}[lmap strap $strap_pair {lindex $strap 3}]] - $row_origin_y) / $row_height))}]
set rows_x0  [expr {$row_origin_x + ceil(($channel_x0 + $centre_row_clearance - $row_origin_x) / $site_width) * $site_width}]
set sites    [expr {int(floor(($channel_x1 - $centre_row_clearance - $rows_x0) / $site_width))}]
set rows_x1  [expr {$rows_x0 + $sites * $site_width}]

# Orientation and rail nets follow the row grid of the core, and alternate
# from row to row. The array spans the core's width, so no core row stands
# at the centre's height, and the first row gives both.
set reference_y    [[$reference_row getBBox] yMin]
set reference_rail ""
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "Metal1"} continue
      if {([$sbox yMin] + [$sbox yMax]) / 2 == $reference_y} {
        set reference_rail $net_name
        set rail_dbu [expr {[$sbox yMax] - [$sbox yMin]}]
        break
      }
    }
    if {$reference_rail ne ""} break
  }
  if {$reference_rail ne ""} break
}
if {$reference_rail eq ""} {
  error "htree: no rail of the core at the first row"
}
set other_rail [dict get {VDD VSS VSS VDD} $reference_rail]
set other_orientation [dict get {R0 MX MX R0} [$reference_row getOrient]]

proc grid_row {index} {
  global reference_row reference_rail other_rail rail_dbu other_orientation
  set even [expr {$index % 2 == 0}]
  list [expr {$even ? [$reference_row getOrient] : $other_orientation}] \
    [expr {$even ? $reference_rail : $other_rail}] $rail_dbu
}

for {set index $row_low} {$index < $row_high} {incr index} {
  set y [database_units [expr {$row_origin_y + $index * $row_height}]]
  odb::dbRow_create $block htree_row_$index $site [database_units $rows_x0] $y \
    [lindex [grid_row $index] 0] HORIZONTAL $sites [$site getWidth]
}

# Rails along the new rows, and for each net a TopMetal1 pad from its
# lowest rail up to its strap, with a via stack from every rail of the
# net. VSS takes the west end of the rows and VDD the east end, so that
# each pad can span all the rows: with one pad under each strap, the rails
# outside that strap's height were left without a via, and the cells on
# them were cut off from the grid.
set via_names {via1_2 via2_3 via3_4 via4_5 via5_6}
set pad_width 4.0
set pad_x_of [dict create VSS $rows_x0 VDD [expr {$rows_x1 - $pad_width}]]
set slots_x0 [expr {$rows_x0 + ceil(($pad_width + $site_width) / $site_width) * $site_width}]
set slots_x1 [dict get $pad_x_of VDD]
foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set strap [lindex $strap_pair [lsearch -index 1 $strap_pair $net_name]]
  lassign [lrange $strap 2 3] strap_low strap_high
  set pad_x [dict get $pad_x_of $net_name]
  set pad_low  $strap_low
  set pad_high $strap_high
  for {set index $row_low} {$index <= $row_high} {incr index} {
    set y [database_units [expr {$row_origin_y + $index * $row_height}]]
    lassign [lrange [grid_row $index] 1 2] rail_name rail_width
    if {$rail_name ne $net_name} continue
    odb::dbSBox_create $swire [$tech findLayer Metal1] [database_units $rows_x0] [expr {$y - $rail_width / 2}] \
      [database_units $rows_x1] [expr {$y + $rail_width / 2}] FOLLOWPIN
    set pad_low  [expr {min($pad_low, [microns [expr {$y - $rail_width}]])}]
    set pad_high [expr {max($pad_high, [microns [expr {$y + $rail_width}]])}]
    foreach via_name $via_names {
      set via [$block findVia [format "%s_%d_%d_1_10_410_410" $via_name [database_units $pad_width] $rail_width]]
      if {$via eq "NULL"} {
        set via [$block findVia [format "%s_%d_%d_1_4_840_840" $via_name [database_units $pad_width] $rail_width]]
      }
      if {$via eq "NULL"} {
        error "htree: the grid has no $via_name for a [format %.2f $pad_width] um strap"
      }
      odb::dbSBox_create $swire $via [database_units [expr {$pad_x + $pad_width / 2}]] $y STRIPE
    }
  }
  odb::dbSBox_create $swire [$tech findLayer TopMetal1] [database_units $pad_x] [database_units $pad_low] \
    [database_units [expr {$pad_x + $pad_width}]] [database_units $pad_high] STRIPE
  set top_via [$block findVia [format "via6_7_%d_%d_5_2_1960_1960" [database_units $pad_width] \
    [database_units [expr {$strap_high - $strap_low}]]]]
  if {$top_via eq "NULL"} {
    error "htree: the grid has no TopMetal1 to TopMetal2 via for the pad"
  }
  odb::dbSBox_create $swire $top_via [database_units [expr {$pad_x + $pad_width / 2}]] \
    [database_units [expr {($strap_low + $strap_high) / 2}]] STRIPE
}
set centre_row_y [expr {$row_origin_y + ($row_low + $row_high) / 2 * $row_height}]
set root_row_y   [expr {$centre_row_y + $row_height}]
if {($row_low + $row_high) / 2 + 1 >= $row_high} {
  error "htree: the root buffer's row lies outside the [expr {$row_high - $row_low}] centre rows"
}

# The channel's blockage stays over the centre rows, so that the tree
# builder and the repairs leave them to the H-tree. Only the boxes of its
# own cells are cut out. The arm and the root buffer take the centre row
# and the one above it. Balance buffers take the other rows in turn, from
# the west end, clear of the via stacks at the east end.
set centre_slots {}
for {set index $row_low} {$index < $row_high} {incr index} {
  set y [expr {$row_origin_y + $index * $row_height}]
  if {abs($y - $centre_row_y) < $row_height / 2 || abs($y - $root_row_y) < $row_height / 2} continue
  lappend centre_slots [list $y $slots_x0]
}

proc centre_slot {inst} {
  global centre_slots slots_x1 site_width
  set width [microns [[$inst getMaster] getWidth]]
  set index 0
  foreach slot $centre_slots {
    lassign $slot y x
    if {$x + $width <= $slots_x1 - $site_width} {
      lset centre_slots $index 1 [expr {$x + $width}]
      return [fix_cell $inst $x $y]
    }
    incr index
  }
  error "htree: no room left in the centre rows for [$inst getName]"
}
puts [format "htree: %d centre rows from %.2f um, %.2f um wide" [expr {$row_high - $row_low}] \
  [expr {$row_origin_y + $row_low * $row_height}] [expr {$rows_x1 - $rows_x0}]]

# =====================================================================
# Trunk
# =====================================================================
# The first buffer stands at the nearest site to the pin. Repeaters follow
# along the south strip at the stage length of Metal5, the last one at the
# foot of the centre channel, which drives the TopMetal1 trunk up to the
# centre.
set clock_net [[$clock_port getNet] getName]
set trunk_buffers {}
set trunk_nets    {}

proc loads {net} {
  lmap pin [get_pins -of_objects [get_nets $net]] {
    if {[get_property $pin direction] ne "input"} continue
    set pin
  }
}

proc trunk_buffer {net x y} {
  global htree_buffer trunk_buffers trunk_nets
  set index [llength $trunk_buffers]
  set inst [insert_buffer -buffer_cell $htree_buffer -load_pins [loads $net] -location [list $x $y] \
    -buffer_name htree_trunk_${index}_ -net_name htree_trunk_${index}_]
  set inst [[ord::get_db_block] findInst [get_full_name $inst]]
  set place [fix_cell $inst $x $y]
  lappend trunk_buffers $inst
  set output [[$inst findITerm X] getNet]
  lappend trunk_nets [$output getName]
  return [concat [list [$output getName]] $place]
}

lassign [trunk_buffer $clock_net $port_x $port_y] net trunk_x trunk_y
set along [expr {$centre_x - $trunk_x}]
set stages [expr {int(ceil(abs($along) / [dict get $htree_stage_length Metal5]))}]
for {set stage 1} {$stage <= $stages} {incr stage} {
  lassign [trunk_buffer $net [expr {$trunk_x + $along * $stage / $stages}] $trunk_y] net
}
set rise [expr {$centre_row_y - $trunk_y}]
set stages [expr {int(ceil(abs($rise) / [dict get $htree_stage_length TopMetal1]))}]
for {set stage 1} {$stage < $stages} {incr stage} {
  lassign [trunk_buffer $net $centre_x [expr {$trunk_y + $rise * $stage / $stages}]] net
}

# =====================================================================
# Centre
# =====================================================================
# The arm buffer drives the partition clock pins, the root buffer all
# other sinks of the clock, which the tree builder takes from there. Each
# stands at the middle of its row: the rows between the keep-outs are too
# short for both side by side.
set other_sinks [lmap pin [loads $net] {
  if {[lsearch -exact $tap_pins $pin] >= 0} continue
  set pin
}]
set arm [insert_buffer -buffer_cell $htree_buffer -load_pins $tap_pins \
  -buffer_name htree_arm_ -net_name htree_arm_]
set arm [$block findInst [get_full_name $arm]]
fix_cell $arm [expr {$centre_x - [microns [[$arm getMaster] getWidth]] / 2}] $centre_row_y
set root [insert_buffer -buffer_cell $htree_buffer -load_pins $other_sinks \
  -buffer_name htree_root_ -net_name htree_root_]
set root [$block findInst [get_full_name $root]]
fix_cell $root [expr {$centre_x - [microns [[$root getMaster] getWidth]] / 2}] $root_row_y

set arm_net  [[$arm findITerm X] getNet]
set root_net [[$root findITerm X] getNet]
lappend trunk_nets [$arm_net getName]

# The top's own sinks lie in the south and north strips, over 1 mm from
# the centre. Each strip's sinks hang on a buffer at their middle, so the
# tree builder builds a local tree in each strip, and the runs from the
# centre keep to Metal5 and TopMetal1 like the arms. Built from the
# centre, the top's tree came out 0.5 ns later than estimated once routed
# through the crowded centre channel.
set strip_roots {}
set strip_nets  {}
foreach side {south north} {
  set pins {}
  set heights {}
  foreach pin [loads [$root_net getName]] {
    set box [[$block findITerm [get_full_name $pin]] getBBox]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {($side eq "south") == ($y < $centre_y)} {
      lappend pins $pin
      lappend heights $y
    }
  }
  if {![llength $pins]} {
    error "htree: no sink of the top in the $side strip"
  }
  set inst [insert_buffer -buffer_cell $htree_buffer -load_pins $pins \
    -buffer_name htree_${side}_ -net_name htree_${side}_]
  set inst [$block findInst [get_full_name $inst]]
  fix_cell $inst $centre_x [expr {[tcl::mathop::+ {*}$heights] / [llength $heights]}]
  lappend strip_roots $inst
  lappend strip_nets [[[$inst findITerm X] getNet] getName]
}
lappend trunk_nets [$root_net getName]

# =====================================================================
# Wires
# =====================================================================
# The trunk and the arms keep to Metal5 and TopMetal1, at twice the width
# and spacing on Metal5. A range of layers keeps them routed by the router
# and extracted like any net, which special wires would not be.
create_ndr -name htree -width $htree_ndr_width -spacing $htree_ndr_spacing
foreach net_name $trunk_nets {
  assign_ndr -ndr htree -net $net_name
  keep_net_layers $net_name $htree_layers
}
set_dont_touch [concat [lmap inst [concat $trunk_buffers $arm $root $strip_roots] {$inst getName}] $trunk_nets]

puts "htree: [llength $trunk_buffers] trunk buffers, arm [$arm getName] and root [$root getName]"
puts "htree: trunk nets $trunk_nets"
