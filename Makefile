# ---------------------------------------------------------------------
# Makefile
# Build targets of the feedthrough canceller
# ---------------------------------------------------------------------

# Runs repeat exactly only at the same thread count
THREADS ?= 4
BUILD   := build

.PHONY: all ci ci-bench ci-flow ci-slack test-check-stage ci-early ci-floorplan ci-equiv ci-simulation help cell-count
all: group-views top-final

# =====================================================================
# Continuous integration
# =====================================================================
# The bench, coverage and mutants at both levels, the flow at full size
# through detailed routing at both levels, the constraints on each placed
# level, the floorplan and scan targets, and the netlists proved against
# the RTL. A miss fails unless signoff/pending lists it.
SIGNOFF := signoff

ci: ci-bench ci-flow ci-slack ci-early ci-floorplan ci-equiv ci-simulation ci-eco ci-recovery ci-ahb
	@echo "ci: 10 passed, 0 failed"

ci-bench:
	$(SIGNOFF) run signoff/ftc_top.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/ci_ftc_top
	$(SIGNOFF) run signoff/ftc_group.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/ci_ftc_group

ci-flow: group-views top-final cell-count

# Negative slack, router and antenna violations and unrouted nets of the
# routed levels, and the top's placement slack, unless listed
ci-slack: ci-flow test-check-stage
	python3 scripts/check_stage_slack.py --key flow_slack_ftc_group_final --pending signoff/pending \
	  --def $(BUILD)/ftc_group/final.def $(BUILD)/ftc_group/reports/final_summary.rpt
	python3 scripts/check_stage_slack.py --key flow_slack_ftc_top_place --pending signoff/pending \
	  $(BUILD)/ftc_top/reports/place_summary.rpt
	python3 scripts/check_stage_slack.py --key flow_slack_ftc_top_final --pending signoff/pending \
	  --def $(BUILD)/ftc_top/final.def $(BUILD)/ftc_top/reports/final_summary.rpt

# A clean routed stage passes; router violations, antenna violations, an
# unrouted net and a DEF without nets each fail, and a listed fault passes
STAGE_CASE  := tests/cases/stage_check
STAGE_LOGS  := $(BUILD)/stage_check
CHECK_STAGE  = python3 scripts/check_stage_slack.py --key flow_slack_case_final
test-check-stage:
	@mkdir -p $(STAGE_LOGS)
	$(CHECK_STAGE) --pending /dev/null --def $(STAGE_CASE)/routed.def $(STAGE_CASE)/summary.rpt
	! $(CHECK_STAGE) --pending /dev/null $(STAGE_CASE)/router.rpt > $(STAGE_LOGS)/router.log
	grep -q "^check_stage_slack: miss: flow_slack_case_final_router_violations 2$$" $(STAGE_LOGS)/router.log
	! $(CHECK_STAGE) --pending /dev/null $(STAGE_CASE)/antenna.rpt > $(STAGE_LOGS)/antenna.log
	grep -q "^check_stage_slack: miss: flow_slack_case_final_antenna_violations 3$$" $(STAGE_LOGS)/antenna.log
	! $(CHECK_STAGE) --pending /dev/null --def $(STAGE_CASE)/unrouted.def $(STAGE_CASE)/summary.rpt \
	  > $(STAGE_LOGS)/unrouted.log
	grep -q "^check_stage_slack: miss: flow_slack_case_final_unrouted_nets 1 unrouted of 5 signal nets, such as mid$$" \
	  $(STAGE_LOGS)/unrouted.log
	! $(CHECK_STAGE) --pending /dev/null --def $(STAGE_CASE)/no_nets.def $(STAGE_CASE)/summary.rpt \
	  > $(STAGE_LOGS)/no_nets.log
	grep -q "^check_stage_slack: FAIL, can't check .*no NETS section" $(STAGE_LOGS)/no_nets.log
	$(CHECK_STAGE) --pending $(STAGE_CASE)/pending --def $(STAGE_CASE)/routed.def $(STAGE_CASE)/router.rpt \
	  > $(STAGE_LOGS)/listed.log
	grep -q "^check_stage_slack: listed miss: flow_slack_case_final_router_violations 2$$" $(STAGE_LOGS)/listed.log
	@echo "test-check-stage: router and antenna violations, an unrouted net and a missing NETS section are caught"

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
	@echo "Hand-off        handoff test-check-handoff"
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

