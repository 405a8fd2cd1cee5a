# ---------------------------------------------------------------------
# recovery.mk
# Area recovery of release 1.3 on release 1.2's routed top
# ---------------------------------------------------------------------

REC_DIR     := $(BUILD)/recovery
REC_WORK    := $(REC_DIR)/work
CORR_DIR    := $(REC_DIR)/correlation

REC_COMMON := flow/top/settings.tcl flow/recovery/settings.tcl flow/recovery/procs.tcl \
              flow/recovery/corners.tcl flow/recovery/extract.tcl flow/top/shift_hold.tcl \
              $(TOP_SDC) $(TOP_GROUP_LIBS) $(GROUP_VIEW_LEF) $(PNR_HOOKS) $(ECO_HOOKS) $(CLOCK_HOOKS)

REC_ENV = $(TOP_CORNER_ENV) STAGE_REPORTS=$(REC_DIR)/reports ECO_HOOKS=$(ECO_HOOKS) \
          SIGNOFF_LIB_SLOW=$(SIGNOFF_LIB_SLOW) SIGNOFF_LIB_TYP=$(SIGNOFF_LIB_TYP) \
          SIGNOFF_LIB_FAST=$(SIGNOFF_LIB_FAST) THREADS=$(THREADS) \
          EXTRACT_LEFS='$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF) $(GROUP_VIEW_LEF)'

.PHONY: recovery recovery-check recovery-final recovery-verify recovery-correlation

recovery: recovery-final recovery-verify recovery-correlation
recovery-check: $(REC_DIR)/check.odb
recovery-final: $(REC_DIR)/final.odb
recovery-verify: $(REC_DIR)/verify.rpt

# =====================================================================
# Port budgets
# =====================================================================
# The partitions' budget margins on release 1.2's flat timing give the
# slack that the recovery may take at each partition pin
ECO_FLAT := $(foreach session,func_slow func_fast shift_slow shift_fast,$(BUILD)/own_eco/flat/$(session).txt)

$(REC_DIR)/budgets.tsv: $(ECO_DIR)/final.odb $(GROUP_FINAL).odb signoff/ftc_group.toml flow/recovery/budget_pins.py \
    scripts/own_checks.py
	$(MAKE) --no-print-directory $(ECO_FLAT) $(ECO_OWN)
	mkdir -p $(@D)
	python3 flow/recovery/budget_pins.py --config signoff/ftc_group.toml --keep-setup 0.2 --keep-hold 0.1 \
	  --out $@ $(ECO_FLAT)

# =====================================================================
# Sizing, routing and the final stage
# =====================================================================
# Rounds of sizing, routing and routed check: a round sizes the start with
# the cells that earlier rounds put back held, and its routing or its
# check exits with 3 when it puts back more
REC_ROUNDS := 14
REC_ROUND_ENV = $(REC_ENV) RECOVERY_CORNERS='slow fast' RECOVERY_WORK=$(REC_WORK) \
                RECOVERY_BUDGETS=$(REC_DIR)/budgets.tsv RECOVERY_PUT_BACK=$(REC_DIR)/put_back.txt

$(REC_DIR)/check.sha: $(ECO_DIR)/final.odb $(REC_DIR)/budgets.tsv $(REC_COMMON) flow/recovery/size.tcl \
    flow/top/route_capacity.tcl flow/recovery/route.tcl flow/recovery/check.tcl flow/recovery/aggressors.py FORCE
	$(call stamp,$(THREADS) $(REC_ROUNDS))

$(REC_DIR)/check.odb: $(REC_DIR)/check.sha
	rm -f $(REC_DIR)/put_back.txt $(REC_DIR)/reports/check_put_back.rpt
	mkdir -p $(REC_DIR)/logs
	for round in $$(seq 1 $(REC_ROUNDS)); do \
	  $(REC_ROUND_ENV) STAGE_IN=$(ECO_DIR)/final.odb STAGE_OUT=$(REC_DIR)/size $(PNR) flow/recovery/size.tcl \
	    > $(REC_DIR)/logs/size_$$round.log 2>&1 || { tail -n 40 $(REC_DIR)/logs/size_$$round.log; exit 1; }; \
	  $(REC_ROUND_ENV) STAGE_IN=$(REC_DIR)/size.odb STAGE_OUT=$(REC_DIR)/route $(PNR) flow/recovery/route.tcl \
	    > $(REC_DIR)/logs/route_$$round.log 2>&1; status=$$?; \
	  if [ $$status -eq 3 ]; then continue; fi; \
	  if [ $$status -ne 0 ]; then tail -n 40 $(REC_DIR)/logs/route_$$round.log; exit 1; fi; \
	  $(REC_ROUND_ENV) STAGE_IN=$(REC_DIR)/route.odb STAGE_OUT=$(REC_DIR)/check $(PNR) flow/recovery/check.tcl \
	    > $(REC_DIR)/logs/check_$$round.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "recovery: routed check passed in round $$round"; exit 0; fi; \
	  if [ $$status -ne 3 ]; then tail -n 40 $(REC_DIR)/logs/check_$$round.log; exit 1; fi; \
	done; echo "recovery: the routed check still put back cells after $(REC_ROUNDS) rounds"; exit 1

