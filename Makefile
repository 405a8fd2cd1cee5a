# ---------------------------------------------------------------------
# Makefile
# Build targets of the feedthrough canceller
# ---------------------------------------------------------------------

# Runs repeat exactly only at the same thread count
THREADS ?= 4
BUILD   := build

.PHONY: all ci ci-bench ci-flow ci-early ci-floorplan ci-equiv ci-simulation help cell-count
all: group-abstract top-place

# =====================================================================
# Continuous integration
# =====================================================================
# The bench, coverage and mutants at both levels, the flow at full size
# as far as it goes, the constraints on each placed level, the floorplan
# and scan targets, and the netlists proved against the RTL. A miss fails
# unless signoff/pending lists it.
SIGNOFF := signoff

ci: ci-bench ci-flow ci-early ci-floorplan ci-equiv ci-simulation
	@echo "ci: 6 passed, 0 failed"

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

ci-simulation: ci-equiv
	$(MAKE) simulations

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
	@echo "All             all ci ci-bench ci-flow ci-early ci-floorplan ci-equiv ci-simulation"
	@echo "Simulations     simulations scan-shift xcheck xcheck-placed xcheck-undriven"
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

# =====================================================================
# Scan shift and four-state simulations
# =====================================================================
# A pattern is shifted through every chain of each level's last netlist
# with the resets inactive, and the control outputs are checked for
# unknown values after reset, on the RTL and on the netlists. The -cut
# and -undriven targets pass only when a damaged copy fails as it must.
SIM_DIR       := $(BUILD)/simulation
SIM_GROUP     ?= $(EQUIV_DIR)/ftc_group/placed.v
SIM_TOP       ?= $(EQUIV_DIR)/ftc_top/placed.v
SIM_GROUP_RPT := $(BUILD)/ftc_group/reports/scan_chains.rpt
SIM_TOP_RPT   := $(BUILD)/ftc_top/reports/scan_chains.rpt
SIM_MODELS    := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 $(KIT)/sg13g2_sram/verilog/$(SRAM).v
SIM_VIEWS     := --liberty $(STDCELL_LIB_SLOW) --liberty $(SRAM_LIB_SLOW) $(addprefix --model ,$(SIM_MODELS))

.PHONY: simulations scan-shift group-scan-shift top-scan-shift group-scan-shift-cut
.PHONY: xcheck xcheck-placed xcheck-undriven
simulations: scan-shift xcheck xcheck-placed xcheck-undriven
scan-shift: group-scan-shift top-scan-shift group-scan-shift-cut
group-scan-shift: $(SIM_DIR)/scan_ftc_group/shift.pass
top-scan-shift: $(SIM_DIR)/scan_ftc_top/shift.pass
xcheck: $(SIM_DIR)/xcheck_rtl/xcheck.pass
xcheck-placed: $(SIM_DIR)/xcheck_placed/xcheck.pass

# The placed netlists are written beside their equivalence copies
$(EQUIV_DIR)/%/placed.v: $(EQUIV_DIR)/%/netlist.v ;

$(SIM_DIR)/scan_ftc_group/shift.pass: $(SIM_GROUP) $(SIM_GROUP_RPT) scripts/scan_shift.py
	rm -f $@
	python3 scripts/scan_shift.py prepare --top ftc_group --netlist $(SIM_GROUP) $(SIM_VIEWS) \
	  --report $(SIM_GROUP_RPT) --out $(@D)
	$(call simulation,$(@D),scan_shift_tb,1)
	python3 scripts/scan_shift.py verdict --out $(@D)
	touch $@

# Chains 0 to 7 of the top run through the partition's netlist
$(SIM_DIR)/scan_ftc_top/shift.pass: $(SIM_TOP) $(SIM_GROUP) $(SIM_GROUP_RPT) $(SIM_TOP_RPT) scripts/scan_shift.py
	rm -f $@
	python3 scripts/scan_shift.py prepare --top ftc_top --netlist $(SIM_TOP) --partition $(SIM_GROUP) \
	  $(SIM_VIEWS) --partition-report $(SIM_GROUP_RPT) --report $(SIM_TOP_RPT) --out $(@D)
	$(call simulation,$(@D),scan_shift_tb,1)
	python3 scripts/scan_shift.py verdict --out $(@D)
	touch $@

# Chain 1 of a partition copy takes a constant in place of one link
group-scan-shift-cut: $(SIM_GROUP) scripts/scan_shift.py
	rm -rf $(SIM_DIR)/scan_cut
	python3 scripts/scan_shift.py prepare --top ftc_group --netlist $(SIM_GROUP) $(SIM_VIEWS) \
	  --cut 1 --out $(SIM_DIR)/scan_cut
	$(call simulation,$(SIM_DIR)/scan_cut,scan_shift_tb,1)
	python3 scripts/scan_shift.py verdict --out $(SIM_DIR)/scan_cut --expect-broken 1

$(SIM_DIR)/xcheck_rtl/xcheck.pass: $(TOP_RTL) design.json tb/ftc_xcheck_tb.sv scripts/xcheck.py
	rm -f $@
	python3 scripts/xcheck.py prepare $(addprefix --model ,$(SIM_MODELS)) --out $(@D)
	$(call simulation,$(@D),ftc_xcheck_tb,1)
	python3 scripts/xcheck.py verdict --out $(@D)
	touch $@

$(SIM_DIR)/xcheck_placed/xcheck.pass: $(SIM_GROUP) $(SIM_TOP) tb/ftc_xcheck_tb.sv scripts/xcheck.py
	rm -f $@
	python3 scripts/xcheck.py prepare $(addprefix --model ,$(SIM_MODELS)) \
	  --netlist $(SIM_GROUP) --netlist $(SIM_TOP) --out $(@D)
	$(call simulation,$(@D),ftc_xcheck_tb,1)
	python3 scripts/xcheck.py verdict --out $(@D)
	touch $@

# A bench copy leaves adc_valid undriven, which must reach res_valid
xcheck-undriven: tb/ftc_xcheck_tb.sv scripts/xcheck.py
	rm -rf $(SIM_DIR)/xcheck_undriven
	python3 scripts/xcheck.py prepare $(addprefix --model ,$(SIM_MODELS)) --undriven adc_valid \
	  --out $(SIM_DIR)/xcheck_undriven
	$(call simulation,$(SIM_DIR)/xcheck_undriven,ftc_xcheck_tb,1)
	python3 scripts/xcheck.py verdict --out $(SIM_DIR)/xcheck_undriven --expect-unknown res_valid
