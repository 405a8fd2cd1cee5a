# ---------------------------------------------------------------------
# group.mk
# Stage targets of the channel-group partition
# ---------------------------------------------------------------------

GROUP_DIR      := $(BUILD)/ftc_group
GROUP_NETLIST  := $(SYNTH_DIR)/ftc_group/netlist.v
GROUP_SDC      := constraints/ftc_group.func.sdc
GROUP_LOGS     := $(GROUP_DIR)/logs
GROUP_COMMON   := flow/group/settings.tcl flow/common/load.tcl flow/common/save.tcl $(PNR_HOOKS)

# Views of the placed partition, with which the top can start
GROUP_LEF      := $(GROUP_DIR)/abstract/ftc_group.lef
GROUP_LIB_SLOW := $(GROUP_DIR)/abstract/ftc_group_slow.lib
GROUP_DEF      := $(GROUP_DIR)/place.def

# Layout and views of the routed partition
GROUP_FINAL         := $(GROUP_DIR)/final
GROUP_VIEWS         := $(GROUP_DIR)/views
GROUP_VIEW_LEF      := $(GROUP_VIEWS)/ftc_group.lef
GROUP_VIEW_LIB_SLOW := $(GROUP_VIEWS)/ftc_group_slow.lib
GROUP_VIEW_LIB_TYP  := $(GROUP_VIEWS)/ftc_group_typ.lib
GROUP_VIEW_LIB_FAST := $(GROUP_VIEWS)/ftc_group_fast.lib

# Environment of every stage script
GROUP_ENV      = FLOW_LEVEL=ftc_group STAGE_REPORTS=$(GROUP_DIR)/reports

.PHONY: group-floorplan group-pdn group-place group-abstract
.PHONY: group-cts group-grt group-route group-final group-views
group-floorplan: $(GROUP_DIR)/floorplan.odb
group-pdn:       $(GROUP_DIR)/pdn.odb
group-place:     $(GROUP_DIR)/place.odb
group-abstract:  $(GROUP_LEF)
group-cts:       $(GROUP_DIR)/cts.odb
group-grt:       $(GROUP_DIR)/grt.odb
group-route:     $(GROUP_DIR)/route.odb
group-final:     $(GROUP_FINAL).odb
group-views:     $(GROUP_VIEW_LEF) $(GROUP_VIEW_LIB_TYP) $(GROUP_VIEW_LIB_FAST)

# =====================================================================
# Floorplan
# =====================================================================
$(GROUP_DIR)/floorplan.sha: $(GROUP_NETLIST) $(GROUP_SDC) $(GROUP_COMMON) \
    flow/group/floorplan.tcl flow/group/macros.tcl flow/group/pins.tcl \
    flow/common/scan_swap.tcl FORCE
	$(call stamp,$(THREADS))

$(GROUP_DIR)/floorplan.odb: $(GROUP_DIR)/floorplan.sha
	$(call pnr_stage,flow/group/floorplan.tcl,$(GROUP_LOGS)/floorplan.log,\
	  $(GROUP_ENV) FLOW_SDC=$(GROUP_SDC) STAGE_IN=$(GROUP_NETLIST) STAGE_OUT=$(basename $@))

# =====================================================================
# Power grid
# =====================================================================
$(GROUP_DIR)/pdn.sha: $(GROUP_DIR)/floorplan.odb $(GROUP_SDC) $(GROUP_COMMON) \
    flow/group/pdn.tcl FORCE
	$(call stamp,$(THREADS))

$(GROUP_DIR)/pdn.odb: $(GROUP_DIR)/pdn.sha
	$(call pnr_stage,flow/group/pdn.tcl,$(GROUP_LOGS)/pdn.log,\
	  $(GROUP_ENV) FLOW_SDC=$(GROUP_SDC) STAGE_IN=$(GROUP_DIR)/floorplan.odb STAGE_OUT=$(basename $@))

# =====================================================================
# Placement
# =====================================================================
$(GROUP_DIR)/place.sha: $(GROUP_DIR)/pdn.odb $(GROUP_SDC) $(GROUP_COMMON) \
    flow/group/place.tcl flow/common/scan_stitch.tcl flow/common/sram_delay.tcl \
    flow/common/report_place.tcl FORCE
	$(call stamp,$(THREADS))

$(GROUP_DIR)/place.odb: $(GROUP_DIR)/place.sha
	$(call pnr_stage,flow/group/place.tcl,$(GROUP_LOGS)/place.log,\
	  $(GROUP_ENV) FLOW_SDC=$(GROUP_SDC) STAGE_IN=$(GROUP_DIR)/pdn.odb STAGE_OUT=$(basename $@))

# =====================================================================
# Clock tree
# =====================================================================
$(GROUP_DIR)/cts.sha: $(GROUP_DIR)/place.odb $(GROUP_SDC) $(GROUP_COMMON) \
    flow/group/cts.tcl flow/group/report.tcl FORCE
	$(call stamp,$(THREADS))