$(REC_DIR)/final.sha: $(REC_DIR)/check.odb $(TOP_CORNER_COMMON) flow/top/final.tcl flow/top/partition_resets.tcl \
    flow/top/gds.py $(GROUP_FINAL).gds FORCE
	$(call stamp,$(THREADS))

$(REC_DIR)/final.odb: $(REC_DIR)/final.sha
	$(call pnr_stage,flow/top/final.tcl,$(REC_DIR)/logs/final.log,\
	  $(TOP_CORNER_ENV) STAGE_REPORTS=$(REC_DIR)/reports STAGE_IN=$(REC_DIR)/check.odb STAGE_OUT=$(basename $@))
	klayout -zz -r flow/top/gds.py -rd layout_def=$(REC_DIR)/final.def -rd out=$(REC_DIR)/final.gds \
	  -rd lefs='$(TOP_GDS_LEFS)' -rd gds='$(TOP_GDS_CELLS)' -rd map=$(TOP_LAYER_MAP) -rd top=ftc_top \
	  > $(REC_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(REC_DIR)/logs/gds.log; exit 1; }

# Every kept change on the final layout, timed afresh on sign-off's
# extraction, keeps the keep margins
$(REC_DIR)/verify.rpt: $(REC_DIR)/final.odb $(REC_COMMON) flow/recovery/verify.tcl
	$(call pnr_stage,flow/recovery/verify.tcl,$(REC_DIR)/logs/verify.log,\
	  $(REC_ENV) RECOVERY_CORNERS='slow fast' RECOVERY_WORK=$(REC_WORK)/verify \
	  RECOVERY_CHANGES=$(REC_DIR)/check.changes.tcl STAGE_IN=$(REC_DIR)/final.odb VERIFY_OUT=$@.new)
	mv $@.new $@

# =====================================================================
# Correlation of the recovery's timing with sign-off's
# =====================================================================
# Release 1.2's top and the recovered top, each timed by sign-off and by
# the flow in both modes: the flow's final stage as it stands, and the
# recovery's correlated settings. The reports give each set's spread.
CORR_MODES   := func shift
DUMP_COMMON  := flow/recovery/timing_dump.tcl $(REC_COMMON) flow/top/corners.tcl
corr_dump    = $(call pnr_stage,flow/recovery/timing_dump.tcl,$(CORR_DIR)/logs/$(notdir $(basename $(3))).log,\
                 $(REC_ENV) STAGE_IN=$(1) RECOVERY_CORRELATED=$(2) RECOVERY_CORNERS='slow typ fast' \
                 RECOVERY_WORK=$(CORR_DIR)/work/$(notdir $(basename $(3))) FLOW_SDC=constraints/ftc_top.$(4).sdc \
                 DUMP_OUT=$(3) DUMP_THROUGH=$(5))
CORRELATE    = python3 flow/recovery/correlate.py

$(CORR_DIR)/eco_flow_%.tsv: $(ECO_DIR)/final.odb $(DUMP_COMMON) constraints/ftc_top.%.sdc
	$(call corr_dump,$<,0,$@,$*,)

$(CORR_DIR)/eco_correlated_%.tsv: $(ECO_DIR)/final.odb $(DUMP_COMMON) constraints/ftc_top.%.sdc
	$(call corr_dump,$<,1,$@,$*,)

$(CORR_DIR)/recovery_correlated_%.tsv: $(REC_DIR)/final.odb $(DUMP_COMMON) constraints/ftc_top.%.sdc
	$(call corr_dump,$<,1,$@,$*,$(REC_DIR)/check.changes.tcl)

$(BUILD)/signoff/timing_ftc_top_eco/report.json: $(ECO_DIR)/final.odb signoff/ftc_top_eco.toml
	$(SIGNOFF) run signoff/ftc_top_eco.toml -j $(THREADS) --only timing --out $(@D) > $(CORR_DIR)/signoff_eco.log 2>&1 \
	  || { tail -n 20 $(CORR_DIR)/signoff_eco.log; exit 1; }

$(BUILD)/signoff/timing_ftc_top_recovery/report.json: $(REC_DIR)/final.odb signoff/ftc_top_recovery.toml
	$(SIGNOFF) run signoff/ftc_top_recovery.toml -j $(THREADS) --only timing --out $(@D) \
	  > $(CORR_DIR)/signoff_recovery.log 2>&1 || { tail -n 20 $(CORR_DIR)/signoff_recovery.log; exit 1; }

