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
kit_libraries = $(KIT_UPDATE)/lib/$(notdir $(CELL_LIBERTY_$(1))) $(MEMORY_LIBERTY_$(1))
KIT_ENV = FLOW_PLATFORM=$(KIT_UPDATE) FLOW_TECH_LEF=$(KIT_UPDATE)/lef/sg13g2_tech.lef KIT_MANIFEST=$(KIT_UPDATE)/manifest.json \
	FLOW_LIBERTY_SLOW='$(call kit_libraries,slow)' FLOW_LIBERTY_TYP='$(call kit_libraries,typ)' FLOW_LIBERTY_FAST='$(call kit_libraries,fast)'

$(KIT_ECO)/wdet_tap/final.odb: $(TAP)/final.odb $(KIT_UPDATE)/manifest.json flow/kit_eco.tcl flow/eco.tcl scripts/kit_manifest.tcl scripts/extraction.tcl $(TAP_SCRIPTS)
	@echo "kit-update ECO: wdet_tap"
	@rm -rf $(KIT_ECO)/wdet_tap && mkdir -p $(KIT_ECO)/wdet_tap
	@FLOW_SETUP=flow/wdet_tap/setup.tcl $(TAP_ENV) $(KIT_ENV) FLOW_RESULTS=$(KIT_ECO)/wdet_tap KIT_ECO_DB=$(TAP)/final.odb \
	$(call layout,flow/kit_eco.tcl,$(KIT_ECO)/wdet_tap/kit_eco.log,$(ROUTING_THREADS))
	@grep -h '^kit_eco:\|^kit_swap:\|^kit eco' $(KIT_ECO)/wdet_tap/kit_eco.log

# the partition's views on the derived kit, one corner a session
$(KIT_ECO)/wdet_tap/views/wdet_tap.lef: $(KIT_ECO)/wdet_tap/final.odb flow/wdet_tap/abstract.tcl
	@echo "kit-update views: wdet_tap, corners $(CORNERS)"
	@rm -rf $(@D) && mkdir -p $(@D)
	@$(foreach corner,$(CORNERS),FLOW_CORNER=$(corner) FLOW_ABSTRACT_STAGE=final FLOW_ABSTRACT_DIR=$(@D) \
	$(TAP_ENV) $(KIT_ENV) FLOW_RESULTS=$(KIT_ECO)/wdet_tap \
	$(call layout,flow/wdet_tap/abstract.tcl,$(@D)/$(corner).log,$(LAYOUT_THREADS));)

KIT_TAP_VIEWS := $(KIT_ECO)/wdet_tap/views
kit_top_libraries = $(KIT_UPDATE)/lib/$(notdir $(CELL_LIBERTY_$(1))) $(KIT_TAP_VIEWS)/wdet_tap_$(1).lib $(MEMORY_LIBERTY_$(1))

$(KIT_ECO)/wdet_top/final.odb: $(TOP)/final.odb $(KIT_TAP_VIEWS)/wdet_tap.lef $(KIT_UPDATE)/manifest.json flow/kit_eco.tcl \
  flow/eco.tcl scripts/kit_manifest.tcl scripts/extraction.tcl $(TOP_SCRIPTS)
	@echo "kit-update ECO: wdet_top"
	@rm -rf $(KIT_ECO)/wdet_top && mkdir -p $(KIT_ECO)/wdet_top
	@FLOW_SETUP=flow/wdet_top/setup.tcl $(TOP_ENV) $(KIT_ENV) FLOW_RESULTS=$(KIT_ECO)/wdet_top KIT_ECO_DB=$(TOP)/final.odb \
	FLOW_LEF='$(CELL_LEF) $(MEMORY_LEF) $(KIT_TAP_VIEWS)/wdet_tap.lef' FLOW_LIBERTY_SLOW='$(call kit_top_libraries,slow)' \
	FLOW_LIBERTY_TYP='$(call kit_top_libraries,typ)' FLOW_LIBERTY_FAST='$(call kit_top_libraries,fast)' \
	$(call layout,flow/kit_eco.tcl,$(KIT_ECO)/wdet_top/kit_eco.log,$(ROUTING_THREADS))
	@grep -h '^kit_eco:\|^kit_swap:\|^kit eco' $(KIT_ECO)/wdet_top/kit_eco.log

kit-eco-tap: $(KIT_ECO)/wdet_tap/final.odb $(KIT_TAP_VIEWS)/wdet_tap.lef
kit-eco-top: $(KIT_ECO)/wdet_top/final.odb

.PHONY: kit-eco-tap kit-eco-top
