# ---------------------------------------------------------------------
# cts.tcl
# Clock tree and timing repair of the partition
# ---------------------------------------------------------------------

set load_corners {slow fast}
source flow/group/settings.tcl
source flow/common/load.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# =====================================================================
# Clock tree
# =====================================================================
# The tree starts at the core_clk pin. The kit's fanout limit of 8 holds
# on clock nets too, so no leaf drives more. The skew is bounded, since
# the tree builder otherwise spends it on timing. The SRAM clock pins are
# clocked from the register tree here, and lead the registers around them
# by under 0.1 ns of the 0.2 ns allowed. The stage report gives the lead.
#
# The tree is built without regard to the data paths. Built for them, its
# shape changed with small changes of the port budgets: in run E3 it came
# out four levels deep, with upper nets of up to 2.2 mm whose routed
# delays strayed from the estimate, and the routed skew rose from 0.09 to
# 0.25 ns, which put one SRAM's lead at its 0.2 ns limit. Built so (run
# E5), the routed skew was 0.10 ns and setup kept +0.38 ns.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -no_timing
report_cts -out_file $::env(STAGE_REPORTS)/cts_tree.rpt

# =====================================================================
# Constraints on the built tree
# =====================================================================
# The port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Hold is repaired on the shift paths too. The functional mode holds
# scan_en at 0, which hides every scan data input, so the case analysis
# is lifted for this stage alone. scan_en has no input delay, so its own
# paths stay untimed.
unset_case_analysis [get_ports scan_en]

# =====================================================================
# Repair
# =====================================================================
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# =====================================================================
# Reports
# =====================================================================
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set report_stage cts
source flow/group/report.tcl
source flow/common/save.tcl
