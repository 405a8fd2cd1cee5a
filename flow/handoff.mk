# ---------------------------------------------------------------------
# handoff.mk
# Views of both routed levels for chip integration
# ---------------------------------------------------------------------

HANDOFF_DIR     := $(BUILD)/handoff
# Release 1.4's top is the AHB response ECO on release 1.3's routed top
HANDOFF_TOP     := $(AHB_DIR)
HANDOFF_WORK    := $(BUILD)/handoff_work
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift
CHECK_HANDOFF   := python3 scripts/check_handoff.py

# Per level: layout, abstract, netlist with scan, netlist for LVS, timing
# views and parasitics by corner, constraints by mode
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1),.gds .lef .v _lvs.v \
                  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),.$(mode).sdc))

HANDOFF_TOP_SPEF   := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/ftc_top_$(corner).spef)
HANDOFF_TAPS       := $(HANDOFF_DIR)/ftc_top_taps.rpt
HANDOFF_FILES      := $(call handoff_views,ftc_group) $(call handoff_views,ftc_top) $(HANDOFF_TAPS)

.PHONY: handoff handoff-antenna handoff-density test-check-handoff

# Every view must be there and hold something, the merged layout must
# pass the stricter antenna deck, its density is reported, and the checks
# of the abstract, the tap report and the antenna report must fail on
# their damaged copies
handoff: $(HANDOFF_FILES) handoff-antenna handoff-density test-check-handoff
	$(CHECK_HANDOFF) views $(HANDOFF_FILES) $(DENSITY_RPT)

# =====================================================================
# Layouts, partition views and constraints
# =====================================================================
# The top's merged GDS is written by the recipe of its final database
$(HANDOFF_DIR)/ftc_group.gds: $(GROUP_FINAL).gds
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_DIR)/ftc_top.gds: $(HANDOFF_TOP)/final.odb
	mkdir -p $(@D) && cp $(HANDOFF_TOP)/final.gds $@

# The abstract that the top was built with, and the timing views that
# the top was signed off with
$(HANDOFF_DIR)/ftc_group.lef: $(GROUP_VIEW_LEF)
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_DIR)/ftc_group_%.lib: $(GROUP_SIGNOFF_VIEWS)/ftc_group_%.lib
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	mkdir -p $(@D) && cp $< $@

# =====================================================================
# Netlists and parasitics
# =====================================================================
# Netlists from the routed databases, and parasitics by sign-off's
# extractor with its capacitance scale at each corner
HANDOFF_RC_TOP := $(HANDOFF_WORK)/signoff_rc/ftc_top

$(HANDOFF_WORK)/ftc_group_views.sha: $(GROUP_FINAL).odb flow/common/handoff_views.tcl FORCE
	$(call stamp,$(THREADS))

$(HANDOFF_DIR)/ftc_group.v $(HANDOFF_DIR)/ftc_group_lvs.v &: $(HANDOFF_WORK)/ftc_group_views.sha
	$(call pnr_stage,flow/common/handoff_views.tcl,$(HANDOFF_WORK)/logs/ftc_group_views.log,\
	  STAGE_IN=$(GROUP_FINAL).odb STAGE_OUT=$(HANDOFF_DIR)/ftc_group)

$(HANDOFF_WORK)/ftc_top_views.sha: $(HANDOFF_TOP)/final.odb flow/common/handoff_views.tcl FORCE
	$(call stamp,$(THREADS))

$(HANDOFF_DIR)/ftc_top.v $(HANDOFF_DIR)/ftc_top_lvs.v &: $(HANDOFF_WORK)/ftc_top_views.sha
	$(call pnr_stage,flow/common/handoff_views.tcl,$(HANDOFF_WORK)/logs/ftc_top_views.log,\
	  STAGE_IN=$(HANDOFF_TOP)/final.odb STAGE_OUT=$(HANDOFF_DIR)/ftc_top)

$(HANDOFF_DIR)/ftc_group_%.spef: $(RC_GROUP)_%.spef
	mkdir -p $(@D) && cp $< $@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_RC_TOP)_$(corner).spef) &: $(HANDOFF_TOP)/final.odb \
    $(GROUP_VIEW_LEF) flow/recovery/extract.tcl
	$(call signoff_rc,$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEF) $(GROUP_VIEW_LEF),$(HANDOFF_TOP)/final.def,$(HANDOFF_RC_TOP))

