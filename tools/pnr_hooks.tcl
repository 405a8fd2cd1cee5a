# ---------------------------------------------------------------------
# pnr_hooks.tcl
# Place-and-route commands beyond OpenROAD's, for every stage
# ---------------------------------------------------------------------

# Wire estimates by an extraction rules file
proc use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# Design repair that also buffers the nets of ports under case analysis,
# such as scan_en, which the plain repair leaves with all their loads
proc repair_design_all {args} {
  repair_design -case_ports {*}$args
}

# Rounds of timing and limit repair on extracted parasitics, each routed
# and extracted again, with bad rounds undone
proc repair_extracted {args} {
  repair_routed_timing {*}$args
}

# The same, with a share of extra wire capacitance kept in hand near the
# target and as much margin on the slew and load limits. The tool takes a
# tenth of it as its fill share.
proc repair_extracted_allowing {allowance args} {
  set percent [expr {round($allowance * 100)}]
  repair_routed_timing -fill_share [expr {$allowance / 10.0}] \
    -design_args [list -cap_margin $percent -slew_margin $percent] {*}$args
}

# Last detailed routing passes; returns the violations left
proc finish_detailed_route {} {
  finish_route
}

# Stream out with the cells' own layouts merged in
proc write_layout_gds {args} {
  write_gds {*}$args
}

# Extraction for timing by the given rules
proc extract_for_timing {args} {
  extract_parasitics -for_timing {*}$args
}
