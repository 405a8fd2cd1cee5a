# ---------------------------------------------------------------------
# place.tcl
# Placement of the partition
# ---------------------------------------------------------------------

source flow/group/settings.tcl
source flow/common/load.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# =====================================================================
# Scan chains
# =====================================================================
# A first placement gives the register positions that order the chains
global_placement -density $place_density -random_seed $place_seed
source flow/common/scan_stitch.tcl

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
global_placement -timing_driven -skip_initial_place -density $place_density -random_seed $place_seed

# scan_en and the reset reach every register, so their trees come from
# the design repair too
estimate_parasitics -placement
repair_design_all
repair_tie_fanout

source flow/common/sram_delay.tcl

detailed_placement
improve_placement -random_seed $place_seed

# Setup repair before the clock tree, with the logic and its pin order kept
# for the equivalence check. The slack before it shows the paths that the
# RTL sets.
estimate_parasitics -placement
set slack_before_repair [sta::worst_slack -max]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 3 \
  > $::env(STAGE_REPORTS)/place_paths_before_repair.rpt
repair_timing -setup -skip_pin_swap
detailed_placement

# =====================================================================
# Reports
# =====================================================================
source flow/common/report_place.tcl
source flow/common/save.tcl