# Sign-off's Liberty views of the standard cells, which its timing, the
# recovery, flat timing and the signed-off timing views read in place of
# the kit's copies that the other stages read
PLATFORM_LIB     ?= /opt/orfs/flow/platforms/ihp-sg13g2/lib
SIGNOFF_LIB_SLOW := $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib
SIGNOFF_LIB_TYP  := $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib
SIGNOFF_LIB_FAST := $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib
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
include flow/eco.mk
include flow/recovery.mk
include flow/ahb.mk

# =====================================================================
# Scan shift and four-state simulations
# =====================================================================
# A pattern is shifted through every chain of each level's last netlist
# with the resets inactive, and the control outputs are checked for
# unknown values after reset, on the RTL and on the netlists. The -cut
# and -undriven targets pass only when a damaged copy fails as it must.
SIM_DIR       ?= $(BUILD)/simulation
SIM_GROUP     ?= $(EQUIV_DIR)/ftc_group/placed.v
SIM_TOP       ?= $(EQUIV_DIR)/ftc_top/placed.v
SIM_GROUP_RPT := $(BUILD)/ftc_group/reports/scan_chains.rpt
SIM_TOP_RPT   ?= $(BUILD)/ftc_top/reports/scan_chains.rpt
SIM_DESIGN    ?= design.json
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

$(SIM_DIR)/xcheck_rtl/xcheck.pass: $(TOP_RTL) $(SIM_DESIGN) tb/ftc_xcheck_tb.sv scripts/xcheck.py
	rm -f $@
	python3 scripts/xcheck.py prepare $(addprefix --model ,$(SIM_MODELS)) --design $(SIM_DESIGN) --out $(@D)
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

# =====================================================================
# Own sign-off checks
# =====================================================================
# Targets of the specification that the sign-off command does not
# measure, on the routed levels: flat timing across both levels with
# extracted parasitics, the partition's port budgets against it, the
# H-tree taps, insertion delay, skew and SRAM lead, hold buffering,
# TopMetal2 spacing, clock-path slew and the floorplan. A miss fails
# unless signoff/pending lists its key, and a listed key with nothing
# failing under it fails too.
OWN_DIR            ?= $(BUILD)/own
OWN_TOP_DB         ?= $(TOP_DIR)/final.odb
OWN_TOP_DEF        ?= $(basename $(OWN_TOP_DB)).def
OWN_TOP_GDS        ?= $(basename $(OWN_TOP_DB)).gds
OWN_GROUP_FINAL    ?= $(GROUP_FINAL)
OWN_PENDING        ?= signoff/pending
OWN_CHECK           = python3 scripts/own_checks.py --pending $(OWN_PENDING)
OWN_LEFS           := --lef $(TECH_LEF) --lef $(STDCELL_LEF) --lef $(SRAM_LEF)

FLAT_TOP_NETLIST   := $(OWN_DIR)/ftc_top/final.v
FLAT_TOP_SPEF      := $(OWN_DIR)/ftc_top/final.spef
FLAT_GROUP_NETLIST := $(OWN_GROUP_FINAL).v
FLAT_GROUP_SPEF    := $(OWN_GROUP_FINAL).spef
FLAT_INPUTS        := $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_GROUP_NETLIST) $(FLAT_GROUP_SPEF) \
                      scripts/flat_timing.tcl
FLAT_DIR           := $(OWN_DIR)/flat
FLAT_ALL           := $(foreach session,func_slow func_fast shift_slow shift_fast,$(FLAT_DIR)/$(session).txt)

