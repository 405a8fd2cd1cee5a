# ---------------------------------------------------------------------
# place.tcl
# Top level placement, scan chains, repair and timing report
# ---------------------------------------------------------------------

source flow/top/settings.tcl
source flow/common/load.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# =====================================================================
# Strips
# =====================================================================
# The northern monitors, the output registers and the host logic keep to
# the north strip, above the array and its halo. No other cell may enter
# the region, so the southern monitors and the rest stay in the south
# strip. The transport registers of each partition keep to the strip
# beside its pins, which lie on its R0 south edge, so the wires across the
# die run between registers of the top: those of the northern partitions
# in the north strip's region, those of the southern ones in a band along
# the partition's halo.
source flow/top/strips.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set array_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $group_master} {
    set array_top [expr {max($array_top, [[$inst getBBox] yMax])}]
  }
}

set transport {}
foreach inst [$block getInsts] {
  if {![regexp {^([^\\\[]+)\\?\[(\d+)\\?\]} [$inst getName] -> base bit]} continue
  if {$base eq $transport_samples} {
    dict lappend transport u_group[expr {$bit / 32}] $inst
  } elseif {$base eq $transport_residues} {
    dict lappend transport u_group[expr {$bit / 40}] $inst
  }
}
if {[dict size $transport] != 4} {
  error "place: transport registers found for [dict keys $transport] only"
}

set strip_groups {}
set north_cells [strip_cells $north_modules]
set bands {}
dict for {name registers} $transport {
  set partition [$block findInst $name]
  if {[$partition getOrient] in {MX R180}} {
    lappend north_cells {*}$registers
    continue
  }
  set x0 1e9
  set x1 0
  foreach iterm [$partition getITerms] {
    if {![regexp {^(adc|res)_} [[$iterm getMTerm] getName]]} continue
    set x0 [expr {min($x0, [[$iterm getBBox] xMin] / double($dbu))}]
    set x1 [expr {max($x1, [[$iterm getBBox] xMax] / double($dbu))}]
  }
  set top   [expr {[[$partition getBBox] yMin] / double($dbu) - $group_halo}]
  set depth [expr {ceil([cell_area $registers] / $region_density / ($x1 - $x0) / $row_height) * $row_height}]
  lappend bands $name [list $x0 [expr {$top - $depth}] $x1 $top] $registers
}
set north_box [list [expr {[$core xMin] / double($dbu)}] [expr {$array_top / double($dbu) + $group_halo}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
lappend strip_groups {*}[strip_region north_strip $north_box $north_cells]
foreach {name band registers} $bands {
  lappend strip_groups {*}[strip_region ${name}_transport $band $registers]
}

# =====================================================================
# Constant partition inputs
# =====================================================================
# The edge partitions' unused Q link inputs and the link-present flags
# are constants on pins that face the channels. Each partition's constant
# link pins get tie cells of their own, up to the fanout limit each, which
# the clock tree stage moves into the centre rows beside the pins, and the
# repairs keep off their nets.
# Shared with the top's other constants and buffered, they ran from the
# strips through chains of buffers over 1.0 to 2.9 mm of wire to pins
# that have no row for a diode (run F6).
set constant_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $group_master} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {![string match $link_ports [[$iterm getMTerm] getName]]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![dict exists $tie_cells [[[$driver getInst] getMaster] getName]]} continue
    dict lappend constant_pins [list [$inst getName] [[[$driver getInst] getMaster] getName]] $iterm
  }
}
set old_ties {}
set tie_count 0
dict for {key pins} $constant_pins {
  lassign $key partition master
  for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
    set name [format "%s_%s_%d" $partition $master $first]
    set tie  [odb::dbInst_create $block [[ord::get_db] findMaster $master] tie_$name]
    set net  [odb::dbNet_create $block tie_${name}_net]
    [$tie findITerm [dict get $tie_cells $master]] connect $net
    foreach iterm [lrange $pins $first [expr {$first + $tie_fanout - 1}]] {
      lappend old_ties [[[$iterm getNet] getFirstOutput] getInst]
      $iterm disconnect
      $iterm connect $net
    }
    incr tie_count
  }
}
foreach tie [lsort -unique $old_ties] {
  set net [[$tie findITerm [dict get $tie_cells [[$tie getMaster] getName]]] getNet]
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}
set_dont_touch [concat [get_cells tie_*] [get_nets tie_*]]
puts "place: [llength [concat {*}[dict values $constant_pins]]] constant partition pins on $tie_count tie cells"

