# ---------------------------------------------------------------------
# eco.mk
# Rail-flag ECO of release 1.2 on release 1.1's routed top
# ---------------------------------------------------------------------

ECO_DIR     := $(BUILD)/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_FROZEN  := rtl/*.sv tb/*.sv model/*.py

.PHONY: eco-sources eco-synth

# =====================================================================
# Patched sources
# =====================================================================
# A copy of the frozen RTL, testbench and model with every patch applied.
# A patch that does not apply whole stops the build.
eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/inputs.sha: $(wildcard $(ECO_FROZEN)) $(ECO_PATCHES) FORCE
	$(call stamp,$(ECO_PATCHES))

$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch -r - --quiet < $$patch || exit 1; \
	done
	ls $(ECO_SRC)/rtl > $@

# =====================================================================
# Synthesis of the patched RTL
# =====================================================================
# The release's synthesis script, on the patched copy
ECO_RTL = $(addprefix $(ECO_SRC)/,$(filter rtl/ftc_pkg.sv rtl/ftc_sram_256x32.sv rtl/ftc_clock_gate.sv \
            rtl/ftc_sync.sv rtl/ftc_reset_sync.sv,$(RTL_BASE))) \
          $(sort $(filter-out $(addprefix $(ECO_SRC)/,$(RTL_BASE)),$(wildcard $(ECO_SRC)/rtl/*.sv)))
ECO_SYNTH := $(ECO_DIR)/synth

eco-synth: $(ECO_SYNTH)/netlist.v

$(ECO_SYNTH)/inputs.sha: $(ECO_SRC)/applied constraints/ftc_top.func.sdc tools/synth.tcl FORCE
	$(call stamp,$(THREADS) $(ECO_RTL))

$(ECO_SYNTH)/netlist.v: $(ECO_SYNTH)/inputs.sha
	$(call synthesize,ftc_top,$(@D),$(ECO_RTL),constraints/ftc_top.func.sdc,ftc_group)
	python3 flow/common/count_cells.py --lef $(STDCELL_LEF) --lef $(SRAM_LEF) \
	  --level ftc_top $@ > $(@D)/cells.rpt

$(ECO_SYNTH)/equivalence.pass: $(ECO_SYNTH)/netlist.v
	rm -f $@
	$(call equivalence,$(@D),ftc_top,core_clk fabric_clk)
	touch $@

# =====================================================================
# Netlist comparison
# =====================================================================
# Registers whose inputs changed, by the equivalence check of the two
# synthesized netlists, then the new cells of their cones against the
# routed top's netlist
ECO_LEFS := --lef $(STDCELL_LEF) --lef $(SRAM_LEF) --lef $(GROUP_VIEW_LEF)

$(ECO_DIR)/compare/changed.txt: $(SYNTH_DIR)/ftc_top/netlist.v $(ECO_SYNTH)/netlist.v tools/changed_points.py
	$(call changed_registers,$(@D),$(SYNTH_DIR)/ftc_top/netlist.v,$(ECO_SYNTH)/netlist.v,\
	  $(SYNTH_DIR)/ftc_top/reference.v.boxes,$@)

# The routed top's own netlist, whose gates the new cells may read
$(ECO_DIR)/compare/routed.v: $(TOP_DIR)/final.odb
	$(call netlist,$<,$@)

$(ECO_DIR)/compare/edits.tcl: $(ECO_DIR)/compare/changed.txt $(ECO_DIR)/compare/routed.v flow/eco/netlist_diff.py \
    $(GROUP_VIEW_LEF) $(TOP_DIR)/final.odb
	python3 flow/eco/netlist_diff.py $(ECO_LEFS) --liberty $(STDCELL_LIB_SLOW) \
	  --release $(ECO_DIR)/compare/routed.v --patched $(ECO_SYNTH)/netlist.v --changed $< \
	  --placement $(TOP_DIR)/final.def \
	  --out $@ --report $(@D)/difference.rpt

# =====================================================================
# ECO on the routed top
# =====================================================================
# The release's routed top with the edits placed and stitched, then
# repaired and routed, then the final stage's checks, reports and GDS
.PHONY: eco eco-edit eco-route eco-final
eco: eco-final
eco-edit:  $(ECO_DIR)/edit.odb
eco-route: $(ECO_DIR)/route.odb
eco-final: $(ECO_DIR)/final.odb

ECO_ENV = $(TOP_CORNER_ENV) STAGE_REPORTS=$(ECO_DIR)/reports ECO_HOOKS=$(ECO_HOOKS)

$(ECO_DIR)/edit.sha: $(TOP_DIR)/final.odb $(ECO_DIR)/compare/edits.tcl $(TOP_CORNER_COMMON) \
    flow/top/route_capacity.tcl flow/eco/edit.tcl flow/eco/settings.tcl FORCE
	$(call stamp,$(THREADS))

$(ECO_DIR)/edit.odb: $(ECO_DIR)/edit.sha
	$(call pnr_stage,flow/eco/edit.tcl,$(ECO_DIR)/logs/edit.log,\
	  $(ECO_ENV) ECO_EDITS=$(ECO_DIR)/compare/edits.tcl STAGE_IN=$(TOP_DIR)/final.odb STAGE_OUT=$(basename $@))

$(ECO_DIR)/route.sha: $(ECO_DIR)/edit.odb $(TOP_CORNER_COMMON) flow/top/route_capacity.tcl \
    $(ECO_HOOKS) flow/eco/route.tcl flow/eco/settings.tcl FORCE
	$(call stamp,$(THREADS))

$(ECO_DIR)/route.odb: $(ECO_DIR)/route.sha
	$(call pnr_stage,flow/eco/route.tcl,$(ECO_DIR)/logs/route.log,\
	  $(ECO_ENV) STAGE_IN=$(ECO_DIR)/edit.odb STAGE_OUT=$(basename $@))

$(ECO_DIR)/final.sha: $(ECO_DIR)/route.odb $(TOP_CORNER_COMMON) flow/top/final.tcl flow/top/partition_resets.tcl \
    flow/top/gds.py $(GROUP_FINAL).gds FORCE
	$(call stamp,$(THREADS))

$(ECO_DIR)/final.odb: $(ECO_DIR)/final.sha
	$(call pnr_stage,flow/top/final.tcl,$(ECO_DIR)/logs/final.log,\
	  $(ECO_ENV) STAGE_IN=$(ECO_DIR)/route.odb STAGE_OUT=$(basename $@))
	klayout -zz -r flow/top/gds.py -rd layout_def=$(ECO_DIR)/final.def -rd out=$(ECO_DIR)/final.gds \
	  -rd lefs='$(TOP_GDS_LEFS)' -rd gds='$(TOP_GDS_CELLS)' -rd map=$(TOP_LAYER_MAP) -rd top=ftc_top \
	  > $(ECO_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(ECO_DIR)/logs/gds.log; exit 1; }

# =====================================================================
# Checks of the ECO in continuous integration
# =====================================================================
# The patched bench with coverage and mutants, the ECO through its final
# stage with its slack and router checks, the early check on its placed
# layout, and its routed netlist proved against the patched RTL
.PHONY: ci-eco ci-eco-bench ci-eco-slack ci-eco-early eco-equiv
ci-eco: ci-eco-bench ci-eco-slack ci-eco-early eco-equiv eco-rail-check

ci-eco-bench: eco-sources
	$(SIGNOFF) run signoff/ftc_top_eco.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/ci_ftc_top_eco

ci-eco-slack: eco-final
	python3 scripts/check_stage_slack.py --key flow_slack_ftc_top_eco_final --pending signoff/pending \
	  --def $(ECO_DIR)/final.def $(ECO_DIR)/reports/final_summary.rpt

ci-eco-early: eco-edit
	$(SIGNOFF) run signoff/ftc_top_eco.toml -j $(THREADS) --early $(ECO_DIR)/edit.def \
	  --out $(BUILD)/signoff/early_ftc_top_eco

eco-equiv: $(EQUIV_DIR)/ftc_top_eco/equivalence.pass

$(EQUIV_DIR)/ftc_top_eco/netlist.v: $(ECO_DIR)/route.odb scripts/drop_scan_outputs.py
	$(call netlist,$<,$(@D)/placed.v)
	python3 scripts/drop_scan_outputs.py $(@D)/placed.v $@

$(EQUIV_DIR)/ftc_top_eco/reference.v: $(ECO_SRC)/applied
	$(call scan_reference,$(@D),ftc_top,$(ECO_RTL),ftc_group)

$(EQUIV_DIR)/ftc_top_eco/equivalence.pass: $(EQUIV_DIR)/ftc_top_eco/netlist.v $(EQUIV_DIR)/ftc_top_eco/reference.v
	rm -f $@
	$(call scan_equivalence,$(@D),ftc_top,core_clk fabric_clk,$(ECO_SYNTH)/stages)
	touch $@

# =====================================================================
# Flag register assertion
# =====================================================================
# The bench's assertion that a set and a clear of one flag in one core
# cycle leave it set names the flag register inside the design, so it
# runs on the patched RTL alone, in the rail case. A copy of the RTL in
# which the clear wins must fail it.
.PHONY: eco-rail-check
RAIL_CHECK := $(ECO_DIR)/rail_check
RAIL_FILES  = $(SIM_MODELS) $(ECO_RTL) $(ECO_SRC)/tb/ftc_tb.sv

eco-rail-check: $(ECO_SRC)/applied tests/cases/rail.hex
	rm -rf $(RAIL_CHECK) && mkdir -p $(RAIL_CHECK)/clear_wins
	printf '%s\n' $(RAIL_FILES) > $(RAIL_CHECK)/files.f
	$(call bench_run,$(RAIL_CHECK),ftc_tb,RAIL_FLAG_CHECK,+test=rail)
	test "$$(cat $(RAIL_CHECK)/simulation.status)" = 0 && grep -q "^BENCH PASS$$" $(RAIL_CHECK)/simulation.log
	grep -q "^RAIL set and clear met in [1-9][0-9]* core cycles$$" $(RAIL_CHECK)/simulation.log
	sed 's/flags <= (flags & ~clear) | set;/flags <= (flags | set) \& ~clear;/' $(ECO_SRC)/rtl/ftc_rail.sv \
	  > $(RAIL_CHECK)/clear_wins/ftc_rail.sv
	! cmp -s $(ECO_SRC)/rtl/ftc_rail.sv $(RAIL_CHECK)/clear_wins/ftc_rail.sv
	sed 's#$(ECO_SRC)/rtl/ftc_rail.sv#$(RAIL_CHECK)/clear_wins/ftc_rail.sv#' $(RAIL_CHECK)/files.f \
	  > $(RAIL_CHECK)/clear_wins/files.f
	$(call bench_run,$(RAIL_CHECK)/clear_wins,ftc_tb,RAIL_FLAG_CHECK,+test=rail)
	test "$$(cat $(RAIL_CHECK)/clear_wins/simulation.status)" != 0
	grep -q "RAIL flags .* after a set and a clear of" $(RAIL_CHECK)/clear_wins/simulation.log
	@echo "eco-rail-check: set wins over clear on the patched RTL, and a copy in which the clear wins fails"