# Sign-off's corners: its extractor's nominal parasitics with the wire
# capacitance scaled by the corner, and its Liberty views. The own checks
# time both levels flat with these, and the signed-off timing views of the
# partition and the hand-off views are written from them.
SIGNOFF_CORNERS    := slow typ fast
RC_SCALE_slow      := 1.12
RC_SCALE_typ       := 1.0
RC_SCALE_fast      := 0.88
SIGNOFF_LIBS_slow  := $(SIGNOFF_LIB_SLOW) $(SRAM_LIB_SLOW)
SIGNOFF_LIBS_typ   := $(SIGNOFF_LIB_TYP) $(SRAM_LIB_TYP)
SIGNOFF_LIBS_fast  := $(SIGNOFF_LIB_FAST) $(SRAM_LIB_FAST)
RC_GROUP           := $(GROUP_DIR)/signoff_rc/ftc_group
RC_TOP             := $(OWN_DIR)/ftc_top/signoff_rc/ftc_top
RC_GROUP_SPEF      := $(foreach corner,$(SIGNOFF_CORNERS),$(RC_GROUP)_$(corner).spef)
RC_TOP_SPEF        := $(foreach corner,$(SIGNOFF_CORNERS),$(RC_TOP)_$(corner).spef)
CORNER_DIR         := $(OWN_DIR)/flat_corners
CORNER_FUNC        := $(CORNER_DIR)/func_slow.txt $(CORNER_DIR)/func_fast.txt
CORNER_ALL         := $(foreach mode,func shift,$(foreach corner,$(SIGNOFF_CORNERS),$(CORNER_DIR)/$(mode)_$(corner).txt))
CORNER_INPUTS      := $(FLAT_TOP_NETLIST) $(FLAT_GROUP_NETLIST) $(RC_TOP_SPEF) $(RC_GROUP_SPEF) scripts/flat_timing.tcl

OWN_CHECKS := own-flat-timing own-port-budgets own-taps own-insertion-delay own-skew \
              own-hold-buffers own-tm2-spacing own-clock-slew own-floorplan own-cases

.PHONY: signoff power-average own-checks $(OWN_CHECKS)

# The partition by the sign-off command, then release 1.4's top, whose
# LVS and levels checks need the partition's run to have passed, with
# their logs in the build folder, then the own checks and the simulations
# on the routed netlists of release 1.4's top, the flag register assertion,
# the shared-bus check and the whole-run power, each run whatever the one
# before gave. The sign-off runs stand on lines of their own, so that make
# -n, which runs every line that calls make, does not start them. The
# earlier releases' tops are rebuilt on the way, and make signoff-earlier
# signs them off with their releases' configurations.
SIGNOFF_MISSES := $(BUILD)/signoff.misses
ECO_OWN        := OWN_DIR=$(BUILD)/own_eco OWN_TOP_DB=$(BUILD)/eco/final.odb
ECO_SIM        := SIM_TOP_RPT=$(BUILD)/eco/reports/scan_chains.rpt SIM_DESIGN=eco/design.json

# After a change that moves the main figures, SIGNOFF_RECORD=--record
# renews them in runs/signoff.csv, which is then committed
SIGNOFF_RECORD ?=

signoff: group-views group-signoff-views ahb-final
	@mkdir -p $(BUILD) && rm -f $(SIGNOFF_MISSES) && touch $(SIGNOFF_MISSES)
	$(SIGNOFF) run signoff/ftc_group.toml -j $(THREADS) $(SIGNOFF_RECORD) > $(BUILD)/signoff_ftc_group.log 2>&1 \
	    || echo ftc_group >> $(SIGNOFF_MISSES)
	$(SIGNOFF) run signoff/ftc_top_ahb.toml -j $(THREADS) $(SIGNOFF_RECORD) > $(BUILD)/signoff_ftc_top_ahb.log 2>&1 \
	    || echo ftc_top_ahb >> $(SIGNOFF_MISSES)
	tail -n 3 $(BUILD)/signoff_ftc_group.log $(BUILD)/signoff_ftc_top_ahb.log
	mkdir -p $(BUILD)/own_ahb && sed -n 's/^ahb_//p' signoff/pending > $(BUILD)/own_ahb/pending
	$(MAKE) --no-print-directory own-checks $(AHB_OWN) || echo own-checks >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory simulations SIM_GROUP=$(GROUP_FINAL).v SIM_TOP=$(BUILD)/own_ahb/ftc_top/final.v \
	  SIM_DIR=$(BUILD)/simulation_ahb $(AHB_SIM) || echo simulations >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory eco-rail-check || echo eco-rail-check >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory ahb-bus-check || echo ahb-bus-check >> $(SIGNOFF_MISSES)
	$(MAKE) --no-print-directory power-average || echo power-average >> $(SIGNOFF_MISSES)
	@failed=$$(wc -l < $(SIGNOFF_MISSES)); echo "signoff: $$((7 - failed)) passed, $$failed failed"; \
	  test $$failed -eq 0

