# ---------------------------------------------------------------------
# tools.mk
# Tool invocations of the flow
# ---------------------------------------------------------------------

# =====================================================================
# Commands
# =====================================================================
# Synthesis reads its settings from the environment of the recipe
SYNTH       := gatesyn tools/synth.tcl

# Place and route runs one stage script a call, with a pinned thread count
PNR         := laypnr -threads $(THREADS) -no_splash -exit

EQCHECK     := eqcheck

# Every stage takes the repairs, extraction rules, routing finish and GDS
# writer that go beyond OpenROAD's commands from the place-and-route
# hooks, and the top's clock stages per-net layer ranges and tree options
# from the clock hooks
export PNR_HOOKS   := tools/pnr_hooks.tcl
export CLOCK_HOOKS := tools/clock_hooks.tcl
export ECO_HOOKS   := tools/eco_hooks.tcl

# =====================================================================
# Synthesis of one level
# =====================================================================
# $(call synthesize,TOP,OUT,RTL,SDC,BLACKBOX): the netlist, the stages for
# the equivalence check, the reference and the reports in OUT
define synthesize
	rm -rf $(2)/stages
	mkdir -p $(2)
	SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_RTL='$(3)' SYNTH_SDC='$(4)' \
	  SYNTH_BLACKBOX='$(5)' $(SYNTH) > $(2)/synth.log 2>&1 \
	  || { tail -n 40 $(2)/synth.log; exit 1; }
endef

# =====================================================================
# Place and route stage
# =====================================================================
# $(call pnr_stage,SCRIPT,LOG,ENVIRONMENT): the stage script reads its
# input, output and level from the environment
define pnr_stage
	mkdir -p $(dir $(2))
	$(3) $(PNR) $(1) > $(2) 2>&1 || { tail -n 40 $(2); exit 1; }
endef

# =====================================================================
# Equivalence of a synthesized netlist with its RTL
# =====================================================================
# The checker refuses links and inputs in its working folder, so it runs in
# the real synthesis folder's parent with the inputs one folder below. The
# glitch rule on clocks and resets is off, because the clock gates' enables
# come from registers that the check does not pair one to one and the top
# has two clocks. The clock gates are latch-based cells, so their outputs
# are glitch-free by construction.
# $(call equivalence,LEVEL_DIR,TOP,CLOCKS)
comma := ,
empty :=
space := $(empty) $(empty)

define equivalence
	cd $(realpath $(1))/.. && { \
	  echo "input_paths:"; \
	  echo "  - ['$(notdir $(1))/reference.v', '$(notdir $(1))/reference.v.boxes']"; \
	  echo "  - ['$(notdir $(1))/netlist.v', '$(notdir $(1))/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: ['$(STDCELL_LIB_SLOW)', '$(SRAM_LIB_SLOW)']"; \
	  echo "mode: replace"; \
	  echo "control_rule: off"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma)$(space),$(strip $(3)))]"; \
	  echo "hints: ['$(notdir $(1))/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: '$(notdir $(1))/equivalence.json'"; \
	} > $(notdir $(1))/equivalence.yaml \
	&& $(EQCHECK) --config $(notdir $(1))/equivalence.yaml > $(notdir $(1))/equivalence.log 2>&1 \
	|| { tail -n 40 $(notdir $(1))/equivalence.log; exit 1; }
endef

# =====================================================================
# Equivalence of a placed netlist with scan
# =====================================================================
# $(call scan_reference,DIR,TOP,RTL,BLACKBOX): the RTL as the reference,
# without the scan outputs, which the RTL ties low
define scan_reference
	mkdir -p $(1)
	gatesyn ref --top $(2) --lib $(STDCELL_LIB_SLOW) --lib $(SRAM_LIB_SLOW) \
	  $(if $(4),--blackbox $(4)) --remove-port scan_out \
	  --findings $(1)/reference.findings -o $(1)/reference.v $(3) > $(1)/reference.log 2>&1 \
	  || { tail -n 40 $(1)/reference.log; exit 1; }
endef

# $(call netlist,STAGE_DB,OUT): the Verilog netlist of a stage's database
define netlist
	mkdir -p $(dir $(2))
	STAGE_IN=$(1) STAGE_OUT=$(2) $(PNR) flow/common/netlist.tcl > $(2).log 2>&1 \
	  || { tail -n 40 $(2).log; exit 1; }
endef

# $(call scan_equivalence,DIR,TOP,CLOCKS,STAGES): the functional mode,
# with scan_en and scan_mode held at 0
define scan_equivalence
	cd $(realpath $(1))/.. && { \
	  echo "input_paths:"; \
	  echo "  - ['$(notdir $(1))/reference.v', '$(notdir $(1))/reference.v.boxes']"; \
	  echo "  - ['$(notdir $(1))/netlist.v', '$(notdir $(1))/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: ['$(STDCELL_LIB_SLOW)', '$(SRAM_LIB_SLOW)']"; \
	  echo "mode: replace"; \
	  echo "control_rule: off"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma)$(space),$(strip $(3)))]"; \
	  echo "constants: {scan_en: 0, scan_mode: 0}"; \
	  echo "hints: ['$(realpath $(4))']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: '$(notdir $(1))/equivalence.json'"; \
	} > $(notdir $(1))/equivalence.yaml \
	&& $(EQCHECK) --config $(notdir $(1))/equivalence.yaml > $(notdir $(1))/equivalence.log 2>&1 \
	|| { tail -n 40 $(notdir $(1))/equivalence.log; exit 1; }
