# ---------------------------------------------------------------------
# top.mk
# Stage targets and floorplan checks of the top level
# ---------------------------------------------------------------------

TOP_DIR     := $(BUILD)/ftc_top
TOP_NETLIST := $(SYNTH_DIR)/ftc_top/netlist.v
TOP_SDC     := constraints/ftc_top.func.sdc

# Environment of every stage script, with the partition's abstract and
# slow timing view
TOP_ENV = FLOW_LEVEL=ftc_top FLOW_SDC=$(TOP_SDC) STAGE_REPORTS=$(TOP_DIR)/reports \
          EXTRA_LEFS=$(GROUP_VIEW_LEF) EXTRA_LIBS=$(GROUP_VIEW_LIB_SLOW)

.PHONY: top-floorplan top-place top-check-floorplan group-check-floorplan test-check-floorplan
.PHONY: top-cts top-route top-final
top-floorplan: $(TOP_DIR)/floorplan.odb
top-place:     $(TOP_DIR)/place.odb
top-cts:       $(TOP_DIR)/cts.odb
top-route:     $(TOP_DIR)/route.odb
top-final:     $(TOP_DIR)/final.odb

# =====================================================================
# Floorplan
# =====================================================================
# Die, partitions, SRAM, pins, scan swap and power grid
$(TOP_DIR)/floorplan.sha: $(TOP_NETLIST) $(TOP_SDC) $(GROUP_VIEW_LEF) $(GROUP_VIEW_LIB_SLOW) \
    flow/top/settings.tcl flow/top/floorplan.tcl flow/top/strips.tcl flow/top/pins.tcl flow/top/pdn.tcl \
    flow/common/load.tcl $(PNR_HOOKS) flow/common/scan_swap.tcl flow/common/save.tcl FORCE
	$(call stamp,$(THREADS))

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.sha
	$(call pnr_stage,flow/top/floorplan.tcl,$(TOP_DIR)/logs/floorplan.log,\
	  $(TOP_ENV) STAGE_IN=$(TOP_NETLIST) STAGE_OUT=$(basename $@))

# =====================================================================
# Placement
# =====================================================================
# Scan chains, repair, legalization and the slow-corner timing report
$(TOP_DIR)/place.sha: $(TOP_DIR)/floorplan.odb $(TOP_SDC) flow/top/settings.tcl \
    flow/top/place.tcl flow/top/strips.tcl flow/top/partition_resets.tcl flow/top/links.tcl flow/top/sram_limits.tcl flow/top/blockages.tcl flow/top/scan.tcl flow/common/load.tcl $(PNR_HOOKS) flow/common/sram_delay.tcl \
    flow/common/report_place.tcl flow/common/save.tcl FORCE
	$(call stamp,$(THREADS))

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.sha
	$(call pnr_stage,flow/top/place.tcl,$(TOP_DIR)/logs/place.log,\
	  $(TOP_ENV) STAGE_IN=$(TOP_DIR)/floorplan.odb STAGE_OUT=$(basename $@))

# =====================================================================
# Clock trees
# =====================================================================
# From the clock tree on, every stage times the slow, typical and fast
# corners, each with the routed partition's own timing view
TOP_GROUP_LIB_SLOW ?= $(GROUP_VIEW_LIB_SLOW)
TOP_GROUP_LIB_TYP  ?= $(GROUP_VIEW_LIB_TYP)
TOP_GROUP_LIB_FAST ?= $(GROUP_VIEW_LIB_FAST)
TOP_GROUP_LIBS     := $(TOP_GROUP_LIB_SLOW) $(TOP_GROUP_LIB_TYP) $(TOP_GROUP_LIB_FAST)

TOP_CORNER_ENV = $(TOP_ENV) EXTRA_LIBS_SLOW=$(TOP_GROUP_LIB_SLOW) \
                 EXTRA_LIBS_TYP=$(TOP_GROUP_LIB_TYP) EXTRA_LIBS_FAST=$(TOP_GROUP_LIB_FAST) \
                 CLOCK_HOOKS=$(CLOCK_HOOKS)
TOP_CORNER_COMMON := $(TOP_SDC) $(TOP_GROUP_LIBS) flow/top/settings.tcl flow/top/corners.tcl flow/top/sram_limits.tcl flow/top/shift_hold.tcl $(PNR_HOOKS) \
                     flow/top/clock_report.tcl flow/top/report_timing.tcl flow/common/save.tcl

# H-tree, the top's own and the fabric trees, balance and repair. The
# router's layer ranges and the tree builder's skew options come from the
# tool's clock hooks.
$(TOP_DIR)/cts.sha: $(TOP_DIR)/place.odb $(TOP_CORNER_COMMON) $(CLOCK_HOOKS) flow/top/cts.tcl \
    flow/top/htree.tcl flow/top/reset_tree.tcl flow/top/blockages.tcl FORCE
	$(call stamp,$(THREADS))

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.sha
	$(call pnr_stage,flow/top/cts.tcl,$(TOP_DIR)/logs/cts.log,\
	  $(TOP_CORNER_ENV) STAGE_IN=$(TOP_DIR)/place.odb STAGE_OUT=$(basename $@))

