# ---------------------------------------------------------------------
# pins.tcl
# Port placement of the partition
# ---------------------------------------------------------------------

# core_clk lies at the middle of the east edge, which faces the top's
# clock channel in every orientation. Link P lies on the north edge and
# link Q on the east edge, both at the northeast corner. Each output bit
# stands beside the input bit of the same index, so the mirrored neighbour
# across the channel meets it with a jog of one pin pitch. All other ports
# lie on the south edge.

set die        [$block getDieArea]
set die_left   [expr {double([$die xMin]) / $dbu}]
set die_right  [expr {double([$die xMax]) / $dbu}]
set die_bottom [expr {double([$die yMin]) / $dbu}]
set die_top    [expr {double([$die yMax]) / $dbu}]

# Bits of each port, by base name, in ascending order
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![regexp {^([^\[]+)(?:\[([0-9]+)\])?$} $name -> base index]} {
    error "pins: can't read the port name $name"
  }
  dict lappend ports $base [list [expr {$index eq "" ? 0 : $index}] $name]
}
dict for {base bits} $ports {
  dict set ports $base [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}
set placed {}

proc take_bits {bases} {
  global ports placed
  set names {}
  foreach base $bases {
    if {![dict exists $ports $base]} {
      error "pins: the design has no port $base"
    }
    lappend names {*}[dict get $ports $base]
    lappend placed $base
  }
  return $names
}

proc interleave {outputs inputs} {
  set names {}
  foreach output [take_bits $outputs] input [take_bits $inputs] {
    lappend names $output $input
  }
  return $names
}

# =====================================================================
# Clock
# =====================================================================
place_pin -pin_name core_clk -layer $pin_layer_side -force_to_die_boundary \
  -location [list $die_right [expr {($die_bottom + $die_top) / 2}]]
take_bits core_clk

# =====================================================================
# Links
# =====================================================================
set link_p [concat \
  [interleave lnk_p_field_out lnk_p_field_in] \
  [interleave lnk_p_res_out lnk_p_res_in] \
  [take_bits lnk_p_present]]
set pitch [expr {$link_pin_tracks * [lindex [dict get $tracks $pin_layer_north X] 1]}]
set x [expr {$die_right - $link_corner_offset}]
foreach name $link_p {
  place_pin -pin_name $name -layer $pin_layer_north -force_to_die_boundary -location [list $x $die_top]
  set x [expr {$x - $pitch}]
}

set link_q [concat \
  [interleave lnk_q_field_out lnk_q_field_in] \
  [interleave lnk_q_res_out lnk_q_res_in] \
  [take_bits lnk_q_present]]
set pitch [expr {$link_pin_tracks * [lindex [dict get $tracks $pin_layer_side Y] 1]}]
set y [expr {$die_top - $link_corner_offset}]
foreach name $link_q {
  place_pin -pin_name $name -layer $pin_layer_side -force_to_die_boundary -location [list $die_right $y]
  set y [expr {$y - $pitch}]
}

# =====================================================================
# South edge
# =====================================================================
# From east to west: the sample and write inputs, reset and scan, the
# register access, and the residual outputs. They take the south edge
# east of the SRAM column, beside the far filter, where they face the
# top's south or north strip in every orientation, near the vertical
# centre channel.
set south [take_bits {
  adc_valid adc_data wr_valid wr_phase wr_present wr_bits
  core_rst_n scan_mode scan_rst_n scan_en scan_in scan_out
  cfg_req cfg_write cfg_space cfg_addr cfg_wdata cfg_adapt cfg_near_step cfg_far_step
  cfg_ack cfg_error cfg_rdata cfg_clear_done cfg_drained
  res_data
}]

# The free span runs from the SRAM column's halo to the core's east end
set span_west [expr {[$core xMin] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set span_west [expr {max($span_west, [[$inst getBBox] xMax] / double($dbu) + $macro_halo)}]
  }
}
set span_east [expr {[$core xMax] / double($dbu) - $pin_end_margin}]
set span_west [expr {$span_west + $pin_end_margin}]

# Widest pitch, in whole tracks, at which every port finds a place
set track [lindex [dict get $tracks $pin_layer_south X] 1]
set pitch [expr {$track * floor(($span_east - $span_west) / [llength $south] / $track)}]
if {$pitch < 2 * $track} {
  error "pins: [llength $south] ports don't fit on the south edge"
}
puts [format "pins: %d ports on the south edge at a pitch of %.2f um" [llength $south] $pitch]

set x [expr {$span_east - $pitch / 2}]
foreach name $south {
  place_pin -pin_name $name -layer $pin_layer_south -force_to_die_boundary -location [list $x $die_bottom]
  set x [expr {$x - $pitch}]
}

# =====================================================================
# Check
# =====================================================================
set missing [lsort [lmap base [dict keys $ports] {expr {$base in $placed ? [continue] : $base}}]]
if {[llength $missing]} {
  error "pins: no place for the ports $missing"
}
