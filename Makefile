# ---------------------------------------------------------------------
# Makefile
# Build targets of the feedthrough canceller
# ---------------------------------------------------------------------

# Runs repeat exactly only at the same thread count
THREADS ?= 4
BUILD   := build

.PHONY: all ci ci-bench ci-flow ci-early ci-floorplan ci-equiv help cell-count
all: group-abstract top-place

# =====================================================================
# Continuous integration
# =====================================================================
# The bench, coverage and mutants at both levels, the flow at full size
# as far as it goes, the constraints on each placed level, the floorplan
# and scan targets, and the netlists proved against the RTL. A miss fails
# unless signoff/pending lists it.
SIGNOFF := signoff

ci: ci-bench ci-flow ci-early ci-floorplan ci-equiv
	@echo "ci: 5 passed, 0 failed"

ci-bench:
	$(SIGNOFF) run signoff/ftc_top.toml -j $(THREADS) --only lock,design,bench,mutants \
	  --out $(BUILD)/signoff/ci_ftc_top
	$(SIGNOFF) run signoff/ftc_group.toml -j $(THREADS) --only lock,design,bench,mutants \
	  --out $(BUILD)/signoff/ci_ftc_group

ci-flow: group-abstract top-place cell-count

ci-early: ci-flow
	$(SIGNOFF) run signoff/ftc_group.toml -j $(THREADS) --early $(BUILD)/ftc_group/place.def \
	  --out $(BUILD)/signoff/early_ftc_group
	$(SIGNOFF) run signoff/ftc_top.toml -j $(THREADS) --early $(BUILD)/ftc_top/place.def \
	  --out $(BUILD)/signoff/early_ftc_top

ci-floorplan: ci-flow
	$(MAKE) group-check-floorplan top-check-floorplan test-check-floorplan

ci-equiv: group-equiv top-equiv group-equiv-placed top-equiv-placed

# =====================================================================
# Equivalence of the placed netlists
# =====================================================================
# The last netlist of the flow, scan chains included, against the RTL in
# the functional mode
EQUIV_DIR := $(BUILD)/equiv
group-equiv-placed: $(EQUIV_DIR)/ftc_group/equivalence.pass
top-equiv-placed: $(EQUIV_DIR)/ftc_top/equivalence.pass

$(EQUIV_DIR)/%/netlist.v: $(BUILD)/%/place.odb scripts/drop_scan_outputs.py
	$(call netlist,$<,$(@D)/placed.v)
	python3 scripts/drop_scan_outputs.py $(@D)/placed.v $@

$(EQUIV_DIR)/ftc_group/reference.v: $(GROUP_RTL)
	$(call scan_reference,$(@D),ftc_group,$(GROUP_RTL),)

$(EQUIV_DIR)/ftc_top/reference.v: $(TOP_RTL)
	$(call scan_reference,$(@D),ftc_top,$(TOP_RTL),ftc_group)

$(EQUIV_DIR)/ftc_group/equivalence.pass: $(EQUIV_DIR)/ftc_group/netlist.v $(EQUIV_DIR)/ftc_group/reference.v
	rm -f $@
	$(call scan_equivalence,$(@D),ftc_group,core_clk,$(SYNTH_DIR)/ftc_group/stages)
	touch $@

$(EQUIV_DIR)/ftc_top/equivalence.pass: $(EQUIV_DIR)/ftc_top/netlist.v $(EQUIV_DIR)/ftc_top/reference.v
	rm -f $@
	$(call scan_equivalence,$(@D),ftc_top,core_clk fabric_clk,$(SYNTH_DIR)/ftc_top/stages)
	touch $@

help:
	@echo "All             all ci ci-bench ci-flow ci-early ci-floorplan ci-equiv"
	@echo "Synthesis       group-synth top-synth cell-count"
	@echo "Equivalence     group-equiv top-equiv"
	@echo "Partition       group-floorplan group-pdn group-place group-abstract"
	@echo "Settings        THREADS=$(THREADS)"

# =====================================================================
# PDK
# =====================================================================
export PDK_ROOT         ?= /opt/pdk
KIT                     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM                    := RM_IHPSG13_2P_256x32_c2_bm_bist