# Release 1.1's top, the ECO top and the recovered top side by side, by
# their releases' sign-off configurations
.PHONY: signoff-earlier
signoff-earlier: group-views top-final eco-final recovery-final recovery-verify
	@mkdir -p $(BUILD) && rm -f $(SIGNOFF_MISSES) && touch $(SIGNOFF_MISSES)
	{ $(SIGNOFF) run signoff/ftc_top.toml -j $(THREADS) > $(BUILD)/signoff_ftc_top.log 2>&1 \
	    || echo ftc_top >> $(SIGNOFF_MISSES); } & \
	{ $(SIGNOFF) run signoff/ftc_top_eco.toml -j $(THREADS) > $(BUILD)/signoff_ftc_top_eco.log 2>&1 \
	    || echo ftc_top_eco >> $(SIGNOFF_MISSES); } & \
	{ $(SIGNOFF) run signoff/ftc_top_recovery.toml -j $(THREADS) \
	    > $(BUILD)/signoff_ftc_top_recovery.log 2>&1 || echo ftc_top_recovery >> $(SIGNOFF_MISSES); } & \
	wait; tail -n 3 $(BUILD)/signoff_ftc_top.log $(BUILD)/signoff_ftc_top_eco.log $(BUILD)/signoff_ftc_top_recovery.log
	@failed=$$(wc -l < $(SIGNOFF_MISSES)); echo "signoff-earlier: $$((3 - failed)) passed, $$failed failed"; \
	  test $$failed -eq 0

# Whole-run power of the partition and of release 1.4's top beside the
# signed-off power of the workload's figure window, from the sign-off
# configuration with the window's two keys taken out, for the integration
# notes. The top's run takes each partition at the partition's whole-run
# power.
POWER_AVERAGE := $(BUILD)/signoff/average
POWER_WINDOW  := -e '/^from_ns *=/d' -e '/^to_ns *=/d'
power-average: group-views group-signoff-views ahb-final
	@mkdir -p $(POWER_AVERAGE)
	sed $(POWER_WINDOW) signoff/ftc_group.toml > $(POWER_AVERAGE)/ftc_group_average.toml
	$(SIGNOFF) run $(POWER_AVERAGE)/ftc_group_average.toml -j $(THREADS) --only power \
	  --out $(POWER_AVERAGE)/ftc_group
	group_mw=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	    $(POWER_AVERAGE)/ftc_group/report.json) && \
	  sed $(POWER_WINDOW) -e "s/^\[power\]$$/[power]\nmacro_mw.ftc_group = $$group_mw/" signoff/ftc_top_ahb.toml \
	    > $(POWER_AVERAGE)/ftc_top_average.toml
	grep -q '^macro_mw.ftc_group = ' $(POWER_AVERAGE)/ftc_top_average.toml
	$(SIGNOFF) run $(POWER_AVERAGE)/ftc_top_average.toml -j $(THREADS) --only power \
	  --out $(POWER_AVERAGE)/ftc_top

own-checks:
	@failed=0; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); done; \
	echo "own-checks: $$(($(words $(OWN_CHECKS)) - failed)) passed, $$failed failed"; test $$failed -eq 0

# Netlist and parasitics of the routed top
$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) &: $(OWN_TOP_DB) scripts/final_views.tcl
	$(call final_views,$(OWN_TOP_DB),$(basename $(FLAT_TOP_NETLIST)))