$(HANDOFF_DIR)/ftc_top_%.spef: $(HANDOFF_RC_TOP)_%.spef
	mkdir -p $(@D) && cp $< $@

# =====================================================================
# Top abstract and timing views
# =====================================================================
# One session a corner, from constraints without the driving cells and
# with the partitions' own views of the corner. The slow session writes
# the LEF too, which is checked before it is kept.
$(HANDOFF_WORK)/ftc_top.views.sdc: $(TOP_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_WORK)/ftc_top_abstract.sha: $(HANDOFF_TOP)/final.odb $(HANDOFF_TOP_SPEF) $(HANDOFF_WORK)/ftc_top.views.sdc \
    $(GROUP_SIGNOFF_LIBS) flow/top/abstract.tcl flow/common/load.tcl $(PNR_HOOKS) FORCE
	$(call stamp,$(THREADS))

HANDOFF_TOP_ENV = FLOW_LEVEL=ftc_top FLOW_SDC=$(HANDOFF_WORK)/ftc_top.views.sdc \
                  EXTRA_LIBS_SLOW=$(GROUP_SIGNOFF_VIEWS)/ftc_group_slow.lib \
                  EXTRA_LIBS_TYP=$(GROUP_SIGNOFF_VIEWS)/ftc_group_typ.lib \
                  EXTRA_LIBS_FAST=$(GROUP_SIGNOFF_VIEWS)/ftc_group_fast.lib \
                  STAGE_IN=$(HANDOFF_TOP)/final.odb STAGE_OUT=$(HANDOFF_DIR)/ftc_top

CHECK_TOP_ABSTRACT = $(CHECK_HANDOFF) abstract --netlist $(HANDOFF_DIR)/ftc_top.v \
                     --settings flow/top/settings.tcl --def $(HANDOFF_TOP)/final.def

$(HANDOFF_DIR)/ftc_top.lef $(HANDOFF_DIR)/ftc_top_slow.lib &: $(HANDOFF_WORK)/ftc_top_abstract.sha \
    $(HANDOFF_DIR)/ftc_top.v scripts/check_handoff.py
	$(call pnr_stage,flow/top/abstract.tcl,$(HANDOFF_WORK)/logs/ftc_top_abstract_slow.log,\
	  $(HANDOFF_TOP_ENV) $(VIEW_LIB_slow) VIEW_CORNER=slow VIEW_SPEF=$(HANDOFF_DIR)/ftc_top_slow.spef)
	$(CHECK_TOP_ABSTRACT) --lef $(HANDOFF_DIR)/ftc_top.lef || { rm -f $(HANDOFF_DIR)/ftc_top.lef; exit 1; }

$(HANDOFF_DIR)/ftc_top_%.lib: $(HANDOFF_WORK)/ftc_top_abstract.sha
	$(call pnr_stage,flow/top/abstract.tcl,$(HANDOFF_WORK)/logs/ftc_top_abstract_$*.log,\
	  $(HANDOFF_TOP_ENV) $(VIEW_LIB_$*) VIEW_CORNER=$* VIEW_SPEF=$(HANDOFF_DIR)/ftc_top_$*.spef)

# =====================================================================
# Tap report
# =====================================================================
# Taken from the clock report of the top's final stage, which times the
# extracted layout at every corner
$(HANDOFF_TAPS): $(HANDOFF_TOP)/final.odb scripts/check_handoff.py
	mkdir -p $(HANDOFF_WORK)
	$(CHECK_HANDOFF) taps --out $(HANDOFF_WORK)/ftc_top_taps.rpt $(HANDOFF_TOP)/reports/final_clock.rpt
	cp $(HANDOFF_WORK)/ftc_top_taps.rpt $@

# =====================================================================
# Antennas of the merged layout
# =====================================================================
# The routed database sees a partition only through its abstract, which
# states no gate behind its pins, so nets across a partition's edge are
# judged here on the merged GDS. The kit's deck counts a gate as
# protected by a diode that only a higher metal joins: the copy made at
# run time takes a diode as protection only where it shares the layer.
KIT_DECKS    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK := $(KIT_DECKS)/antenna.drc
ANTENNA_DIR  := $(HANDOFF_WORK)/antenna
ANTENNA_RUN   = klayout -b -r $(ANTENNA_DIR)/strict.drc -rd threads=$(THREADS)

