# ---------------------------------------------------------------------
# pins.tcl
# Top level pins by edge, buses in track order
# ---------------------------------------------------------------------

# =====================================================================
# South and north edges
# =====================================================================
# Buses run west to east in track order, with the shared valid between
# tracks 7 and 8. South pins start east of the aligner SRAM, which covers
# the edge west of that.
set south_pins {}
for {set bit 0} {$bit < 128} {incr bit} {
  if {$bit == 64} {
    lappend south_pins adc_valid
  }
  lappend south_pins "adc_data\[$bit\]"
}
set north_pins {}
for {set bit 0} {$bit < 160} {incr bit} {
  if {$bit == 80} {
    lappend north_pins res_valid
  }
  lappend north_pins "res_data\[$bit\]"
}

set south_first [expr {$sram_east + $pin_corner_span}]
set north_first [expr {$margin_x + $pin_corner_span}]
set edge_last   [expr {$margin_x + $core_width - $pin_corner_span}]

foreach {pins first y} [list $south_pins $south_first 0.0 $north_pins $north_first $die_height] {
  set step [expr {($edge_last - $first) / ([llength $pins] - 1)}]
  set index 0
  foreach pin $pins {
    set x [expr {round(($first + $index * $step) / $site_width) * $site_width}]
    place_pin -pin_name $pin -layer $pin_layer_edge -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# =====================================================================
# Southwest corner
# =====================================================================
# The core clock and reset enter on the west edge at the corner and reach
# the core through the margin beside the SRAM
set y $margin_y
foreach pin $pins_southwest {
  set y [expr {$y + 10 * 0.42}]
  place_pin -pin_name $pin -layer $pin_layer_side -location [list 0.0 $y] -force_to_die_boundary
}

# =====================================================================
# West and east edges
# =====================================================================
# The write stream enters near the aligner. The AHB-Lite port, the fabric
# clock and reset and the scan ports take the east edge.
set west_low  [expr {$sram_top + $macro_halo}]
set west_high [expr {$array_y + $group_height / 2}]
set east_low  [expr {$margin_y + $pin_corner_span}]
set east_high [expr {$margin_y + $core_height - $pin_corner_span}]
set_io_pin_constraint -region left:$west_low-$west_high -pin_names [get_ports $pins_west]
set_io_pin_constraint -region right:$east_low-$east_high -pin_names [get_ports $pins_east]
place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_edge -min_distance 4 -min_distance_in_tracks