# Sign-off's parasitics of a routed level: $(call signoff_rc,LEFS,DEF,OUT)
# writes OUT_nominal.spef and one copy a corner with the capacitance unit
# scaled, which must be found in each
define signoff_rc
	mkdir -p $(dir $(3))
	EXTRACT_LEFS='$(1)' EXTRACT_DEF=$(2) EXTRACT_SPEF=$(3)_nominal.spef \
	  openroad -threads $(THREADS) -no_splash -exit flow/recovery/extract.tcl > $(3)_extract.log 2>&1 \
	  || { tail -n 20 $(3)_extract.log; exit 1; }
	$(foreach corner,$(SIGNOFF_CORNERS),\
	  sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(RC_SCALE_$(corner)) PF/' $(3)_nominal.spef > $(3)_$(corner).spef && \
	  grep -q '^\*C_UNIT $(RC_SCALE_$(corner)) PF$$' $(3)_$(corner).spef &&) true
endef

$(RC_GROUP_SPEF) &: $(GROUP_FINAL).def flow/recovery/extract.tcl
	$(call signoff_rc,$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF),$(GROUP_FINAL).def,$(RC_GROUP))

$(RC_TOP_SPEF) &: $(OWN_TOP_DB) $(GROUP_VIEW_LEF) flow/recovery/extract.tcl
	$(call signoff_rc,$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF) $(GROUP_VIEW_LEF),$(OWN_TOP_DEF),$(RC_TOP))

# Timing views of the routed partition on sign-off's parasitics and
# Liberty, one corner a session, for the sign-off of release 1.4's top and
# for the hand-off. The top's layout stages keep the flow's own views.
GROUP_SIGNOFF_VIEWS := $(GROUP_DIR)/signoff_views
GROUP_SIGNOFF_LIBS  := $(foreach corner,$(SIGNOFF_CORNERS),$(GROUP_SIGNOFF_VIEWS)/ftc_group_$(corner).lib)
VIEW_LIB_slow       := STDCELL_LIB_SLOW=$(SIGNOFF_LIB_SLOW)
VIEW_LIB_typ        := STDCELL_LIB_TYP=$(SIGNOFF_LIB_TYP)
VIEW_LIB_fast       := STDCELL_LIB_FAST=$(SIGNOFF_LIB_FAST)

.PHONY: group-signoff-views
group-signoff-views: $(GROUP_SIGNOFF_LIBS)

$(GROUP_SIGNOFF_VIEWS)/ftc_group_%.lib: $(GROUP_FINAL).odb $(RC_GROUP)_%.spef $(GROUP_DIR)/abstract/views.sdc \
    $(GROUP_COMMON) flow/group/abstract.tcl
	$(call pnr_stage,flow/group/abstract.tcl,$(GROUP_LOGS)/signoff_views_$*.log,\
	  $(GROUP_ENV) $(VIEW_LIB_$*) FLOW_SDC=$(GROUP_DIR)/abstract/views.sdc VIEW_SPEF=$(RC_GROUP)_$*.spef \
	  VIEW_CORNER=$* STAGE_IN=$(GROUP_FINAL).odb STAGE_OUT=$(GROUP_SIGNOFF_VIEWS)/ftc_group)

# One session a mode and corner, with the top's constraints of the mode.
# The sessions on the flow's nominal parasitics and the kit's Liberty give
# the recovery its port budgets, and the own checks read the sessions on
# sign-off's parasitics and Liberty.
flat_mode   = $(word 1,$(subst _, ,$*))
flat_corner = $(word 2,$(subst _, ,$*))

$(FLAT_DIR)/%.txt: $(FLAT_INPUTS) constraints/ftc_top.func.sdc constraints/ftc_top.shift.sdc
	$(call flat_timing,$(flat_mode),$(flat_corner),constraints/ftc_top.$(flat_mode).sdc,$(basename $@))

$(CORNER_DIR)/%.txt: $(CORNER_INPUTS) constraints/ftc_top.func.sdc constraints/ftc_top.shift.sdc
	$(call flat_timing,$(flat_mode),$(flat_corner),constraints/ftc_top.$(flat_mode).sdc,$(basename $@),\
	  $(RC_TOP)_$(flat_corner).spef,$(RC_GROUP)_$(flat_corner).spef,$(SIGNOFF_LIBS_$(flat_corner)))

own-flat-timing: $(CORNER_ALL) scripts/own_checks.py
	$(OWN_CHECK) flat $(CORNER_ALL)

