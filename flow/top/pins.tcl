# ---------------------------------------------------------------------
# pins.tcl
# Top level pins by edge, buses in track order
# ---------------------------------------------------------------------

# =====================================================================
# South and north edges
# =====================================================================
# Buses run west to east in track order, with the shared valid between
# tracks 7 and 8. South pins end west of the aligner SRAM, which covers
# the edge east of that.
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

set edge_first [expr {$margin_x + $pin_corner_span}]
set south_last [expr {$sram_west - $pin_corner_span}]
set north_last [expr {$margin_x + $core_width - $pin_corner_span}]

foreach {pins first last y} [list $south_pins $edge_first $south_last 0.0 \
                                  $north_pins $edge_first $north_last $die_height] {
  set step [expr {($last - $first) / ([llength $pins] - 1)}]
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
# The core clock and reset enter on the west edge at the corner
set y $margin_y
foreach pin $pins_southwest {
  set y [expr {$y + 10 * 0.42}]
  place_pin -pin_name $pin -layer $pin_layer_side -location [list 0.0 $y] -force_to_die_boundary
}

# =====================================================================
# West and east edges
# =====================================================================
# The write stream enters at the southwest corner, above the clock and
# reset pins. The AHB-Lite port, the fabric clock and reset and the scan
# ports take the east edge beside the north strip, where the host logic
# lies. Both spans reach a little past their strip, along the core margin.
set array_top [expr {$array_y + $array_height}]
set west_low  [expr {$margin_y + 2 * $macro_halo}]
set west_high [expr {$array_y + $pin_side_reach}]
set east_low  [expr {$array_top - $pin_side_reach}]
set east_high [expr {$margin_y + $core_height}]
set_io_pin_constraint -region left:$west_low-$west_high -pin_names [get_ports $pins_west]
set_io_pin_constraint -region right:$east_low-$east_high -pin_names [get_ports $pins_east]
place_pins -hor_layers $pin_layer_side -ver_layers $pin_layer_edge -min_distance 2 -min_distance_in_tracks
