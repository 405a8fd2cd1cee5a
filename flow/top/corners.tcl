# ---------------------------------------------------------------------
# corners.tcl
# Libraries of three corners, design and constraints
# ---------------------------------------------------------------------

# Clock tree, repair and routing see the slow, typical and fast corners
# at once, each with the partition's own timing view
source $::env(PNR_HOOKS)

define_corners slow typ fast
foreach corner {slow typ fast} {
  set suffix [string toupper $corner]
  read_liberty -corner $corner $::env(STDCELL_LIB_$suffix)
  read_liberty -corner $corner $::env(SRAM_LIB_$suffix)
  foreach library $::env(EXTRA_LIBS_$suffix) {
    read_liberty -corner $corner $library
  }
}

read_db  $::env(STAGE_IN)
read_sdc $::env(FLOW_SDC)

# Estimates follow the kit's extraction rules, as at placement
use_extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
