# ---------------------------------------------------------------------
# final.tcl
# Checks, extracted timing and the final top level layout
# ---------------------------------------------------------------------

set ::clock_tree_built 1
source flow/top/settings.tcl
source flow/top/corners.tcl
set_propagated_clock [all_clocks]
set reports $::env(STAGE_REPORTS)
file mkdir $reports

# =====================================================================
# Checks
# =====================================================================
check_placement
set antenna_faults [check_antennas -report_file $reports/final_antenna.rpt]
drt::check_drc -output_file $reports/final_drc.rpt

# The checker writes one block a marker, headed by its violation type
set drc_file  [open $reports/final_drc.rpt]
set drc_count [llength [regexp -all -inline -line {^violation type:} [read $drc_file]]]
close $drc_file

# =====================================================================
# Layout
# =====================================================================
source flow/common/save.tcl

# =====================================================================
# Reports
# =====================================================================
extract_for_timing -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set report_stage final
source flow/top/clock_report.tcl
source flow/top/report_timing.tcl
source flow/top/partition_resets.tcl
report_partition_resets $reports/final_partition_resets.rpt

set summary [open $reports/final_summary.rpt a]
puts $summary [format "antenna violations  %8d" $antenna_faults]
puts $summary [format "router violations   %8d" $drc_count]
close $summary
puts [exec cat $reports/final_summary.rpt]
