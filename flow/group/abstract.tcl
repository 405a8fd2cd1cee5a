# ---------------------------------------------------------------------
# abstract.tcl
# Abstract LEF and slow timing view of the placed partition
# ---------------------------------------------------------------------

# The view is written from constraints without the input driving cells,
# which would otherwise count into every arc, and with the slow corner
# alone loaded, so the view takes that corner's clock-to-output
source flow/group/settings.tcl
source flow/common/load.tcl

estimate_parasitics -placement

file mkdir [file dirname $::env(STAGE_OUT)]
write_abstract_lef $::env(STAGE_OUT).lef
write_timing_model -library_name ftc_group_slow -cell_name ftc_group $::env(STAGE_OUT)_slow.lib
