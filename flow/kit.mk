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
