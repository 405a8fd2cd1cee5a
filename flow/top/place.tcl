# ---------------------------------------------------------------------
# place.tcl
# Top level placement, scan chains, repair and timing report
# ---------------------------------------------------------------------

source flow/top/settings.tcl
source flow/common/load.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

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
global_placement -timing_driven -skip_initial_place -density $place_density -random_seed $place_seed

# scan_en and the reset reach every register, so their trees come from
# the design repair too
estimate_parasitics -placement
repair_design -case_ports
repair_tie_fanout

source flow/common/sram_delay.tcl

# Wires across the die reach the output registers, the partitions and the
# reset loads late, so setup is repaired here ahead of the clock tree
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement -random_seed $place_seed
check_placement

# =====================================================================
# Reports
# =====================================================================
source flow/common/report_place.tcl
source flow/common/save.tcl
