# ---------------------------------------------------------------------
# cts.tcl
# Top level H-tree, clock trees, balance and timing repair
# ---------------------------------------------------------------------

source flow/top/settings.tcl
source flow/top/corners.tcl
source $::env(CLOCK_HOOKS)
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set reports $::env(STAGE_REPORTS)
file mkdir $reports

# =====================================================================
# H-tree
# =====================================================================
source flow/top/htree.tcl
source flow/top/reset_tree.tcl

# The tie cells of the partitions' constant inputs take the centre rows,
# beside the pins at the channel crossing
set ties 0
foreach inst [$block getInsts] {
  if {[string match tie_* [$inst getName]]} {
    centre_slot $inst
    incr ties
  }
}
puts "cts: $ties partition tie cells in the centre rows"
detailed_placement

# =====================================================================
# Clock trees
# =====================================================================
# The tree builder takes the nets behind the clock gates first, then the
# two strip roots and the fabric clock. Built in this order, the
# root's tree balances the gated branches against the free ones, which a
# single call leaves 0.4 ns apart. The H-tree above the root is left as
# it stands.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match $clock_gate_cells [[$inst getMaster] getName]]} continue
  lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
}
set fabric_net [[[$block findBTerm fabric_clk] getNet] getName]

set cts_options [concat -sink_clustering_size $cts_cluster_size [tree_options $cts_max_skew]]
clock_tree_synthesis -clk_nets $gated_nets {*}$cts_options
clock_tree_synthesis -clk_nets [concat $strip_nets [list $fabric_net]] -root_buf $htree_buffer {*}$cts_options
set_propagated_clock [all_clocks]

# =====================================================================
# Balance
# =====================================================================
# The top's registers should see the clock when the partitions' registers
# do, that is the tap arrival plus the partition's own tree delay. Buffers
# at the centre delay whichever side is early, the top's root or the arm.
set report_stage cts_tree
estimate_parasitics -placement
source flow/top/clock_report.tcl

unset_dont_touch [concat [get_cells htree_*] [get_nets htree_*]]

# Each strip's tree is built from its own root. The south strip, with a
# fifth of the top's registers, came out about 0.45 ns before the north
# strip and its gated branches. Pads at the early strip's root delay it
# until the strips' mean arrivals meet.
proc strip_sinks {root} {
  global clock_tree_cells
  set sinks {}
  set nets [list [[$root findITerm X] getNet]]
  while {[llength $nets]} {
    set net  [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set load [$iterm getInst]
      set passes 0
      foreach pattern $clock_tree_cells {
        if {[string match $pattern [[$load getMaster] getName]]} {
          set passes 1
        }
      }
      if {!$passes} {
        lappend sinks [sta::find_pin [$iterm getName]]
        continue
      }
      foreach output [$load getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $sinks
}

set strip_pads 0
foreach strip_root $strip_roots {
  set sinks([$strip_root getName]) [strip_sinks $strip_root]
}
while {$strip_pads < $balance_pad_limit} {
  estimate_parasitics -placement
  set arrivals {}
  foreach strip_root $strip_roots {
    lappend arrivals [list [mean [lmap pin $sinks([$strip_root getName]) {clock_arrival $pin slow max}]] $strip_root]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  lassign [lindex $arrivals 0] early_mean early
  lassign [lindex $arrivals end] late_mean late
  puts [format "balance: strip %s %.3f ns, strip %s %.3f ns" [$early getName] $early_mean [$late getName] $late_mean]
  if {$late_mean - $early_mean < $balance_tolerance} break

  set pad [insert_buffer -buffer_cell $balance_pad_cell -load_pins [sta::find_pin [$early getName]/A] \
    -buffer_name htree_strip_pad_ -net_name htree_strip_pad_]
  set box [$early getBBox]
  set step [expr {[microns [[[$block findInst [get_full_name $pad]] getMaster] getWidth]] + 2 * $site_width}]
  fix_cell [$block findInst [get_full_name $pad]] [expr {[microns [$box xMin]] - ($strip_pads + 1) * $step}] \
    [microns [$box yMin]]
  incr strip_pads
}
puts "balance: $strip_pads strip pad buffers"

set pads 0
while {$pads < $balance_pad_limit} {
  estimate_parasitics -placement
  set partition [mean [lmap pin $tap_pins {expr {[clock_arrival $pin slow max] + [internal_latency slow $pin]}}]]
  set top [mean [lmap pin $top_pins {clock_arrival $pin slow max}]]
  set gap [expr {$partition - $top}]
  puts [format "balance: top registers %.3f ns, partition registers %.3f ns" $top $partition]
  if {abs($gap) < $balance_tolerance} break

  set late_side [expr {$gap > 0 ? $root : $arm}]
  set pad [insert_buffer -buffer_cell $balance_pad_cell -load_pins [sta::find_pin [$late_side getName]/A] \
    -location [list $centre_x $centre_row_y] -buffer_name htree_pad_ -net_name htree_pad_]
  centre_slot [$block findInst [get_full_name $pad]]
  incr pads
}
set_dont_touch [concat [get_cells htree_*] [get_nets htree_*]]
puts "balance: $pads pad buffers"

# =====================================================================
# Timing repair
# =====================================================================
# The port budgets count from the mean arrival at the registers, which is
# known now that the tree stands
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source flow/top/sram_limits.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hold is repaired on the shift paths too
source flow/top/shift_hold.tcl
open_shift_paths
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
close_shift_paths
detailed_placement
check_placement -verbose

# =====================================================================
# Reports
# =====================================================================
set report_stage cts
estimate_parasitics -placement
source flow/top/clock_report.tcl
source flow/top/report_timing.tcl
source flow/common/save.tcl