$(CORR_DIR)/eco_flow.rpt: $(foreach mode,$(CORR_MODES),$(CORR_DIR)/eco_flow_$(mode).tsv) \
    $(BUILD)/signoff/timing_ftc_top_eco/report.json flow/recovery/correlate.py
	$(CORRELATE) $(foreach mode,$(CORR_MODES),--flow $(mode)=$(CORR_DIR)/eco_flow_$(mode).tsv) \
	  --signoff $(BUILD)/signoff/timing_ftc_top_eco/timing \
	  --title "Release 1.2's top: the flow's final-stage timing against sign-off's" --out $@

$(CORR_DIR)/eco_correlated.rpt: $(foreach mode,$(CORR_MODES),$(CORR_DIR)/eco_correlated_$(mode).tsv) \
    $(BUILD)/signoff/timing_ftc_top_eco/report.json flow/recovery/correlate.py
	$(CORRELATE) $(foreach mode,$(CORR_MODES),--flow $(mode)=$(CORR_DIR)/eco_correlated_$(mode).tsv) \
	  --signoff $(BUILD)/signoff/timing_ftc_top_eco/timing \
	  --title "Release 1.2's top: the recovery's correlated timing against sign-off's" --out $@

$(CORR_DIR)/recovery_correlated.rpt: $(foreach mode,$(CORR_MODES),$(CORR_DIR)/recovery_correlated_$(mode).tsv) \
    $(BUILD)/signoff/timing_ftc_top_recovery/report.json flow/recovery/correlate.py
	$(CORRELATE) $(foreach mode,$(CORR_MODES),--flow $(mode)=$(CORR_DIR)/recovery_correlated_$(mode).tsv) \
	  --signoff $(BUILD)/signoff/timing_ftc_top_recovery/timing \
	  --title "Release 1.3's top: the recovery's correlated timing against sign-off's" --out $@

recovery-correlation: $(CORR_DIR)/eco_flow.rpt $(CORR_DIR)/eco_correlated.rpt $(CORR_DIR)/recovery_correlated.rpt

# =====================================================================
# Sign-off of the recovered top
# =====================================================================
# The recovered top alone by the sign-off command and the own checks, as
# make signoff runs them beside the other levels
REC_OWN := OWN_DIR=$(BUILD)/own_recovery OWN_TOP_DB=$(REC_DIR)/final.odb OWN_PENDING=$(BUILD)/own_recovery/pending
.PHONY: signoff-recovery
signoff-recovery: recovery-final recovery-verify
	$(SIGNOFF) run signoff/ftc_top_recovery.toml -j $(THREADS) > $(BUILD)/signoff_ftc_top_recovery.log 2>&1; \
	  status=$$?; tail -n 3 $(BUILD)/signoff_ftc_top_recovery.log; \
	  mkdir -p $(BUILD)/own_recovery && sed -n 's/^recovery_//p' signoff/pending > $(BUILD)/own_recovery/pending; \
	  $(MAKE) --no-print-directory own-checks $(REC_OWN) || status=1; test $$status -eq 0

# =====================================================================
# Checks of the recovery in continuous integration
# =====================================================================
# The recovery through its final stage with its slack and router checks,
# the early check on its sized layout, and its routed netlist proved
# against the patched RTL
.PHONY: ci-recovery ci-recovery-slack ci-recovery-early recovery-equiv
ci-recovery: ci-recovery-slack ci-recovery-early recovery-equiv recovery-verify

ci-recovery-slack: recovery-final
	python3 scripts/check_stage_slack.py --key flow_slack_ftc_top_recovery_final --pending signoff/pending \
	  --def $(REC_DIR)/final.def $(REC_DIR)/reports/final_summary.rpt

ci-recovery-early: recovery-check
	$(SIGNOFF) run signoff/ftc_top_recovery.toml -j $(THREADS) --early $(REC_DIR)/size.def \
	  --out $(BUILD)/signoff/early_ftc_top_recovery

recovery-equiv: $(EQUIV_DIR)/ftc_top_recovery/equivalence.pass

$(EQUIV_DIR)/ftc_top_recovery/netlist.v: $(REC_DIR)/check.odb scripts/drop_scan_outputs.py
	$(call netlist,$<,$(@D)/placed.v)
	python3 scripts/drop_scan_outputs.py $(@D)/placed.v $@

$(EQUIV_DIR)/ftc_top_recovery/reference.v: $(ECO_SRC)/applied
	$(call scan_reference,$(@D),ftc_top,$(ECO_RTL),ftc_group)

$(EQUIV_DIR)/ftc_top_recovery/equivalence.pass: $(EQUIV_DIR)/ftc_top_recovery/netlist.v \
    $(EQUIV_DIR)/ftc_top_recovery/reference.v
	rm -f $@
	$(call scan_equivalence,$(@D),ftc_top,core_clk fabric_clk,$(ECO_SYNTH)/stages)
	touch $@