endef

# =====================================================================
# Simulation of a prepared file list
# =====================================================================
# Four states, cells without delays, and the kit's SRAM model on its
# functional core. The log and the exit status stay in DIR for the
# project's verdict, which also judges runs that must fail.
# $(call simulation,DIR,TOP,SEED)
SIM := poppy sim

define simulation
	cd $(1) && { $(SIM) +define+FUNCTIONAL -f files.f --top $(2) --seed $(3) -nospecify \
	  --threads $(THREADS) > simulation.log 2>&1; echo $$? > simulation.status; }
endef

# =====================================================================
# Own sign-off checks
# =====================================================================
# $(call final_views,STAGE_DB,OUT): netlist and parasitics of a routed
# level, as OUT.v and OUT.spef
define final_views
	mkdir -p $(dir $(2))
	STAGE_IN=$(1) STAGE_OUT=$(2) $(PNR) scripts/final_views.tcl > $(2).log 2>&1 \
	  || { tail -n 40 $(2).log; exit 1; }
endef

# $(call flat_timing,MODE,CORNER,SDC,OUT[,TOP_SPEF,GROUP_SPEF,LIBS]): one
# session of flat timing on the netlists and parasitics named by
# FLAT_TOP_NETLIST, FLAT_TOP_SPEF, FLAT_GROUP_NETLIST and FLAT_GROUP_SPEF,
# with OUT.txt, OUT.rpt and OUT.log. TOP_SPEF, GROUP_SPEF and LIBS, where
# given, take the place of the two parasitics and of the kit's Liberty.
define flat_timing
	mkdir -p $(dir $(4))
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_OUT=$(4) FLAT_TOP=ftc_top \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(or $(strip $(5)),$(FLAT_TOP_SPEF)) \
	  FLAT_GROUP_NETLIST=$(FLAT_GROUP_NETLIST) FLAT_GROUP_SPEF=$(or $(strip $(6)),$(FLAT_GROUP_SPEF)) \
	  $(if $(strip $(7)),FLAT_LIBS='$(strip $(7))') \
	  $(PNR) scripts/flat_timing.tcl > $(4).log 2>&1 || { rm -f $(4).txt; tail -n 40 $(4).log; exit 1; }
endef

# =====================================================================
# Changed registers of a functional ECO
# =====================================================================
# The release's synthesized netlist against the patched one, registers
# free, every differing point listed. The check's verdict is that they
# differ, so its exit status is not the result: the report is, and
# changed_points.py stops on any report that is not a finished
# comparison.
# $(call changed_registers,DIR,RELEASE,PATCHED,BOXES,OUT)
define changed_registers
	rm -rf $(1)/inputs && mkdir -p $(1)/inputs
	cp $(2) $(1)/inputs/release.v && cp $(3) $(1)/inputs/patched.v && cp $(4) $(1)/inputs/boxes.v
	cd "$$(realpath $(1))" && { \
	  echo "input_paths:"; \
	  echo "  - ['inputs/release.v', 'inputs/boxes.v']"; \
	  echo "  - ['inputs/patched.v', 'inputs/boxes.v']"; \
	  echo "verilog_design1_top: 'ftc_top'"; \
	  echo "verilog_design2_top: 'ftc_top'"; \
	  echo "liberty_files: ['$(STDCELL_LIB_SLOW)', '$(SRAM_LIB_SLOW)']"; \
	  echo "mode: strict"; \
	  echo "registers: free"; \
	  echo "control_rule: off"; \
	  echo "clock: [core_clk, fabric_clk]"; \
	  echo "max_reported_differences: 100000"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'changed.json'"; \
	} > changed.yaml && { $(EQCHECK) --config changed.yaml > changed.log 2>&1; true; }
	python3 tools/changed_points.py $(1)/changed.json $(5)
endef

# $(call bench_run,DIR,TOP,DEFINES,PLUSARGS): an RTL bench from the file
# list in DIR, run in the project's root, where its cases lie, with the
# log and exit status in DIR
define bench_run
	{ $(SIM) +define+FUNCTIONAL $(addprefix +define+,$(3)) -f $(1)/files.f --top $(2) --seed 1 -nospecify \
	  --threads $(THREADS) $(4) > $(1)/simulation.log 2>&1; echo $$? > $(1)/simulation.status; }
endef