# =====================================================================
# Routing
# =====================================================================
# Partition diodes, fill cells, global route with repair, detailed route
$(TOP_DIR)/route.sha: $(TOP_DIR)/cts.odb $(TOP_CORNER_COMMON) flow/top/route.tcl flow/top/route_capacity.tcl flow/top/congestion_report.tcl \
    flow/top/links.tcl FORCE
	$(call stamp,$(THREADS))

$(TOP_DIR)/route.odb: $(TOP_DIR)/route.sha
	$(call pnr_stage,flow/top/route.tcl,$(TOP_DIR)/logs/route.log,\
	  $(TOP_CORNER_ENV) STAGE_IN=$(TOP_DIR)/cts.odb STAGE_OUT=$(basename $@))

# =====================================================================
# Final layout
# =====================================================================
# Checks, extracted timing and the final database and DEF, then the GDS:
# the top's own cells and wires with the partition, SRAM and standard
# cells taken from their layouts
TOP_GDS_LEFS := $(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF) $(GROUP_VIEW_LEF)
TOP_GDS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(SRAM).gds $(GROUP_FINAL).gds
TOP_LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

$(TOP_DIR)/final.sha: $(TOP_DIR)/route.odb $(TOP_CORNER_COMMON) flow/top/final.tcl flow/top/partition_resets.tcl flow/top/gds.py \
    $(GROUP_FINAL).gds FORCE
	$(call stamp,$(THREADS))

$(TOP_DIR)/final.odb: $(TOP_DIR)/final.sha
	$(call pnr_stage,flow/top/final.tcl,$(TOP_DIR)/logs/final.log,\
	  $(TOP_CORNER_ENV) STAGE_IN=$(TOP_DIR)/route.odb STAGE_OUT=$(basename $@))
	klayout -zz -r flow/top/gds.py -rd layout_def=$(TOP_DIR)/final.def -rd out=$(TOP_DIR)/final.gds \
	  -rd lefs='$(TOP_GDS_LEFS)' -rd gds='$(TOP_GDS_CELLS)' -rd map=$(TOP_LAYER_MAP) -rd top=ftc_top \
	  > $(TOP_DIR)/logs/gds.log 2>&1 || { tail -n 20 $(TOP_DIR)/logs/gds.log; exit 1; }

# =====================================================================
# Floorplan checks
# =====================================================================
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py \
                  --lef $(TECH_LEF) --lef $(STDCELL_LEF) --lef $(SRAM_LEF)

top-check-floorplan: $(TOP_DIR)/place.odb
	$(CHECK_FLOORPLAN) --pending signoff/pending --lef $(GROUP_VIEW_LEF) --level top \
	  --settings flow/top/settings.tcl --def $(TOP_DIR)/place.def

group-check-floorplan: $(BUILD)/ftc_group/place.odb
	$(CHECK_FLOORPLAN) --pending signoff/pending --level group \
	  --settings flow/group/settings.tcl --def $(BUILD)/ftc_group/place.def

# A small top level passes, its copy with u_group1 unmirrored fails, and
# its copy with rows widened past the strips fails on the utilization with
# both of its terms
FLOORPLAN_CASE := tests/cases/floorplan
test-check-floorplan:
	@mkdir -p $(TOP_DIR)
	$(CHECK_FLOORPLAN) --lef $(FLOORPLAN_CASE)/ftc_group.lef --level top \
	  --settings flow/top/settings.tcl --def $(FLOORPLAN_CASE)/top.def
	! $(CHECK_FLOORPLAN) --lef $(FLOORPLAN_CASE)/ftc_group.lef --level top \
	  --settings flow/top/settings.tcl --def $(FLOORPLAN_CASE)/top_unmirrored.def \
	  > $(TOP_DIR)/test_check_floorplan.log
	grep -q "u_group1 orientation is N" $(TOP_DIR)/test_check_floorplan.log
	! $(CHECK_FLOORPLAN) --lef $(FLOORPLAN_CASE)/ftc_group.lef --level top \
	  --settings flow/top/settings.tcl --def $(FLOORPLAN_CASE)/top_wide_rows.def \
	  > $(TOP_DIR)/test_check_floorplan_rows.log
	grep -q "utilization 53.3% (96965 of 181904 um2) is not within 2 points of 64%" \
	  $(TOP_DIR)/test_check_floorplan_rows.log
	@echo "test-check-floorplan: the unmirrored partition and the widened rows are caught"