own-port-budgets: $(CORNER_ALL) signoff/ftc_group.toml scripts/own_checks.py
	$(OWN_CHECK) port-budgets --config signoff/ftc_group.toml $(CORNER_ALL)

own-taps: $(CORNER_FUNC) scripts/own_checks.py
	$(OWN_CHECK) taps $(CORNER_FUNC)

own-insertion-delay: $(CORNER_FUNC) scripts/own_checks.py
	$(OWN_CHECK) insertion $(CORNER_FUNC)

own-skew: $(CORNER_ALL) scripts/own_checks.py
	$(OWN_CHECK) skew $(CORNER_ALL)

own-hold-buffers: $(FLAT_TOP_NETLIST) $(FLAT_GROUP_NETLIST) scripts/own_checks.py
	$(OWN_CHECK) hold-buffers --lef $(STDCELL_LEF) --lef $(SRAM_LEF) \
	  --group $(FLAT_GROUP_NETLIST) --top $(FLAT_TOP_NETLIST)

# The top's GDS once the flow writes one, its DEF until then
OWN_LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
own-tm2-spacing: $(OWN_TOP_DB) scripts/own_checks.py
	$(OWN_CHECK) tm2-spacing $(if $(wildcard $(OWN_TOP_GDS)),--gds $(OWN_TOP_GDS),\
	  --def $(OWN_TOP_DEF) --layer-map $(OWN_LAYER_MAP) $(OWN_LEFS) --lef $(GROUP_VIEW_LEF))

own-clock-slew: $(CORNER_ALL) scripts/own_checks.py
	$(OWN_CHECK) clock-slew $(CORNER_ALL) \
	  --sdc func=constraints/ftc_top.func.sdc --sdc shift=constraints/ftc_top.shift.sdc \
	  --partition-sdc func=constraints/ftc_group.func.sdc --partition-sdc shift=constraints/ftc_group.shift.sdc

# The placed levels' floorplan checks on the routed layouts. Their open
# items stand in signoff/pending with the prefix routed_, so that the
# placed and the routed checks keep rows of their own.
$(OWN_DIR)/floorplan/pending: $(OWN_PENDING)
	mkdir -p $(@D)
	sed -n 's/^routed_//p' $< > $@

own-floorplan: $(OWN_DIR)/floorplan/pending $(OWN_GROUP_FINAL).def $(OWN_TOP_DB)
	@failed=0; \
	$(CHECK_FLOORPLAN) --pending $< --level group --settings flow/group/settings.tcl \
	  --def $(OWN_GROUP_FINAL).def || failed=1; \
	$(CHECK_FLOORPLAN) --pending $< --lef $(GROUP_VIEW_LEF) --level top --settings flow/top/settings.tcl \
	  --def $(OWN_TOP_DEF) || failed=1; \
	test $$failed -eq 0

# =====================================================================
# Own checks on damaged inputs
# =====================================================================
# Each check must fail on a copy of its input with a known fault, with
# its own message: a 4 ns core clock, 4 ns more on one H-tree arm and 1 ns
# on a register beside the aligner SRAM, a clock-path slew limit of 50 ps,
# link budgets of 0.5 ns, 3,000 more hold buffers in the partition and a
# TopMetal2 strap 3 um from a wide one. A flat record cut short must fail
# as unreadable, and so must skew without the shift mode.
CASE_DIR  := $(OWN_DIR)/cases
CASE_MAKE  = python3 scripts/own_check_cases.py
CASE_FAIL  = python3 scripts/own_checks.py

CASE_SDCS := $(CASE_DIR)/short-period.sdc $(CASE_DIR)/late-tap.sdc $(CASE_DIR)/slew-limit.sdc