# =====================================================================
# Scan chains
# =====================================================================
# A first placement gives the register positions that order the chains
global_placement -density $place_density -random_seed $place_seed
source flow/top/scan.tcl

# =====================================================================
# Port buffers
# =====================================================================
# Ports under case analysis get no buffer from buffer_ports
buffer_ports -inputs -outputs
foreach port {scan_en scan_mode} {
  insert_buffer -buffer_cell $scan_buffer_cell -net [get_nets -of_objects [get_ports $port]] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# =====================================================================
# Placement
# =====================================================================
foreach {region group} $strip_groups {
  strip_adopt $group
}
global_placement -timing_driven -skip_initial_place -density $place_density -random_seed $place_seed

# The regions end with global placement. Cells that the repairs and the
# clock tree add join no group, and with the north region standing they
# were kept out of the strip and crowded its east end.
foreach {region group} $strip_groups {
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# =====================================================================
# Clock gates
# =====================================================================
# Each clock gate goes to the middle of the registers that it clocks.
# Placement had left most of the monitors' gates in the south strip, over
# 2 mm from their accumulators in the north strip, and each gated branch
# then took up to 0.97 ns of wire and buffers behind its gate, which the
# strip's tree did not make up: the accumulators were clocked about 1 ns
# after the top's other registers.
set gates 0
foreach inst [$block getInsts] {
  if {![string match $clock_gate_cells [[$inst getMaster] getName]]} continue
  set sinks {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $inst && [$iterm getIoType] eq "INPUT"} {
      lappend sinks [$iterm getBBox]
    }
  }
  if {![llength $sinks]} {
    error "place: clock gate [$inst getName] drives no register"
  }
  set x [expr {[tcl::mathop::+ {*}[lmap box $sinks {expr {([$box xMin] + [$box xMax]) / 2}}]] / [llength $sinks]}]
  set y [expr {[tcl::mathop::+ {*}[lmap box $sinks {expr {([$box yMin] + [$box yMax]) / 2}}]] / [llength $sinks]}]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  incr gates
}
puts "place: $gates clock gates moved to their registers"

# =====================================================================
# Partition resets
# =====================================================================
# Each partition's reset comes from a register of its own, which goes
# beside the partition's core_rst_n pin, outside its keep-out. Placement
# had kept all four beside the reset synchronizer in the south strip, so
# the northern partitions' resets crossed the die after the register and
# arrived up to 1.9 ns after the clock, against the partition's budget
# of 1.6 ns. The register's own input has the whole cycle to cross. Any
# buffer that placement put after the register goes with it. The first
# legalization puts them on rows, and they are held there from then on:
# left free, one was moved back to the south strip by a later step (run
# F6).
source flow/top/partition_resets.tcl
set moved_resets 0
set reset_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $group_master} continue
  lassign [partition_reset_driver $inst] register buffers
  set pin      [$inst findITerm $partition_reset_port]
  set pin_box  [$pin getBBox]
  set box      [$inst getBBox]
  set outward  [expr {[$pin_box yMin] > ([$box yMin] + [$box yMax]) / 2 ? 1 : -1}]
  set edge     [expr {$outward > 0 ? [$box yMax] : [$box yMin]}]
  set height   [[$register getMaster] getHeight]
  set y [expr {$edge + $outward * round(($group_halo + 2 * $row_height) * $dbu) - ($outward < 0 ? $height : 0)}]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$register getMaster] getWidth] / 2}]
  foreach cell [concat [list $register] $buffers] {
    $cell setLocation $x $y
    lappend reset_cells $cell
  }
  incr moved_resets
}
puts "place: $moved_resets partition reset registers moved to their pins"

# =====================================================================
# SRAM read registers
# =====================================================================
# The aligner's read registers take the SRAM's data from its output
# pins, whose delay tables end at 64 fF. Placement and its repairs pulled
# them up to 700 um away towards their loads, and the read path then
# missed by 0.27 ns through load buffers. Each is fixed in the pin channel
# beside its pin, in the second row above the SRAM's halo and odd bits in
# the third, and the channel's density blockage is cut back around it.
# The first row is left to the H-tree's first buffer at the corner pin.
# Any buffer that placement put in front of a register goes with it.
source flow/top/blockages.tcl

proc read_cells {net} {
  global register_cells
  set cells {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst   [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match $register_cells $master]} {
      lappend cells $inst
    } elseif {[string match sg13g2_buf_* $master]} {
      lappend cells $inst {*}[read_cells [[$inst findITerm X] getNet]]
    }
  }
  return $cells
}

