# ---------------------------------------------------------------------
# settings.tcl
# Settings of the area recovery on the routed top
# ---------------------------------------------------------------------

# =====================================================================
# Correlation
# =====================================================================
# Drivers whose paths join the correlation set: cells of size 1 or 2 on
# over 100 fF of load
set driver_sizes   {^sg13g2_\w+_[12]$}
set driver_load_ff 100.0

# Sign-off times the slow corner at the maximum RC and the fast one at the
# minimum, as the kit's nominal extraction rules with their capacitance
# times 1.12 and 0.88. The flow's stages extract the nominal rules at
# every corner.
set rc_scale {slow 1.12 typ 1.0 fast 0.88}

# Parasitics of the routed design in the session, by sign-off's extractor
# on a DEF of it, read at each loaded corner with its capacitance scale.
# Read before the constraints, so that the port budgets are set against
# the clock arrivals on extracted wires, as in sign-off.
proc correlated_parasitics {work} {
  global rc_scale recovery_corners
  file mkdir $work
  write_def $work/extract.def
  exec env EXTRACT_DEF=$work/extract.def EXTRACT_SPEF=$work/nominal.spef \
    openroad -threads $::env(THREADS) -no_splash -exit flow/recovery/extract.tcl > $work/extract.log 2>@1
  foreach corner $recovery_corners {
    set scale [dict get $rc_scale $corner]
    exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $work/nominal.spef > $work/$corner.spef
  }
  read_correlated_parasitics $work
}

# The same parasitics read again. A repair estimates the nets that it
# changes, which drops their extracted wires: a resized cell's nets keep
# their wires, so these are read back.
proc read_correlated_parasitics {work} {
  global recovery_corners
  foreach corner $recovery_corners {
    read_spef -corner $corner $work/$corner.spef
  }
}

# =====================================================================
# Keep rule
# =====================================================================
# A change is kept only if every path through it keeps this much setup
# slack at the slow corner and hold slack at the fast corner, in both
# modes, with the partitions' port budgets
set keep_setup 0.2
set keep_hold  0.1

# Guard bands on top of the keep margins, from the correlation of the
# recovery's timing with sign-off's on release 1.2's top: within 6 ps on
# every endpoint but the output ports, where the recovery reads setup 0.09
# to 0.15 ns worse than sign-off, on the safe side
set guard_setup 0.01
set guard_hold  0.01

# The sizing keeps this much more, since routing the changed nets again
# moves the slack of their paths and their neighbours' through the wires'
# coupling (run V4: 147 resized cells missed the margins once routed, 52 of
# them below 0 ns); the rounds put back what still misses
set route_guard_setup 0.01
set route_guard_hold  0.005

# A removed buffer's joined net is timed on estimated wires until it is
# routed, so its driver keeps this much more, and only buffers whose
# joined pins lie within this span (um) are taken out; the rounds put back
# a removed buffer whose joined driver misses once routed (run V9: 46 of
# 213)
set removal_guard 0.05
set removal_span  80.0

# A change whose nets couple to the nets of a budgeted pin's worst paths
# by this much (fF) is put back with the changes on them: the routing of
# changed nets raised the capacitance of unchanged nets by up to 40%
# through coupling (run V9)
set aggressor_ff 1.0

# A driver of a changed cell's input that already missed a keep margin at
# the start may lose this much (ns), the spread of routing the same net
# again
set side_tolerance 0.005

# Slew and load margins of the top's route stage, in percent, and the
# library's fanout limit, on every changed net
set change_slew_margin $route_slew_margin
set change_cap_margin  $route_cap_margin
set change_max_fanout  8

# =====================================================================
# Held cells
# =====================================================================
# Hold buffers and delay cells, clock tree cells and clock gates, port
# buffers and the scan ports' buffers, tie cells, antenna diodes, the
# reset tree that the flow places at the partitions' reset pins, fill,
# taps and blocks are never touched
set held_masters {sg13g2_dlygate* sg13g2_antenna* sg13g2_tie* sg13g2_*lgcp* sg13g2_fill_* sg13g2_decap_*}
set held_names   {^(hold|sram_delay|clkbuf_|htree_|input|output|tie_|partition_diode_|ANTENNA_|reset_tree_|reset_root_|scan_en_buffer|scan_mode_buffer)}

# A cell on a net whose pins span more than this (um) is held too. A net
# routed again keeps the layers of its old wire; without that, in a trial
# the incremental router led a 980 fF net onto lower layers and left its
# path 1.1 ns short.
set reroute_span 2000.0

# Buffers that may be taken out
set buffer_cells sg13g2_buf_*

# A removed buffer joins two nets. The joined net's wire is estimated as
# its pins' half perimeter times this detour, on the signal layers' least
# width, against the antenna ratio less the antenna margin.
set antenna_detour 1.5
set antenna_width  0.2
set antenna_ratio  200.0

# Rounds of the sizing's check that puts changes back
set check_rounds 8

# Detailed routing of the changed nets is bounded in wall time (seconds),
# and the nets of markers left are routed again for a few rounds. An
# incremental route once chased a last marker, between a net routed again
# and one that was not, for over ten minutes, and routing both again left
# it standing: a resized cell on a net of a marker that stays is put back
# for the next round.
set route_seconds 120
set marker_rounds 1
