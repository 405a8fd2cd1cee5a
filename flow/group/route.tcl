# ---------------------------------------------------------------------
# route.tcl
# Detailed routing, timing repair and fill of the partition
# ---------------------------------------------------------------------

set load_corners {slow fast}
set ::clock_tree_built 1
source flow/group/settings.tcl
source flow/common/load.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

set reports $::env(STAGE_REPORTS)
file mkdir $reports

# =====================================================================
# Detailed routing
# =====================================================================
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer

# =====================================================================
# Timing on extracted wires
# =====================================================================
# As at the clock tree, hold is repaired on the shift paths too
unset_case_analysis [get_ports scan_en]
repair_extracted -setup_margin $route_setup_margin -hold_margin $route_hold_margin
set_case_analysis 0 [get_ports scan_en]

# =====================================================================
# Fill
# =====================================================================
# Plain fill cells only, because the kit's decap cells break rule M1.b
filler_placement $fill_cells
global_connect
check_placement

# =====================================================================
# Checks
# =====================================================================
set route_violations [finish_detailed_route]
set antenna_violations [check_antennas -report_file $reports/route_antennas.rpt]
drt::check_drc -output_file $reports/route_drc.rpt
if {$route_violations > 0 || $antenna_violations > 0} {
  error "route: $route_violations router violations and $antenna_violations antenna violations are left"
}

# The database and DEF are written before extraction, which drops the
# router's patches
source flow/common/save.tcl

# =====================================================================
# Reports
# =====================================================================
extract_for_timing
set report_stage route
source flow/group/report.tcl