own-cases: $(CORNER_DIR)/func_slow.txt $(CASE_SDCS) $(CASE_SDCS:.sdc=.txt) $(CASE_DIR)/tight.toml \
    $(CASE_DIR)/group_hold.v $(CASE_DIR)/close_strap.def
	! $(CASE_FAIL) flat $(CASE_DIR)/short-period.txt > $(CASE_DIR)/flat.log
	grep -q "flat_setup_slow_func: .*(miss)" $(CASE_DIR)/flat.log
	head -n 100 $(CORNER_DIR)/func_slow.txt > $(CASE_DIR)/truncated.txt
	! $(CASE_FAIL) flat $(CASE_DIR)/truncated.txt > $(CASE_DIR)/truncated.log
	grep -q "can't check: .* ends before its last record" $(CASE_DIR)/truncated.log
	! $(CASE_FAIL) port-budgets --config $(CASE_DIR)/tight.toml $(CORNER_DIR)/func_slow.txt > $(CASE_DIR)/ports.log
	grep -q "port_budget_func_input_lnk_in_late_slow: .*(miss)" $(CASE_DIR)/ports.log
	! $(CASE_FAIL) taps --corners slow $(CASE_DIR)/late-tap.txt > $(CASE_DIR)/taps.log
	grep -q "tap_spread_slow: .*(miss)" $(CASE_DIR)/taps.log
	! $(CASE_FAIL) insertion $(CASE_DIR)/late-tap.txt > $(CASE_DIR)/insertion.log
	grep -q "insertion_delay_slow: .*(miss)" $(CASE_DIR)/insertion.log
	! $(CASE_FAIL) skew --modes func --corners slow $(CASE_DIR)/late-tap.txt > $(CASE_DIR)/skew.log
	grep -q "skew_core_clk_slow_func: .*(miss)" $(CASE_DIR)/skew.log
	grep -q "sram_lead_slow_func: .*(miss)" $(CASE_DIR)/skew.log
	! $(CASE_FAIL) skew --corners slow $(CORNER_DIR)/func_slow.txt > $(CASE_DIR)/skew_modes.log
	grep -q "can't check: no shift-mode session at the slow corner" $(CASE_DIR)/skew_modes.log
	! $(CASE_FAIL) clock-slew --sdc func=$(CASE_DIR)/slew-limit.sdc $(CASE_DIR)/slew-limit.txt > $(CASE_DIR)/slew.log
	grep -q "clock_slew_slow_func: .*(miss)" $(CASE_DIR)/slew.log
	! $(CASE_FAIL) hold-buffers --lef $(STDCELL_LEF) --lef $(SRAM_LEF) --group $(CASE_DIR)/group_hold.v \
	  --top $(FLAT_TOP_NETLIST) > $(CASE_DIR)/hold.log
	grep -q "hold_buffers_group: .*(miss)" $(CASE_DIR)/hold.log
	! $(CASE_FAIL) tm2-spacing --def $(CASE_DIR)/close_strap.def --layer-map $(OWN_LAYER_MAP) $(OWN_LEFS) \
	  --lef $(GROUP_VIEW_LEF) > $(CASE_DIR)/tm2.log
	grep -q "tm2_spacing: .*(miss)" $(CASE_DIR)/tm2.log
	@echo "own-cases: every check fails on its damaged input"

$(CASE_DIR)/%.sdc: constraints/ftc_top.func.sdc scripts/own_check_cases.py
	mkdir -p $(@D)
	$(CASE_MAKE) $* $< $@

$(CASE_DIR)/%.txt: $(CASE_DIR)/%.sdc $(CORNER_INPUTS)
	$(call flat_timing,func,slow,$<,$(basename $@),$(RC_TOP)_slow.spef,$(RC_GROUP)_slow.spef,$(SIGNOFF_LIBS_slow))

$(CASE_DIR)/tight.toml: signoff/ftc_group.toml scripts/own_check_cases.py
	mkdir -p $(@D)
	$(CASE_MAKE) tight-links $< $@

$(CASE_DIR)/group_hold.v: $(FLAT_GROUP_NETLIST) scripts/own_check_cases.py
	mkdir -p $(@D)
	$(CASE_MAKE) hold-buffers $< $@

$(CASE_DIR)/close_strap.def: $(OWN_TOP_DB) scripts/own_check_cases.py
	mkdir -p $(@D)
	$(CASE_MAKE) close-strap $(OWN_TOP_DEF) $@

# =====================================================================
# Hand-off
# =====================================================================
# Read last, since its views come from sign-off's parasitics above
include flow/handoff.mk
