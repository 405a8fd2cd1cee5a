# ---------------------------------------------------------------------
# group.mk
# Stage targets of the channel-group partition
# ---------------------------------------------------------------------

GROUP_DIR      := $(BUILD)/ftc_group
GROUP_NETLIST  := $(SYNTH_DIR)/ftc_group/netlist.v
GROUP_SDC      := constraints/ftc_group.func.sdc
GROUP_LOGS     := $(GROUP_DIR)/logs
GROUP_COMMON   := flow/group/settings.tcl flow/common/load.tcl flow/common/save.tcl

# Views of the placed partition for the top
GROUP_LEF      := $(GROUP_DIR)/abstract/ftc_group.lef
GROUP_LIB_SLOW := $(GROUP_DIR)/abstract/ftc_group_slow.lib
GROUP_DEF      := $(GROUP_DIR)/place.def

# Environment of every stage script
GROUP_ENV      = FLOW_LEVEL=ftc_group STAGE_REPORTS=$(GROUP_DIR)/reports

.PHONY: group-floorplan group-pdn group-place group-abstract
group-floorplan: $(GROUP_DIR)/floorplan.odb
group-pdn:       $(GROUP_DIR)/pdn.odb
group-place:     $(GROUP_DIR)/place.odb
group-abstract:  $(GROUP_LEF)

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
# Abstract
# =====================================================================
# The timing view is written from constraints without the driving cells
$(GROUP_DIR)/abstract/views.sdc: $(GROUP_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(GROUP_DIR)/abstract.sha: $(GROUP_DIR)/place.odb $(GROUP_DIR)/abstract/views.sdc \
    $(GROUP_COMMON) flow/group/abstract.tcl FORCE
	$(call stamp,$(THREADS))

$(GROUP_LEF) $(GROUP_LIB_SLOW) &: $(GROUP_DIR)/abstract.sha
	$(call pnr_stage,flow/group/abstract.tcl,$(GROUP_LOGS)/abstract.log,\
	  $(GROUP_ENV) FLOW_SDC=$(GROUP_DIR)/abstract/views.sdc \
	  STAGE_IN=$(GROUP_DIR)/place.odb STAGE_OUT=$(GROUP_DIR)/abstract/ftc_group)
