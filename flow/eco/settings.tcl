# ---------------------------------------------------------------------
# settings.tcl
# Settings of the functional ECO on the routed top
# ---------------------------------------------------------------------

# Fill and decoupling cells within this reach of a new cell's first
# position make room for it, so that the legalizer finds sites near it
set eco_fill_reach   100.0
set eco_decap_cells  sg13g2_decap_*

# The new flops join one of the top's core chains
set eco_scan_chains  {8 9 10}

# New loads of a kept net hang on one new buffer beside its driver when
# there are this many or one lies this far away, which keeps long new
# branches off the kept nets and out of the crowded middle of the strip
set eco_split_buffer sg13g2_buf_2
set eco_split_loads  4
set eco_split_reach  1000.0