$(ANTENNA_DIR)/strict.drc: $(ANTENNA_DECK)
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/' \
	  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $< > $@.part
	grep -q "put('has_diode', 0)" $@.part
	grep -q '{ "d" => diode, var =>' $@.part
	grep -q 'area(d) > 0.16 ? 0 : area(#{var})' $@.part
	grep -q "^script_dir = '/" $@.part
	mv $@.part $@

# The decks take a relative report path from the layout's folder
$(ANTENNA_DIR)/ftc_top.lyrdb: $(HANDOFF_DIR)/ftc_top.gds $(ANTENNA_DIR)/strict.drc
	$(ANTENNA_RUN) -rd input=$(abspath $<) -rd topcell=ftc_top -rd report=$(abspath $@.part) \
	  > $(ANTENNA_DIR)/ftc_top.log 2>&1
	mv $@.part $@

handoff-antenna: $(ANTENNA_DIR)/ftc_top.lyrdb scripts/check_handoff.py
	$(CHECK_HANDOFF) antenna $<

# =====================================================================
# Density of the merged layout
# =====================================================================
# The layout carries no fill. The kit's density deck gives the chip's
# fill the global density of each layer, which is reported, not judged.
DENSITY_DECK := $(KIT_DECKS)/density.drc
DENSITY_DIR  := $(HANDOFF_WORK)/density
DENSITY_RPT  := $(HANDOFF_DIR)/ftc_top_density.rpt

$(DENSITY_DIR)/ftc_top.log: $(HANDOFF_DIR)/ftc_top.gds
	mkdir -p $(@D)
	klayout -b -r $(DENSITY_DECK) -rd threads=$(THREADS) -rd input=$(abspath $<) -rd topcell=ftc_top \
	  -rd report=$(abspath $(DENSITY_DIR)/ftc_top.lyrdb) > $@.part 2>&1
	mv $@.part $@

handoff-density: $(DENSITY_DIR)/ftc_top.log scripts/check_handoff.py
	$(CHECK_HANDOFF) density --log $< --layout ftc_top.gds --out $(DENSITY_RPT) $(DENSITY_DIR)/ftc_top.lyrdb

# =====================================================================
# Checks on damaged inputs
# =====================================================================
# A pin moved to Metal4, the supply on TopMetal1, the TopMetal2 bands
# laid over the straps, an empty and a missing view, a tap 95 ps apart,
# an insertion delay of 5.3 ns, a clock report cut short, an inverter on
# 400 um of bare Metal1 and an antenna report without rules must each fail
HANDOFF_CASES := $(HANDOFF_WORK)/cases
CASE_LEF      := $(HANDOFF_DIR)/ftc_top.lef
CASE_CLOCK    := $(HANDOFF_TOP)/reports/final_clock.rpt
CASE_CELLS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

