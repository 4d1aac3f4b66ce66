# views for chip integration, from the kit-update ECO of each level
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_TAP := $(HANDOFF)/wdet_tap
HANDOFF_TOP := $(HANDOFF)/wdet_top
HANDOFF_TAP_VIEW_FILES := $(KIT_TAP_VIEWS)/wdet_tap.lef $(foreach corner,$(CORNERS),$(KIT_TAP_VIEWS)/wdet_tap_$(corner).lib)

HANDOFF_TAP_FILES := $(addprefix $(HANDOFF_TAP)/,wdet_tap.gds wdet_tap.v wdet_tap.lef \
	$(foreach corner,$(CORNERS),wdet_tap_$(corner).lib) $(foreach corner,$(CORNERS),wdet_tap_$(corner).spef) \
	$(foreach mode,$(TIMING_MODES),wdet_tap.$(mode).sdc))
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/,wdet_top.gds wdet_top.v wdet_top.pins.csv \
	$(foreach corner,$(CORNERS),wdet_top_$(corner).spef) $(foreach mode,$(TIMING_MODES),wdet_top.$(mode).sdc))
HANDOFF_FILES := $(HANDOFF_TAP_FILES) $(HANDOFF_TOP_FILES) $(HANDOFF)/kit_update/kit_update.py

define handoff_copy
@mkdir -p $(@D)
@cp $< $@
endef

# layouts, netlists and the partition's views as the ECO left them
$(HANDOFF_TAP)/wdet_tap.gds $(HANDOFF_TAP)/wdet_tap.v: $(HANDOFF_TAP)/%: $(KIT_ECO)/wdet_tap/final/%
	$(handoff_copy)

$(HANDOFF_TOP)/wdet_top.gds $(HANDOFF_TOP)/wdet_top.v: $(HANDOFF_TOP)/%: $(KIT_ECO)/wdet_top/final/%
	$(handoff_copy)

$(patsubst $(KIT_TAP_VIEWS)/%,$(HANDOFF_TAP)/%,$(HANDOFF_TAP_VIEW_FILES)): $(HANDOFF_TAP)/%: $(KIT_TAP_VIEWS)/%
	$(handoff_copy)

$(HANDOFF_TOP)/wdet_top.pins.csv: constraints/wdet_top.pins.csv
	$(handoff_copy)

$(HANDOFF)/kit_update/kit_update.py: scripts/kit_update.py
	$(handoff_copy)

# each level's wires at every corner, on the derived kit's extraction rules
HANDOFF_TECH_LEF := $(KIT_UPDATE)/lef/sg13g2_tech.lef

handoff_parasitics = rm -rf $(HANDOFF_WORK)/$(1)/parasitics && mkdir -p $(HANDOFF_WORK)/$(1)/parasitics $(HANDOFF)/$(1) && \
	$(call parasitics_environment,$(KIT_ECO)/$(1)/final.odb,$(HANDOFF_WORK)/$(1)/parasitics) \
	CHECK_CORNERS='$(CORNERS)' FLOW_TECH_LEF=$(HANDOFF_TECH_LEF) FLOW_PLATFORM=$(KIT_UPDATE) \
	$(call layout,scripts/write_spef.tcl,$(HANDOFF_WORK)/$(1)/parasitics.log,$(LAYOUT_THREADS)) && \
	$(foreach corner,$(CORNERS),cp $(HANDOFF_WORK)/$(1)/parasitics/$(corner).spef $(HANDOFF)/$(1)/$(1)_$(corner).spef &&) true

HANDOFF_SPEF_INPUTS := $(KIT_UPDATE)/manifest.json scripts/write_spef.tcl scripts/extraction.tcl

$(foreach corner,$(CORNERS),$(HANDOFF_TAP)/wdet_tap_$(corner).spef) &: $(KIT_ECO)/wdet_tap/final.odb $(HANDOFF_SPEF_INPUTS)
	@echo "hand-off parasitics: wdet_tap, corners $(CORNERS)"
	@$(call handoff_parasitics,wdet_tap)

$(foreach corner,$(CORNERS),$(HANDOFF_TOP)/wdet_top_$(corner).spef) &: $(KIT_ECO)/wdet_top/final.odb $(HANDOFF_SPEF_INPUTS)
	@echo "hand-off parasitics: wdet_top, corners $(CORNERS)"
	@$(call handoff_parasitics,wdet_top)

# Constraints per level and mode that stand alone. A session on the ECO
# database resolves the project's port budgets against the routed clock tree
# and writes them out as numbers. The written file is then read alone on the
# ECO netlist, and must name no helper and give the same worst setup and hold
# slack as the project's constraints at the corners that the layout repairs,
# within 1 ps.
HANDOFF_SDC_CORNERS := slow fast
HANDOFF_LEF_wdet_tap := $(HANDOFF_TECH_LEF) $(KIT_UPDATE)/lef/sg13g2_stdcell.lef $(MEMORY_LEF)
HANDOFF_LEF_wdet_top := $(HANDOFF_LEF_wdet_tap) $(KIT_TAP_VIEWS)/wdet_tap.lef
handoff_libraries_wdet_tap = $(call kit_libraries,$(1))
handoff_libraries_wdet_top = $(call kit_top_libraries,$(1))

handoff_sdc_environment = HANDOFF_CORNERS='$(HANDOFF_SDC_CORNERS)' HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_%s.spef \
	$(foreach corner,$(HANDOFF_SDC_CORNERS),HANDOFF_LIBERTY_$(corner)='$(call handoff_libraries_$(1),$(corner))') \
	HANDOFF_LEF='$(HANDOFF_LEF_$(1))' HANDOFF_NETLIST=$(KIT_ECO)/$(1)/final/$(1).v HANDOFF_TOP=$(1) \
	HANDOFF_TOOL_DIRS='$(SDC_READ_DIRS)' HANDOFF_FIGURES=$(HANDOFF_WORK)/$(1)/$(2).project.rpt

