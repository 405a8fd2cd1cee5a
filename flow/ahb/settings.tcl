# ---------------------------------------------------------------------
# settings.tcl
# Settings of the AHB response ECO on the recovered top
# ---------------------------------------------------------------------

# Release 1.2's ECO settings stand, but the change adds no register, so
# no clock gate, clock buffer or scan link is made
set eco_clock_gate ""

# Release 1.2's new gates already take the prefix eco
set eco_prefix ahb

# New loads of a kept net hang on it directly, and the repair buffers
# only the nets that then break a limit
set eco_split_loads 1000
set eco_split_reach 1.0e6

# Drivers of long wires that sign-off's slow-corner parasitics leave
# short of the partitions' port budgets or of flat timing (run A2), each
# one size up where the row has room: the return of the scan chain from
# u_group2 and the chain input to u_group0, both downsized by the area
# recovery, the first two repeaters of register-access address bit 9,
# the inverter ahead of the array crossing of address bit 2, and the
# write-stream repeater of bit 6 ahead of its crossing
set ahb_upsize {
  rebuffer7113 sg13g2_inv_2
  rebuffer4295 sg13g2_buf_2
  rebuffer1970 sg13g2_buf_2
  rebuffer1967 sg13g2_buf_2
  rebuffer7419 sg13g2_inv_2
  rebuffer1258 sg13g2_buf_2
}
