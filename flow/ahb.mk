# ---------------------------------------------------------------------
# ahb.mk
# AHB response ECO of release 1.4 on the recovered top
# ---------------------------------------------------------------------

AHB_DIR     := $(BUILD)/ahb
AHB_SRC     := $(AHB_DIR)/src
AHB_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/ahb/*.patch))

.PHONY: ahb-sources ahb-synth

# =====================================================================
# Patched sources
# =====================================================================
# Release 1.2's patches, then release 1.4's, on a copy of the frozen
# sources. A patch that does not apply whole stops the build.
ahb-sources: $(AHB_SRC)/applied

$(AHB_SRC)/inputs.sha: $(wildcard $(ECO_FROZEN)) $(AHB_PATCHES) FORCE
	$(call stamp,$(AHB_PATCHES))

$(AHB_SRC)/applied: $(AHB_SRC)/inputs.sha
	rm -rf $(AHB_SRC)/rtl $(AHB_SRC)/tb $(AHB_SRC)/model
	mkdir -p $(AHB_SRC)
	cp -r rtl tb model $(AHB_SRC)
	for patch in $(AHB_PATCHES); do \
	  patch -d $(AHB_SRC) -p1 --forward --no-backup-if-mismatch -r - --quiet < $$patch || exit 1; \
	done
	ls $(AHB_SRC)/rtl > $@

# =====================================================================
# Synthesis of the patched RTL
# =====================================================================
AHB_RTL = $(subst $(ECO_SRC)/,$(AHB_SRC)/,$(ECO_RTL))
AHB_SYNTH := $(AHB_DIR)/synth

ahb-synth: $(AHB_SYNTH)/netlist.v

$(AHB_SYNTH)/inputs.sha: $(AHB_SRC)/applied constraints/ftc_top.func.sdc tools/synth.tcl FORCE
	$(call stamp,$(THREADS) $(AHB_RTL))

$(AHB_SYNTH)/netlist.v: $(AHB_SYNTH)/inputs.sha
	$(call synthesize,ftc_top,$(@D),$(AHB_RTL),constraints/ftc_top.func.sdc,ftc_group)
	python3 flow/common/count_cells.py --lef $(STDCELL_LEF) --lef $(SRAM_LEF) \
	  --level ftc_top $@ > $(@D)/cells.rpt

# =====================================================================
# Netlist comparison
# =====================================================================
# Registers whose inputs changed between release 1.2's and release 1.4's
# synthesized netlists, then the new cells of their cones against the
# recovered top's netlist
$(AHB_DIR)/compare/changed.txt: $(ECO_SYNTH)/netlist.v $(AHB_SYNTH)/netlist.v tools/changed_points.py
	$(call changed_registers,$(@D),$(ECO_SYNTH)/netlist.v,$(AHB_SYNTH)/netlist.v,\
	  $(SYNTH_DIR)/ftc_top/reference.v.boxes,$@)

$(AHB_DIR)/compare/routed.v: $(REC_DIR)/final.odb
	$(call netlist,$<,$@)

$(AHB_DIR)/compare/edits.tcl: $(AHB_DIR)/compare/changed.txt $(AHB_DIR)/compare/routed.v flow/eco/netlist_diff.py \
    $(GROUP_VIEW_LEF) $(REC_DIR)/final.odb
	python3 flow/eco/netlist_diff.py $(ECO_LEFS) --liberty $(STDCELL_LIB_SLOW) \
	  --release $(AHB_DIR)/compare/routed.v --patched $(AHB_SYNTH)/netlist.v --changed $< \
	  --placement $(REC_DIR)/final.def \
	  --out $@ --report $(@D)/difference.rpt

# =====================================================================
# ECO on the recovered top
# =====================================================================
# The ECO's stages of release 1.2 with this release's settings
.PHONY: ahb ahb-edit ahb-route ahb-resize ahb-final
ahb: ahb-final
ahb-edit:   $(AHB_DIR)/edit.odb
ahb-route:  $(AHB_DIR)/route.odb
ahb-resize: $(AHB_DIR)/resize.odb
ahb-final:  $(AHB_DIR)/final.odb

AHB_ENV = $(TOP_CORNER_ENV) STAGE_REPORTS=$(AHB_DIR)/reports ECO_HOOKS=$(ECO_HOOKS) ECO_SETTINGS=flow/ahb/settings.tcl

$(AHB_DIR)/edit.sha: $(REC_DIR)/final.odb $(AHB_DIR)/compare/edits.tcl $(TOP_CORNER_COMMON) \
    flow/top/route_capacity.tcl flow/eco/edit.tcl flow/eco/settings.tcl flow/ahb/settings.tcl FORCE
	$(call stamp,$(THREADS))

$(AHB_DIR)/edit.odb: $(AHB_DIR)/edit.sha
	$(call pnr_stage,flow/eco/edit.tcl,$(AHB_DIR)/logs/edit.log,\
	  $(AHB_ENV) ECO_EDITS=$(AHB_DIR)/compare/edits.tcl STAGE_IN=$(REC_DIR)/final.odb STAGE_OUT=$(basename $@))

$(AHB_DIR)/route.sha: $(AHB_DIR)/edit.odb $(TOP_CORNER_COMMON) flow/top/route_capacity.tcl \
    $(ECO_HOOKS) flow/eco/route.tcl flow/eco/settings.tcl flow/ahb/settings.tcl FORCE
	$(call stamp,$(THREADS))

$(AHB_DIR)/route.odb: $(AHB_DIR)/route.sha
	$(call pnr_stage,flow/eco/route.tcl,$(AHB_DIR)/logs/route.log,\
	  $(AHB_ENV) STAGE_IN=$(AHB_DIR)/edit.odb STAGE_OUT=$(basename $@))

# Drivers that sign-off's parasitics find short, one size up in place
$(AHB_DIR)/resize.sha: $(AHB_DIR)/route.odb $(TOP_CORNER_COMMON) flow/top/route_capacity.tcl $(ECO_HOOKS) \
    $(CLOCK_HOOKS) flow/recovery/settings.tcl flow/recovery/procs.tcl flow/ahb/resize.tcl flow/eco/settings.tcl \
    flow/ahb/settings.tcl FORCE
	$(call stamp,$(THREADS))

$(AHB_DIR)/resize.odb: $(AHB_DIR)/resize.sha
	$(call pnr_stage,flow/ahb/resize.tcl,$(AHB_DIR)/logs/resize.log,\
	  $(AHB_ENV) STAGE_IN=$(AHB_DIR)/route.odb STAGE_OUT=$(basename $@))

$(AHB_DIR)/final.sha: $(AHB_DIR)/resize.odb $(TOP_CORNER_COMMON) flow/top/final.tcl flow/top/partition_resets.tcl \
    flow/top/gds.py $(GROUP_FINAL).gds FORCE
	$(call stamp,$(THREADS))

$(AHB_DIR)/final.odb: $(AHB_DIR)/final.sha
	$(call pnr_stage,flow/top/final.tcl,$(AHB_DIR)/logs/final.log,\
	  $(AHB_ENV) STAGE_IN=$(AHB_DIR)/resize.odb STAGE_OUT=$(basename $@))
	klayout -zz -r flow/top/gds.py -rd layout_def=$(AHB_DIR)/final.def -rd out=$(AHB_DIR)/final.gds \
	  -rd lefs='$(TOP_GDS_LEFS)' -rd gds='$(TOP_GDS_CELLS)' -rd map=$(TOP_LAYER_MAP) -rd top=ftc_top \
	  > $(AHB_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(AHB_DIR)/logs/gds.log; exit 1; }

# =====================================================================
# Sign-off of the release 1.4 top
# =====================================================================
AHB_OWN := OWN_DIR=$(BUILD)/own_ahb OWN_TOP_DB=$(AHB_DIR)/final.odb OWN_PENDING=$(BUILD)/own_ahb/pending
AHB_SIM := SIM_TOP_RPT=$(AHB_DIR)/reports/scan_chains.rpt SIM_DESIGN=eco/ahb/design.json

.PHONY: signoff-ahb
signoff-ahb: ahb-final
	$(SIGNOFF) run signoff/ftc_top_ahb.toml -j $(THREADS) > $(BUILD)/signoff_ftc_top_ahb.log 2>&1; \
	  status=$$?; tail -n 3 $(BUILD)/signoff_ftc_top_ahb.log; \
	  mkdir -p $(BUILD)/own_ahb && sed -n 's/^ahb_//p' signoff/pending > $(BUILD)/own_ahb/pending; \
	  $(MAKE) --no-print-directory own-checks $(AHB_OWN) || status=1; test $$status -eq 0

# =====================================================================
# Picture
# =====================================================================
# Picture of release 1.4's routed top for the README, drawn from the
# ECO's final DEF
.PHONY: top-picture
top-picture: $(AHB_DIR)/final.odb scripts/layout_picture.tcl
	PICTURE_LEFS='$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF) $(GROUP_VIEW_LEF)' PICTURE_DEF=$(AHB_DIR)/final.def \
	  PICTURE_OUT=doc/img/ftc_top_routed.png PICTURE_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/layout_picture.tcl > $(AHB_DIR)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(AHB_DIR)/logs/picture.log; exit 1; }

# =====================================================================
# Checks of the ECO in continuous integration
# =====================================================================
# The patched bench with coverage and mutants, the ECO through its final
# stage with its slack and router checks, the early check on its placed
# layout, and its routed netlist proved against the patched RTL
.PHONY: ci-ahb ci-ahb-bench ci-ahb-slack ci-ahb-early ahb-equiv
ci-ahb: ci-ahb-bench ci-ahb-slack ci-ahb-early ahb-equiv ahb-bus-check

ci-ahb-bench: ahb-sources
	$(SIGNOFF) run signoff/ftc_top_ahb.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/ci_ftc_top_ahb

ci-ahb-slack: ahb-final
	python3 scripts/check_stage_slack.py --key flow_slack_ftc_top_ahb_final --pending signoff/pending \
	  --def $(AHB_DIR)/final.def $(AHB_DIR)/reports/final_summary.rpt

ci-ahb-early: ahb-edit
	$(SIGNOFF) run signoff/ftc_top_ahb.toml -j $(THREADS) --early $(AHB_DIR)/edit.def \
	  --out $(BUILD)/signoff/early_ftc_top_ahb

ahb-equiv: $(EQUIV_DIR)/ftc_top_ahb/equivalence.pass

$(EQUIV_DIR)/ftc_top_ahb/netlist.v: $(AHB_DIR)/route.odb scripts/drop_scan_outputs.py
	$(call netlist,$<,$(@D)/placed.v)
	python3 scripts/drop_scan_outputs.py $(@D)/placed.v $@

$(EQUIV_DIR)/ftc_top_ahb/reference.v: $(AHB_SRC)/applied
	$(call scan_reference,$(@D),ftc_top,$(AHB_RTL),ftc_group)

$(EQUIV_DIR)/ftc_top_ahb/equivalence.pass: $(EQUIV_DIR)/ftc_top_ahb/netlist.v $(EQUIV_DIR)/ftc_top_ahb/reference.v
	rm -f $@
	$(call scan_equivalence,$(@D),ftc_top,core_clk fabric_clk,$(AHB_SYNTH)/stages)
	touch $@

# =====================================================================
# Shared-bus check
# =====================================================================
# The fabric reset case with its shared-bus transfers passes on the patched
# RTL, and a copy with release 1.3's AHB slave must fail it with one-cycle
# ERROR responses
.PHONY: ahb-bus-check
BUS_CHECK := $(AHB_DIR)/bus_check
BUS_FILES  = $(SIM_MODELS) $(AHB_RTL) $(AHB_SRC)/tb/ftc_tb.sv

ahb-bus-check: $(AHB_SRC)/applied $(ECO_SRC)/applied tests/cases/fabric_reset_ahb.hex
	rm -rf $(BUS_CHECK) && mkdir -p $(BUS_CHECK)/release
	printf '%s\n' $(BUS_FILES) > $(BUS_CHECK)/files.f
	$(call bench_run,$(BUS_CHECK),ftc_tb,,+test=fabric_reset_ahb)
	test "$$(cat $(BUS_CHECK)/simulation.status)" = 0 && grep -q "^BENCH PASS$$" $(BUS_CHECK)/simulation.log
	sed 's#$(AHB_SRC)/rtl/ftc_ahb_slave.sv#$(ECO_SRC)/rtl/ftc_ahb_slave.sv#' $(BUS_CHECK)/files.f \
	  > $(BUS_CHECK)/release/files.f
	! cmp -s $(BUS_CHECK)/files.f $(BUS_CHECK)/release/files.f
	$(call bench_run,$(BUS_CHECK)/release,ftc_tb,,+test=fabric_reset_ahb)
	test "$$(cat $(BUS_CHECK)/release/simulation.status)" != 0
	grep -q "write in the first ERROR cycle after the fabric reset got a one-cycle ERROR" \
	  $(BUS_CHECK)/release/simulation.log
	grep -q "IDLE at the second edge after the fabric reset ended with ERROR" $(BUS_CHECK)/release/simulation.log
	@echo "ahb-bus-check: the patched slave answers every transfer on a shared bus after a fabric reset," \
	  "and release 1.3's slave fails the case"
