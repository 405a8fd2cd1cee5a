# ---------------------------------------------------------------------
# netlist.tcl
# Verilog netlist of a stage's database
# ---------------------------------------------------------------------

read_db $::env(STAGE_IN)
write_verilog $::env(STAGE_OUT)