test-check-handoff: $(CASE_LEF) $(HANDOFF_DIR)/ftc_top.v $(HANDOFF_TOP)/final.odb scripts/check_handoff.py \
    $(ANTENNA_DIR)/strict.drc scripts/antenna_case.py
	@mkdir -p $(HANDOFF_CASES)
	sed '/^  PIN adc_data\[0\]$$/,/^  END adc_data\[0\]$$/s/^      LAYER Metal2 ;/      LAYER Metal4 ;/' \
	  $(CASE_LEF) > $(HANDOFF_CASES)/pin_layer.lef
	! $(CHECK_TOP_ABSTRACT) --lef $(HANDOFF_CASES)/pin_layer.lef > $(HANDOFF_CASES)/pin_layer.log
	grep -q "^check_handoff: miss: pin adc_data\[0\] is on Metal4, not Metal2$$" $(HANDOFF_CASES)/pin_layer.log
	sed '/^  PIN VDD$$/,/^  END VDD$$/s/^      LAYER TopMetal2 ;/      LAYER TopMetal1 ;/' \
	  $(CASE_LEF) > $(HANDOFF_CASES)/supply_layer.lef
	! $(CHECK_TOP_ABSTRACT) --lef $(HANDOFF_CASES)/supply_layer.lef > $(HANDOFF_CASES)/supply_layer.log
	grep -q "^check_handoff: miss: supply pin VDD has shapes on TopMetal1, not only TopMetal2$$" \
	  $(HANDOFF_CASES)/supply_layer.log
	awk '/^  OBS/ {obs = 1} obs && /^    LAYER TopMetal2 ;/ {print; print "     RECT  0 0 100 2551.5 ;"; next} {print}' \
	  $(CASE_LEF) > $(HANDOFF_CASES)/covered.lef
	! $(CHECK_TOP_ABSTRACT) --lef $(HANDOFF_CASES)/covered.lef > $(HANDOFF_CASES)/covered.log
	grep -q "^check_handoff: miss: an obstruction on TopMetal2 covers supply pin VDD" $(HANDOFF_CASES)/covered.log
	: > $(HANDOFF_CASES)/empty.spef
	rm -f $(HANDOFF_CASES)/missing.lib
	! $(CHECK_HANDOFF) views $(CASE_LEF) $(HANDOFF_CASES)/empty.spef $(HANDOFF_CASES)/missing.lib \
	  > $(HANDOFF_CASES)/views.log
	grep -q "^check_handoff: miss: .*/empty.spef is empty$$" $(HANDOFF_CASES)/views.log
	grep -q "^check_handoff: miss: .*/missing.lib was not written$$" $(HANDOFF_CASES)/views.log
	sed -e '0,/tap spread/s/tap spread .*/tap spread               0.095 ns/' \
	  -e '0,/insertion delay/s/insertion delay .*/insertion delay          5.300 ns/' \
	  $(CASE_CLOCK) > $(HANDOFF_CASES)/late_tap.rpt
	! $(CHECK_HANDOFF) taps --out $(HANDOFF_CASES)/late_tap_taps.rpt $(HANDOFF_CASES)/late_tap.rpt \
	  > $(HANDOFF_CASES)/late_tap.log
	grep -q "^check_handoff: miss: tap spread slow 95 ps against 80 ps$$" $(HANDOFF_CASES)/late_tap.log
	grep -q "^check_handoff: miss: insertion delay slow 5.300 ns against 5.1 ns$$" $(HANDOFF_CASES)/late_tap.log
	head -n 12 $(CASE_CLOCK) > $(HANDOFF_CASES)/truncated.rpt
	! $(CHECK_HANDOFF) taps --out $(HANDOFF_CASES)/truncated_taps.rpt $(HANDOFF_CASES)/truncated.rpt \
	  > $(HANDOFF_CASES)/truncated.log
	grep -q "^check_handoff: FAIL, can't check .* lacks the tap spread or the insertion delay" \
	  $(HANDOFF_CASES)/truncated.log
	klayout -zz -r scripts/antenna_case.py -rd cells=$(CASE_CELLS) -rd out=$(HANDOFF_CASES)/bare_wire.gds
	$(ANTENNA_RUN) -rd input=$(abspath $(HANDOFF_CASES)/bare_wire.gds) -rd topcell=antenna_case \
	  -rd report=$(abspath $(HANDOFF_CASES)/bare_wire.lyrdb) > $(HANDOFF_CASES)/bare_wire_deck.log 2>&1
	! $(CHECK_HANDOFF) antenna $(HANDOFF_CASES)/bare_wire.lyrdb > $(HANDOFF_CASES)/bare_wire.log
	grep -q "^check_handoff: miss: 2 markers of Ant.b_Metal1$$" $(HANDOFF_CASES)/bare_wire.log
	echo '<report-database><categories/><items/></report-database>' > $(HANDOFF_CASES)/no_rules.lyrdb
	! $(CHECK_HANDOFF) antenna $(HANDOFF_CASES)/no_rules.lyrdb > $(HANDOFF_CASES)/no_rules.log
	grep -q "^check_handoff: FAIL, can't check .* lists no antenna rule$$" $(HANDOFF_CASES)/no_rules.log
	@echo "test-check-handoff: a wrong pin layer, supply layer or TopMetal2 obstruction, an empty or" \
	  "missing view, a late tap, a long insertion delay, a cut clock report, a bare gate wire and an" \
	  "antenna report without rules are caught"
