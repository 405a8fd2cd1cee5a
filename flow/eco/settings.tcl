# ---------------------------------------------------------------------
# settings.tcl
# Settings of the functional ECO on the routed top
# ---------------------------------------------------------------------

# Fill and decoupling cells within this reach of a new cell's first
# position make room for it, so that the legalizer finds sites near it
set eco_fill_reach   100.0
set eco_decap_cells  sg13g2_decap_*

# Prefix of the new gates, nets and buffers
set eco_prefix       eco

# The new flops join one of the top's core chains
set eco_scan_chains  {8 9 10}

# New loads of a kept net hang on one new buffer beside its driver when
# there are this many or one lies this far away, which keeps long new
# branches off the kept nets and out of the crowded middle of the strip
set eco_split_buffer sg13g2_buf_2
set eco_split_loads  4
set eco_split_reach  1000.0

# Rounds of repair on extracted wires. In run Q8 the first of three rounds
# took the worst slack from -2.16 to -0.73 ns and the next two were undone.
set eco_repair_rounds 6

# The new clock gate and the buffers of its flops
set eco_clock_gate   u_rail.u_gate.u_cell
set eco_clock_buffer sg13g2_buf_4
set eco_clock_fanout 8

# A copy of a kept net that takes a new load, the clock leaf among them,
# keeps within the library's fanout limit (run Q10 left a leaf at 9)
set eco_max_fanout   7
