# ---------------------------------------------------------------------
# corners.tcl
# Libraries of the recovery's corners, design and constraints
# ---------------------------------------------------------------------

# The corners of RECOVERY_CORNERS (slow, typ, fast) with sign-off's
# Liberty views, each with the partition's own timing view, and the
# design. The constraints are read once the parasitics are, since their
# port budgets are set against the clock arrivals at that time.
source $::env(PNR_HOOKS)

set recovery_corners $::env(RECOVERY_CORNERS)
define_corners {*}$recovery_corners
foreach corner $recovery_corners {
  set suffix [string toupper $corner]
  read_liberty -corner $corner $::env(SIGNOFF_LIB_$suffix)
  read_liberty -corner $corner $::env(SRAM_LIB_$suffix)
  foreach library $::env(EXTRA_LIBS_$suffix) {
    read_liberty -corner $corner $library
  }
}

read_db $::env(STAGE_IN)
