# ---------------------------------------------------------------------
# load.tcl
# Libraries, design and constraints of one stage
# ---------------------------------------------------------------------

# =====================================================================
# Libraries
# =====================================================================
# Placement and its reports work at the slow corner alone. A stage that
# names its corners in load_corners (slow, typ, fast) before sourcing this
# file gets each corner's views, with the hardened blocks' from
# EXTRA_LIBS_SLOW, _TYP and _FAST.
source $::env(PNR_HOOKS)

if {![info exists load_corners]} {
  read_liberty $::env(STDCELL_LIB_SLOW)
  read_liberty $::env(SRAM_LIB_SLOW)
  foreach library [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}] {
    read_liberty $library
  }
} else {
  define_corners {*}$load_corners
  foreach corner $load_corners {
    set key [string toupper $corner]
    read_liberty -corner $corner $::env(STDCELL_LIB_$key)
    read_liberty -corner $corner $::env(SRAM_LIB_$key)
    foreach library [expr {[info exists ::env(EXTRA_LIBS_$key)] ? $::env(EXTRA_LIBS_$key) : ""}] {
      read_liberty -corner $corner $library
    }
  }
}

# =====================================================================
# Design
# =====================================================================
# A stage starts from the previous stage's database, the first one from
# the synthesized netlist
if {[file extension $::env(STAGE_IN)] eq ".odb"} {
  read_db $::env(STAGE_IN)
} else {
  read_lef $::env(TECH_LEF)
  read_lef $::env(STDCELL_LEF)
  read_lef $::env(SRAM_LEF)
  foreach lef [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}] {
    read_lef $lef
  }
  read_verilog $::env(STAGE_IN)
  link_design $::env(FLOW_LEVEL)
}

read_sdc $::env(FLOW_SDC)

# =====================================================================
# Wire estimates
# =====================================================================
# Estimates follow the kit's extraction rules, which sign-off extracts
# with. The plain layer values of the LEF read about a third of the wire
# capacitance and hid over 1 ns on the long paths of the partition.
use_extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