$(GROUP_DIR)/cts.odb: $(GROUP_DIR)/cts.sha
	$(call pnr_stage,flow/group/cts.tcl,$(GROUP_LOGS)/cts.log,\
	  $(GROUP_ENV) FLOW_SDC=$(GROUP_SDC) STAGE_IN=$(GROUP_DIR)/place.odb STAGE_OUT=$(basename $@))

# =====================================================================
# Global routing
# =====================================================================
$(GROUP_DIR)/grt.sha: $(GROUP_DIR)/cts.odb $(GROUP_SDC) $(GROUP_COMMON) \
    flow/group/grt.tcl flow/group/report.tcl FORCE
	$(call stamp,$(THREADS))

$(GROUP_DIR)/grt.odb: $(GROUP_DIR)/grt.sha
	$(call pnr_stage,flow/group/grt.tcl,$(GROUP_LOGS)/grt.log,\
	  $(GROUP_ENV) FLOW_SDC=$(GROUP_SDC) STAGE_IN=$(GROUP_DIR)/cts.odb STAGE_OUT=$(basename $@))

# =====================================================================
# Detailed routing
# =====================================================================
$(GROUP_DIR)/route.sha: $(GROUP_DIR)/grt.odb $(GROUP_SDC) $(GROUP_COMMON) \
    flow/group/route.tcl flow/group/report.tcl FORCE
	$(call stamp,$(THREADS))

$(GROUP_DIR)/route.odb: $(GROUP_DIR)/route.sha
	$(call pnr_stage,flow/group/route.tcl,$(GROUP_LOGS)/route.log,\
	  $(GROUP_ENV) FLOW_SDC=$(GROUP_SDC) STAGE_IN=$(GROUP_DIR)/grt.odb STAGE_OUT=$(basename $@))

# =====================================================================
# Final layout
# =====================================================================
# Database, DEF, GDS, netlist and parasitics of the routed partition
GROUP_GDS_ENV = STDCELL_GDS=$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                SRAM_GDS=$(KIT)/sg13g2_sram/gds/$(SRAM).gds

$(GROUP_FINAL).sha: $(GROUP_DIR)/route.odb $(GROUP_SDC) $(GROUP_COMMON) \
    flow/group/final.tcl flow/group/report.tcl FORCE
	$(call stamp,$(THREADS))

$(GROUP_FINAL).odb $(GROUP_FINAL).def $(GROUP_FINAL).gds $(GROUP_FINAL).v $(GROUP_FINAL).spef &: \
    $(GROUP_FINAL).sha
	$(call pnr_stage,flow/group/final.tcl,$(GROUP_LOGS)/final.log,\
	  $(GROUP_ENV) $(GROUP_GDS_ENV) FLOW_SDC=$(GROUP_SDC) \
	  STAGE_IN=$(GROUP_DIR)/route.odb STAGE_OUT=$(basename $@))

# =====================================================================
# Abstract and timing views
# =====================================================================
# The timing views are written from constraints without the driving
# cells, each corner in a session of its own
$(GROUP_DIR)/abstract/views.sdc: $(GROUP_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(GROUP_DIR)/abstract.sha: $(GROUP_DIR)/place.odb $(GROUP_DIR)/abstract/views.sdc \
    $(GROUP_COMMON) flow/group/abstract.tcl FORCE
	$(call stamp,$(THREADS))

$(GROUP_LEF) $(GROUP_LIB_SLOW) &: $(GROUP_DIR)/abstract.sha
	$(call pnr_stage,flow/group/abstract.tcl,$(GROUP_LOGS)/abstract.log,\
	  $(GROUP_ENV) FLOW_SDC=$(GROUP_DIR)/abstract/views.sdc VIEW_CORNER=slow \
	  STAGE_IN=$(GROUP_DIR)/place.odb STAGE_OUT=$(GROUP_DIR)/abstract/ftc_group)

$(GROUP_VIEWS).sha: $(GROUP_FINAL).odb $(GROUP_FINAL).spef $(GROUP_DIR)/abstract/views.sdc \
    $(GROUP_COMMON) flow/group/abstract.tcl FORCE
	$(call stamp,$(THREADS))

# The slow session writes the LEF too
GROUP_VIEW_ENV = $(GROUP_ENV) FLOW_SDC=$(GROUP_DIR)/abstract/views.sdc \
                 VIEW_SPEF=$(GROUP_FINAL).spef STAGE_IN=$(GROUP_FINAL).odb \
                 STAGE_OUT=$(GROUP_VIEWS)/ftc_group

$(GROUP_VIEW_LEF) $(GROUP_VIEW_LIB_SLOW) &: $(GROUP_VIEWS).sha
	$(call pnr_stage,flow/group/abstract.tcl,$(GROUP_LOGS)/views_slow.log,\
	  $(GROUP_VIEW_ENV) VIEW_CORNER=slow)

$(GROUP_VIEWS)/ftc_group_%.lib: $(GROUP_VIEWS).sha
	$(call pnr_stage,flow/group/abstract.tcl,$(GROUP_LOGS)/views_$*.log,\
	  $(GROUP_VIEW_ENV) VIEW_CORNER=$*)