export TECH_LEF         := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
export STDCELL_LEF      := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export STDCELL_LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export STDCELL_LIB_TYP  := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export STDCELL_LIB_FAST := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export SRAM_LEF         := $(KIT)/sg13g2_sram/lef/$(SRAM).lef
export SRAM_LIB_SLOW    := $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
export SRAM_LIB_TYP     := $(KIT)/sg13g2_sram/lib/$(SRAM)_typ_1p20V_25C.lib
export SRAM_LIB_FAST    := $(KIT)/sg13g2_sram/lib/$(SRAM)_fast_1p32V_m55C.lib
export SDC_INCLUDE_DIR  := /opt/signoff
export THREADS

include tools/tools.mk

# =====================================================================
# Content stamps
# =====================================================================
# A stamp holds the hash of its prerequisites and of the words given. It is
# rewritten only when that hash changes, so a stage is redone when the
# content of its inputs changes, not their dates.
.PHONY: FORCE
FORCE:

define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^) && echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# =====================================================================
# RTL
# =====================================================================
RTL_BASE  := rtl/ftc_pkg.sv rtl/ftc_sram_256x32.sv rtl/ftc_clock_gate.sv \
             rtl/ftc_sync.sv rtl/ftc_reset_sync.sv
GROUP_RTL ?= $(RTL_BASE) $(sort $(wildcard rtl/ftc_group*.sv rtl/ftc_near_*.sv rtl/ftc_far_*.sv))
TOP_RTL   ?= $(RTL_BASE) $(sort $(filter-out $(RTL_BASE),$(wildcard rtl/*.sv)))

# =====================================================================
# Synthesis
# =====================================================================
# The partition is synthesized alone. The top sees it as a black box, so
# its netlist instantiates the hardened partition four times.
SYNTH_DIR := $(BUILD)/synth

.PHONY: group-synth top-synth group-equiv top-equiv
group-synth: $(SYNTH_DIR)/ftc_group/netlist.v
top-synth: $(SYNTH_DIR)/ftc_top/netlist.v

$(SYNTH_DIR)/ftc_group/inputs.sha: $(GROUP_RTL) constraints/ftc_group.func.sdc tools/synth.tcl FORCE
	$(call stamp,$(THREADS) $(GROUP_RTL))

$(SYNTH_DIR)/ftc_group/netlist.v: $(SYNTH_DIR)/ftc_group/inputs.sha
	$(call synthesize,ftc_group,$(@D),$(GROUP_RTL),constraints/ftc_group.func.sdc,)
	python3 flow/common/count_cells.py --lef $(STDCELL_LEF) --lef $(SRAM_LEF) \
	  --level ftc_group $@ > $(@D)/cells.rpt

$(SYNTH_DIR)/ftc_top/inputs.sha: $(TOP_RTL) constraints/ftc_top.func.sdc tools/synth.tcl FORCE
	$(call stamp,$(THREADS) $(TOP_RTL))

$(SYNTH_DIR)/ftc_top/netlist.v: $(SYNTH_DIR)/ftc_top/inputs.sha
	$(call synthesize,ftc_top,$(@D),$(TOP_RTL),constraints/ftc_top.func.sdc,ftc_group)
	python3 flow/common/count_cells.py --lef $(STDCELL_LEF) --lef $(SRAM_LEF) \
	  --level ftc_top $@ > $(@D)/cells.rpt

# Cell counts of both levels, with and without buffers
cell-count: $(SYNTH_DIR)/cells.rpt
$(SYNTH_DIR)/cells.rpt: $(SYNTH_DIR)/ftc_group/netlist.v $(SYNTH_DIR)/ftc_top/netlist.v
	python3 flow/common/count_cells.py --lef $(STDCELL_LEF) --lef $(SRAM_LEF) \
	  --level ftc_group $(SYNTH_DIR)/ftc_group/netlist.v \
	  --level ftc_top $(SYNTH_DIR)/ftc_top/netlist.v > $@
	cat $@

# A proof is kept until the netlist is written again
group-equiv: $(SYNTH_DIR)/ftc_group/equivalence.pass
top-equiv: $(SYNTH_DIR)/ftc_top/equivalence.pass

$(SYNTH_DIR)/ftc_group/equivalence.pass: $(SYNTH_DIR)/ftc_group/netlist.v
	rm -f $@
	$(call equivalence,$(@D),ftc_group,core_clk)
	touch $@

$(SYNTH_DIR)/ftc_top/equivalence.pass: $(SYNTH_DIR)/ftc_top/netlist.v
	rm -f $@
	$(call equivalence,$(@D),ftc_top,core_clk fabric_clk)
	touch $@

# =====================================================================
# Levels
# =====================================================================
include flow/group.mk
include flow/top.mk