# $(call handoff_sdc,LEVEL,MODE)
define handoff_sdc
@echo "hand-off constraints: $(1) $(2)"
@mkdir -p $(HANDOFF_WORK)/$(1) $(@D)
@$(call handoff_sdc_environment,$(1),$(2)) HANDOFF_DB=$(KIT_ECO)/$(1)/final.odb HANDOFF_PROJECT_SDC=$< \
	HANDOFF_SDC=$(HANDOFF_WORK)/$(1)/$(1).$(2).sdc \
	$(call layout,scripts/write_handoff_sdc.tcl,$(HANDOFF_WORK)/$(1)/$(2).write.log,$(LAYOUT_THREADS))
@$(call handoff_sdc_environment,$(1),$(2)) HANDOFF_CHECK=project HANDOFF_SDC=$< \
	$(call layout,scripts/check_handoff_sdc.tcl,$(HANDOFF_WORK)/$(1)/$(2).project.log,$(LAYOUT_THREADS))
@$(call handoff_sdc_environment,$(1),$(2)) HANDOFF_CHECK=standalone HANDOFF_SDC=$(HANDOFF_WORK)/$(1)/$(1).$(2).sdc \
	$(call layout,scripts/check_handoff_sdc.tcl,$(HANDOFF_WORK)/$(1)/$(2).check.log,$(LAYOUT_THREADS))
@grep -h '^handoff sdc' $(HANDOFF_WORK)/$(1)/$(2).check.log
@cp $(HANDOFF_WORK)/$(1)/$(1).$(2).sdc $@
endef

HANDOFF_SDC_SCRIPTS := scripts/write_handoff_sdc.tcl scripts/check_handoff_sdc.tcl $(FLOW_LIBRARY)

$(HANDOFF_TAP)/wdet_tap.%.sdc: constraints/wdet_tap.%.sdc $(KIT_ECO)/wdet_tap/final.odb $(KIT_ECO)/wdet_tap/final/wdet_tap.v \
  $(foreach corner,$(CORNERS),$(HANDOFF_TAP)/wdet_tap_$(corner).spef) $(HANDOFF_SDC_SCRIPTS)
	$(call handoff_sdc,wdet_tap,$*)

$(HANDOFF_TOP)/wdet_top.%.sdc: constraints/wdet_top.%.sdc $(KIT_ECO)/wdet_top/final.odb $(KIT_ECO)/wdet_top/final/wdet_top.v \
  $(foreach corner,$(CORNERS),$(HANDOFF_TOP)/wdet_top_$(corner).spef) $(HANDOFF_TAP_VIEW_FILES) $(HANDOFF_SDC_SCRIPTS)
	$(call handoff_sdc,wdet_top,$*)

# every file with its sum
$(HANDOFF)/manifest.sha256: $(HANDOFF_FILES)
	@cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES)) > manifest.sha256
	@echo "hand-off: $(words $(HANDOFF_FILES)) files in $(HANDOFF), sums in manifest.sha256"

handoff: $(HANDOFF)/manifest.sha256
handoff-tap: $(HANDOFF_TAP_FILES)
handoff-top: $(HANDOFF_TOP_FILES)

# the check must fail on a file that sources the helper, and on one that
# times differently from the project's constraints
HANDOFF_FAULT := $(HANDOFF_WORK)/sdc_fault

test-handoff-sdc: $(HANDOFF_TAP)/wdet_tap.func.sdc
	@echo "hand-off constraints check on planted faults: wdet_tap func"
	@rm -rf $(HANDOFF_FAULT) && mkdir -p $(HANDOFF_FAULT)
	@python3 tests/handoff/plant_sdc_fault.py helper $< $(HANDOFF_FAULT)/helper.sdc --project constraints/wdet_tap.func.sdc
	@$(call handoff_sdc_environment,wdet_tap,func) HANDOFF_CHECK=standalone HANDOFF_SDC=$(HANDOFF_FAULT)/helper.sdc \
	$(call layout_to_fail,scripts/check_handoff_sdc.tcl,$(HANDOFF_FAULT)/helper.log,$(LAYOUT_THREADS))
	@grep -h '^handoff sdc' $(HANDOFF_FAULT)/helper.log
	@grep -q '^handoff sdc: helper.sdc: sources a file' $(HANDOFF_FAULT)/helper.log \
	  || { echo "hand-off constraints: the sourced helper was not reported"; exit 1; }
	@python3 tests/handoff/plant_sdc_fault.py uncertainty $< $(HANDOFF_FAULT)/uncertainty.sdc
	@$(call handoff_sdc_environment,wdet_tap,func) HANDOFF_CHECK=standalone HANDOFF_SDC=$(HANDOFF_FAULT)/uncertainty.sdc \
	$(call layout_to_fail,scripts/check_handoff_sdc.tcl,$(HANDOFF_FAULT)/uncertainty.log,$(LAYOUT_THREADS))
	@grep -h '^handoff sdc' $(HANDOFF_FAULT)/uncertainty.log
	@grep -q '^handoff sdc: uncertainty.sdc: slow setup .* differs by more than' $(HANDOFF_FAULT)/uncertainty.log \
	  || { echo "hand-off constraints: the changed setup slack was not reported"; exit 1; }
	@echo "hand-off constraints check failed on both planted faults, as it must"

.PHONY: handoff handoff-tap handoff-top test-handoff-sdc
