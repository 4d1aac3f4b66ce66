# the derived kit never lies inside the repository: with build/ a folder of the
# checkout rather than a link out of it, it goes to a folder of its own under TMPDIR
BUILD_RESOLVED := $(or $(realpath $(BUILD)),$(abspath $(BUILD)))
KIT_UPDATE_OUTSIDE := $(or $(TMPDIR),/tmp)/wdet-kit-update-$(shell printf %s '$(CURDIR)' | sha256sum | cut -c1-12)
KIT_UPDATE := $(if $(filter $(CURDIR)/%,$(BUILD_RESOLVED)),$(KIT_UPDATE_OUTSIDE),$(BUILD)/kit_update)
KIT_ARGUMENTS := --pdk-root $(PDK_ROOT) --flow-home $(FLOW_HOME)

# derived kit
$(KIT_UPDATE)/manifest.json: scripts/kit_update.py
	@echo "kit update: derived kit in $(KIT_UPDATE)"
	@python3 scripts/kit_update.py $(KIT_UPDATE) $(KIT_ARGUMENTS)

kit-update: $(KIT_UPDATE)/manifest.json
	@python3 scripts/kit_update.py $(KIT_UPDATE) --check $(KIT_ARGUMENTS)

# frozen partition on the derived kit, before any change
KIT_TRIAL := $(BUILD)/kit_trial
KIT_TRIAL_DB := $(TAP)/final.odb
# the top is counted once its final netlist exists
KIT_TRIAL_NETLISTS = $(TAP)/final/wdet_tap.v $(wildcard $(TOP)/final/wdet_top.v)
KIT_TRIAL_BASELINE := $(KIT_TRIAL)/reports/installed.figures.rpt

# the derived kit holds setRC.tcl and rcx_patterns.rules as the platform does, so it takes the platform's place
# for wire values: $(call kit_trial_case,CASE,LIBRARIES,RC_FOLDER,BASELINE)
kit_trial_case = $(TAP_ENV) FLOW_PLATFORM=$(3) FLOW_RESULTS=$(KIT_TRIAL) \
	KIT_TRIAL_CASE=$(1) KIT_TRIAL_LIBRARIES=$(2) KIT_TRIAL_BASELINE=$(4) KIT_TRIAL_DB=$(KIT_TRIAL_DB) \
	KIT_TRIAL_MANIFEST=$(KIT_UPDATE)/manifest.json KIT_TRIAL_NETLISTS='$(KIT_TRIAL_NETLISTS)' \
	$(call layout,scripts/kit_trial.tcl,$(KIT_TRIAL)/$(1).log,$(LAYOUT_THREADS))

