# ---------------------------------------------------------------------
# reset_tree.tcl
# Shift-mode reset of the partitions beside the H-tree
# ---------------------------------------------------------------------

# The partitions' scan_rst_n follows the clock: repeaters beside the
# trunk through the south strip, one buffer in the centre rows, and an
# arm of equal length up and down the vertical channel to each pair of
# pins, the south pair in the south strip and the north pair in the north
# strip. The pairs are mirrored about the centre, so the four pins see
# the reset together. Placement left the pins on a net of their own, which
# the repairs did not touch. Reads the H-tree's trunk and centre.

set reset_pins [lmap inst $partitions {sta::find_pin [$inst getName]/$reset_port}]
set south_pins {}
set north_pins {}
foreach pin $reset_pins {
  set box   [[$block findITerm [get_full_name $pin]] getBBox]
  set pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$pin_y < $centre_y} {
    lappend south_pins $pin
    set south_y [expr {$pin_y - 2 * $group_halo}]
  } else {
    lappend north_pins $pin
    set north_y [expr {$pin_y + 2 * $group_halo}]
  }
}
unset_dont_touch [get_nets -of_objects $reset_pins]

set reset_buffers {}
proc reset_buffer {pins} {
  global reset_buffer_cell reset_buffers
  set index [llength $reset_buffers]
  set inst [insert_buffer -buffer_cell $reset_buffer_cell -load_pins $pins \
    -buffer_name reset_tree_${index}_ -net_name reset_tree_${index}_]
  set inst [[ord::get_db_block] findInst [get_full_name $inst]]
  lappend reset_buffers $inst
  return $inst
}

# Beside the trunk, two rows above its buffers
foreach trunk $trunk_buffers {
  lassign [$trunk getLocation] x y
  if {[microns $y] > $trunk_y + $row_height} break
  fix_cell [reset_buffer $reset_pins] [microns $x] [expr {[microns $y] + 2 * $row_height}]
}
centre_slot [reset_buffer $reset_pins]

# Arms along the vertical channel to the strips
fix_cell [reset_buffer $south_pins] $centre_x $south_y
fix_cell [reset_buffer $north_pins] $centre_x $north_y

set reset_nets [lmap inst $reset_buffers {[[$inst findITerm X] getNet] getName}]
set_dont_touch [concat [lmap inst $reset_buffers {$inst getName}] $reset_nets]
puts "reset_tree: [llength $reset_buffers] buffers to [llength $reset_pins] partition pins"
