# ---------------------------------------------------------------------
# eco_hooks.tcl
# Place-and-route commands beyond OpenROAD's, for the ECO stages
# ---------------------------------------------------------------------

# Timing repair that moves, remaps and swaps no cell that stands, for an
# ECO on a routed layout. On global-route estimates the worst end can lie
# out of reach, and the repair then stops short of ends that it could
# close, so it is told to go on with those. The setting is stored in the
# design and holds for the later repairs on extracted wires too.
proc repair_timing_in_place {args} {
  set_opt_config -close_reachable 1
  repair_timing -skip_cell_moves -skip_placing_again -skip_remap -skip_pin_swap -skip_gate_cloning \
    -skip_last_gasp {*}$args
}

# The same on extracted parasitics, in rounds that are routed and
# extracted again, with no late net moved to other layers
proc repair_extracted_in_place {args} {
  set in_place {-skip_cell_moves -skip_placing_again -skip_remap -skip_pin_swap -skip_gate_cloning -skip_last_gasp}
  repair_routed_timing -skip_layers -repair_args $in_place -hold_args {-skip_cell_moves -skip_placing_again} {*}$args
}

# Downsizing of cells with slack for area, with no cell moved, remapped,
# swapped or copied and no buffer added
proc recover_in_place {args} {
  repair_timing -recover_power 100 -skip_cell_moves -skip_placing_again -skip_pin_swap -skip_gate_cloning \
    -skip_remap -skip_vt_swap -skip_buffering {*}$args
}

# A trial that is kept or taken back with its wiring
proc trial_begin {} {
  begin_trial
}
proc trial_keep {} {
  end_trial -keep
}
proc trial_undo {} {
  end_trial -undo
}

# Detailed routing that ends after the given wall time with the
# violations left, which an incremental route of a few nets can otherwise
# chase without end
proc detailed_route_bounded {seconds args} {
  detailed_route -droute_time_limit $seconds {*}$args
}