kit-trial: $(KIT_TRIAL_DB) $(KIT_UPDATE)/manifest.json
	@python3 scripts/kit_update.py $(KIT_UPDATE) --check $(KIT_ARGUMENTS)
	@rm -rf $(KIT_TRIAL) && mkdir -p $(KIT_TRIAL)
	@echo "kit trial: wdet_tap on the installed libraries and wire values"
	@$(call kit_trial_case,installed,installed,$(PLATFORM),)
	@echo "kit trial: wdet_tap on the installed libraries, derived wire values"
	@$(call kit_trial_case,derived_rc,installed,$(KIT_UPDATE),$(KIT_TRIAL_BASELINE))
	@echo "kit trial: wdet_tap on the derived libraries, installed wire values"
	@$(call kit_trial_case,derived_libraries,derived,$(PLATFORM),$(KIT_TRIAL_BASELINE))
	@echo "kit trial: wdet_tap on the derived libraries and wire values"
	@$(call kit_trial_case,derived,derived,$(KIT_UPDATE),$(KIT_TRIAL_BASELINE))
	@tail -n +1 $(KIT_TRIAL)/reports/banned.rpt $(KIT_TRIAL)/reports/*.change.rpt

.PHONY: kit-update kit-trial

# the kit-update ECO of each routed level: banned cells swapped to their twins, then the routed repair on the
# derived libraries and extraction rules, which take the platform's place
KIT_ECO := $(BUILD)/kit_eco
KIT_TAP := $(KIT_ECO)/wdet_tap
KIT_TOP := $(KIT_ECO)/wdet_top
kit_libraries = $(KIT_UPDATE)/lib/$(notdir $(CELL_LIBERTY_$(1))) $(MEMORY_LIBERTY_$(1))
KIT_TECH_LEF := $(KIT_UPDATE)/lef/sg13g2_tech.lef
KIT_CELL_LEF := $(KIT_UPDATE)/lef/sg13g2_stdcell.lef
KIT_ENV = FLOW_PLATFORM=$(KIT_UPDATE) FLOW_TECH_LEF=$(KIT_TECH_LEF) KIT_MANIFEST=$(KIT_UPDATE)/manifest.json \
	FLOW_LIBERTY_SLOW='$(call kit_libraries,slow)' FLOW_LIBERTY_TYP='$(call kit_libraries,typ)' FLOW_LIBERTY_FAST='$(call kit_libraries,fast)'
KIT_ECO_SCRIPTS := flow/kit_eco.tcl scripts/kit_manifest.tcl scripts/extraction.tcl

$(KIT_TAP)/kit_eco.stamp: $(TAP)/final.odb $(KIT_UPDATE)/manifest.json FORCE
	$(call write_stamp,$(TAP)/final.odb $(KIT_UPDATE)/manifest.json $(KIT_ECO_SCRIPTS) $(TAP_TIMING))

$(KIT_TAP)/final.odb $(KIT_TAP)/final/wdet_tap.def $(KIT_TAP)/final/wdet_tap.v &: $(KIT_TAP)/kit_eco.stamp
	@echo "kit-update ECO: wdet_tap"
	@rm -rf $(KIT_TAP)/final $(KIT_TAP)/reports
	@FLOW_SETUP=flow/wdet_tap/setup.tcl $(TAP_ENV) $(KIT_ENV) FLOW_RESULTS=$(KIT_TAP) KIT_ECO_DB=$(TAP)/final.odb \
	$(call layout,flow/kit_eco.tcl,$(KIT_TAP)/kit_eco.log,$(ROUTING_THREADS))
	@grep -h '^kit_eco:\|^kit eco' $(KIT_TAP)/kit_eco.log

KIT_TAP_LEF := $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(MEMORY_LEF)

$(KIT_TAP)/final/wdet_tap.gds: $(KIT_TAP)/final/wdet_tap.def $(TAP_GDS) $(GDS_MERGE_FILES)
	@echo "GDS: wdet_tap after the kit-update ECO"
	@$(call merge_gds,$<,$(KIT_TAP_LEF),$(TAP_GDS),wdet_tap,$@)

# the partition's views on the derived kit, one corner a session
KIT_TAP_VIEWS := $(KIT_TAP)/views

$(KIT_TAP)/views.stamp: $(KIT_TAP)/final.odb FORCE
	$(call write_stamp,$< $(KIT_UPDATE)/manifest.json $(TAP_SDC_FUNC) $(TAP_SCRIPTS) flow/wdet_tap/abstract.tcl scripts/extraction.tcl,$(CORNERS))

$(KIT_TAP_VIEWS)/wdet_tap.lef $(foreach corner,$(CORNERS),$(KIT_TAP_VIEWS)/wdet_tap_$(corner).lib) &: $(KIT_TAP)/views.stamp
	@echo "kit-update views: wdet_tap, corners $(CORNERS)"
	@rm -rf $(KIT_TAP_VIEWS) && mkdir -p $(KIT_TAP_VIEWS)
	@$(foreach corner,$(CORNERS),FLOW_CORNER=$(corner) FLOW_ABSTRACT_STAGE=final FLOW_ABSTRACT_DIR=$(KIT_TAP_VIEWS) \
	$(TAP_ENV) $(KIT_ENV) FLOW_RESULTS=$(KIT_TAP) \
	$(call layout,flow/wdet_tap/abstract.tcl,$(KIT_TAP_VIEWS)/$(corner).log,$(LAYOUT_THREADS));)

# the top on the partition's ECO views: one master serves the four instances
kit_top_libraries = $(KIT_UPDATE)/lib/$(notdir $(CELL_LIBERTY_$(1))) $(KIT_TAP_VIEWS)/wdet_tap_$(1).lib $(MEMORY_LIBERTY_$(1))
KIT_TOP_LEF := $(KIT_CELL_LEF) $(MEMORY_LEF) $(KIT_TAP_VIEWS)/wdet_tap.lef
KIT_TOP_GDS := $(TAP_GDS) $(KIT_TAP)/final/wdet_tap.gds

$(KIT_TOP)/kit_eco.stamp: $(TOP)/final.odb $(KIT_TAP_VIEWS)/wdet_tap.lef $(KIT_UPDATE)/manifest.json FORCE
	$(call write_stamp,$(TOP)/final.odb $(KIT_UPDATE)/manifest.json $(KIT_TAP_VIEWS)/*.lef $(KIT_TAP_VIEWS)/*.lib $(KIT_ECO_SCRIPTS) $(TOP_TIMING))

$(KIT_TOP)/final.odb $(KIT_TOP)/final/wdet_top.def $(KIT_TOP)/final/wdet_top.v &: $(KIT_TOP)/kit_eco.stamp
	@echo "kit-update ECO: wdet_top"
	@rm -rf $(KIT_TOP)/final $(KIT_TOP)/reports
	@FLOW_SETUP=flow/wdet_top/setup.tcl $(TOP_ENV) $(KIT_ENV) FLOW_RESULTS=$(KIT_TOP) KIT_ECO_DB=$(TOP)/final.odb \
	FLOW_LEF='$(KIT_TOP_LEF)' FLOW_LIBERTY_SLOW='$(call kit_top_libraries,slow)' \
	FLOW_LIBERTY_TYP='$(call kit_top_libraries,typ)' FLOW_LIBERTY_FAST='$(call kit_top_libraries,fast)' \
	$(call layout,flow/kit_eco.tcl,$(KIT_TOP)/kit_eco.log,$(ROUTING_THREADS))
	@grep -h '^kit_eco:\|^kit eco' $(KIT_TOP)/kit_eco.log

$(KIT_TOP)/final/wdet_top.gds: $(KIT_TOP)/final/wdet_top.def $(KIT_TOP_GDS) $(GDS_MERGE_FILES)
	@echo "GDS: wdet_top after the kit-update ECO"
	@$(call merge_gds,$<,$(KIT_TECH_LEF) $(KIT_TOP_LEF),$(KIT_TOP_GDS),wdet_top,$@)

# what the ECO's sign-off reads beside the derived kit: the banned cells alone, for the frozen
# netlist, and the derived extraction rules at the sign-off's maximum and minimum capacitance
KIT_FROZEN_CELLS := $(KIT_ECO)/frozen_cells
KIT_CORNER_RULES := $(KIT_ECO)/corner_rules

$(KIT_FROZEN_CELLS)/sg13g2_banned_slow_1p08V_125C.lib: $(KIT_UPDATE)/manifest.json scripts/banned_cells_liberty.py scripts/kit_update.py
	@python3 scripts/banned_cells_liberty.py $(KIT_UPDATE) $(@D) $(KIT_ARGUMENTS)

$(KIT_CORNER_RULES)/rcx_patterns.max.rules: $(KIT_UPDATE)/manifest.json scripts/rc_corner_rules.py scripts/kit_update.py
	@python3 scripts/rc_corner_rules.py $(KIT_UPDATE) $(@D)

kit-eco-rules: $(KIT_FROZEN_CELLS)/sg13g2_banned_slow_1p08V_125C.lib $(KIT_CORNER_RULES)/rcx_patterns.max.rules

kit-eco-tap: $(KIT_TAP)/final/wdet_tap.gds $(KIT_TAP_VIEWS)/wdet_tap.lef kit-eco-rules
kit-eco-top: $(KIT_TOP)/final/wdet_top.gds kit-eco-rules
kit-eco: kit-eco-tap kit-eco-top

.PHONY: kit-eco-tap kit-eco-top kit-eco kit-eco-rules

# scan shift through every chain of the ECO's netlists, whose flip-flops are the drive-2 twins
scan-sim-eco-tap: $(KIT_TAP)/final/wdet_tap.v
	@echo "scan shift: wdet_tap netlist after the kit-update ECO"
	$(call scan_shift,$(CHECKS)/scan_eco_tap,wdet_tap,$<)

scan-sim-eco-top: $(KIT_TOP)/final/wdet_top.v $(KIT_TAP)/final/wdet_tap.v
	@echo "scan shift: wdet_top netlist after the kit-update ECO, with the ECO's wdet_tap netlist"
	$(call scan_shift,$(CHECKS)/scan_eco_top,wdet_top,$^,--partitions $(TOP_PARTITIONS))

.PHONY: scan-sim-eco-tap scan-sim-eco-top