proc row_beside {x y above} {
  set best {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} continue
    if {$above ? [$box yMin] < $y : [$box yMax] > $y} continue
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  return [lindex $best 1]
}

set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box   [$inst getBBox]
  set halo  [expr {round($macro_halo * $dbu)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} continue
    set pin   [$iterm getBBox]
    set above [expr {[$pin yMin] - [$box yMin] > [$box yMax] - [$pin yMax]}]
    set x     [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y     [expr {$above ? [$box yMax] + $halo + $row_height : [$box yMin] - $halo - $row_height}]
    set bit   [lindex [regexp -inline {\[(\d+)\]} [[$iterm getMTerm] getName]] 1]
    foreach cell [read_cells $net] {
      if {![string match $register_cells [[$cell getMaster] getName]]} {
        $cell setLocation $x $y
        continue
      }
      set width [[$cell getMaster] getWidth]
      set row   [row_beside $x $y $above]
      if {$row eq ""} {
        error "place: no row beside [$iterm getName] for [$cell getName]"
      }
      set site  [[$row getSite] getWidth]
      set start [expr {min(max($x - $width / 2, [[$row getBBox] xMin]), [[$row getBBox] xMax] - $width)}]
      set row_x [expr {[[$row getBBox] xMin] + ($start - [[$row getBBox] xMin]) / $site * $site}]
      set row_y [[$row getBBox] yMin]
      set orient [$row getOrient]
      if {$bit ne "" && $bit % 2} {
        set step [expr {[[$row getBBox] yMax] - $row_y}]
        set row_y [expr {$above ? $row_y + $step : $row_y - $step}]
        set orient [expr {$orient eq "R0" ? "MX" : "R0"}]
      }
      $cell setOrient $orient
      $cell setLocation $row_x $row_y
      $cell setPlacementStatus FIRM
      set cell_box [$cell getBBox]
      clear_blockages [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]
      incr moved
    }
  }
}
puts "place: $moved SRAM read registers moved to their pins"

# The partitions' shift-mode reset pins get a net of their own, which
# the clock tree stage builds out beside the H-tree. The repairs leave it.
# Placement may have buffered the pins apart, so they are first taken
# back to the port buffer's net, which carries the same signal.
set reset_iterms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $group_master} continue
  set iterm [$inst findITerm $reset_port]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL" && ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    error "place: [$iterm getName] is driven by [[$driver getInst] getName], not a buffer of $reset_input"
  }
  lappend reset_iterms $iterm
}
set port_buffer [lindex [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_ports $reset_input]] -filter "direction == input"]] 0]
set source_net  [[[$block findInst [get_full_name $port_buffer]] findITerm X] getNet]
foreach iterm $reset_iterms {
  $iterm disconnect
  $iterm connect $source_net
}
set reset_root [insert_buffer -buffer_cell $reset_buffer_cell \
  -load_pins [lmap iterm $reset_iterms {sta::find_pin [$iterm getName]}] \
  -buffer_name reset_root_ -net_name reset_root_]
set_dont_touch [list [get_full_name $reset_root] [get_nets -of_objects [get_pins [get_full_name $reset_root]/X]]]

# The links between partitions keep their plain wire across the channel
source flow/top/links.tcl
set link_nets [partition_links]
if {![llength $link_nets]} {
  error "place: no link nets between the partitions"
}
set_dont_touch [get_nets $link_nets]
puts "place: [llength $link_nets] link nets kept unbuffered"

# scan_en and the reset reach every register, so their trees come from
# the design repair too
source flow/top/sram_limits.tcl
estimate_parasitics -placement
repair_design_all
repair_tie_fanout

source flow/common/sram_delay.tcl

# Wires across the die reach the output registers, the partitions and the
# reset loads late, so setup is repaired here ahead of the clock tree. The
# placement is improved before the repair: improved after it, cells that
# the repair had made smaller were moved apart, and the stage's setup
# slack fell from +0.605 to -0.463 ns behind a buffer left driving 0.48 pF
# (run F5).
detailed_placement
foreach cell $reset_cells {
  $cell setPlacementStatus FIRM
}
improve_placement -random_seed $place_seed
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
report_partition_resets $::env(STAGE_REPORTS)/place_partition_resets.rpt

# =====================================================================
# Reports
# =====================================================================
source flow/common/report_place.tcl
source flow/common/save.tcl
