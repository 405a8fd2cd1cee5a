# ---------------------------------------------------------------------
# save.tcl
# Database and DEF of one stage
# ---------------------------------------------------------------------

# DEF serves the tools that can't read this database
write_db  $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
