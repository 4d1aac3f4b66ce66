# Release 1.4: the metal-only ECO of the kit-updated top. The change list in
# eco/ is applied to the routed database of the kit-update ECO; the partition
# and its views stay those of the kit-update ECO. The patched sources come
# from eco/eco.mk.
MECO_CHANGES := eco/drop_mark.changes
MECO_TOP := $(MECO)/wdet_top
MECO_SYNTH := $(MECO)/synth
MECO_SCRIPTS := flow/meco.tcl $(MECO_CHANGES) scripts/extraction.tcl $(TOP_TIMING)

# the patched RTL, synthesized on the derived kit as the equivalence check's reference
$(MECO)/synth.stamp: $(MECO)/patched.stamp $(KIT_TAP_VIEWS)/wdet_tap.lef $(KIT_UPDATE)/manifest.json FORCE
	$(call write_stamp,$(MECO_RTL) tools/synth.tcl $(TOP_SDC_FUNC) $(call kit_top_libraries,slow) $(KIT_TAP_VIEWS)/wdet_tap.lef,$(KIT_TECH_LEF) $(KIT_TOP_LEF) $(DONT_USE_CELLS) $(SDC_READ_DIRS))

$(MECO_SYNTH)/wdet_top.v: $(MECO)/synth.stamp
	@echo "synthesis: wdet_top with the drop mark, derived kit"
	@rm -rf $(MECO_SYNTH) && mkdir -p $(MECO_SYNTH)
	@SYNTH_TOP=wdet_top SYNTH_OUT_DIR=$(MECO_SYNTH) SYNTH_THREADS=$(SYNTHESIS_THREADS) \
	SYNTH_LIBERTY='$(call kit_top_libraries,slow)' SYNTH_LEF='$(KIT_TECH_LEF) $(KIT_TOP_LEF)' SYNTH_BLACKBOX=wdet_tap \
	SYNTH_RTL='$(MECO_RTL)' SYNTH_SDC=$(TOP_SDC_FUNC) SYNTH_SDC_DIRS='$(SDC_READ_DIRS)' DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	$(call synthesize,$(MECO_SYNTH)/synth.log)

# the change list on the routed kit-updated top; timing is reported on the
# functional constraints that sign-off reads, since the stage repairs nothing
$(MECO)/layout.stamp: $(KIT_TOP)/final.odb FORCE
	$(call write_stamp,$(KIT_TOP)/final.odb $(KIT_UPDATE)/manifest.json $(KIT_TAP_VIEWS)/*.lef $(KIT_TAP_VIEWS)/*.lib $(MECO_SCRIPTS))

$(MECO_TOP)/final.odb $(MECO_TOP)/final/wdet_top.def $(MECO_TOP)/final/wdet_top.v &: $(MECO)/layout.stamp
	@echo "metal-only ECO: wdet_top, $(MECO_CHANGES)"
	@rm -rf $(MECO_TOP)/final $(MECO_TOP)/reports && mkdir -p $(MECO_TOP)
	@FLOW_SETUP=flow/wdet_top/setup.tcl $(TOP_ENV) $(KIT_ENV) FLOW_RESULTS=$(MECO_TOP) FLOW_SDC_FUNC=$(TOP_SDC_FUNC) \
	MECO_DB=$(KIT_TOP)/final.odb MECO_CHANGES=$(MECO_CHANGES) FLOW_LEF='$(KIT_TOP_LEF)' \
	FLOW_LIBERTY_SLOW='$(call kit_top_libraries,slow)' FLOW_LIBERTY_TYP='$(call kit_top_libraries,typ)' \
	FLOW_LIBERTY_FAST='$(call kit_top_libraries,fast)' \
	$(call layout,flow/meco.tcl,$(MECO_TOP)/meco.log,$(ROUTING_THREADS))
	@grep -h 'instances_\|fill_cells\|nets_\|wire_added\|violations\|faults' $(MECO_TOP)/reports/meco.figures.rpt

$(MECO_TOP)/final/wdet_top.gds: $(MECO_TOP)/final/wdet_top.def $(KIT_TOP_GDS) $(GDS_MERGE_FILES)
	@echo "GDS: wdet_top after the metal-only ECO"
	@$(call merge_gds,$<,$(KIT_TECH_LEF) $(KIT_TOP_LEF),$(KIT_TOP_GDS),wdet_top,$@)

meco-synth: $(MECO_SYNTH)/wdet_top.v
meco-layout: $(MECO_TOP)/final/wdet_top.gds
meco: meco-synth meco-layout

.PHONY: meco-synth meco-layout meco

# scan shift through every chain of the ECO'd top, with the kit-update ECO's partition
scan-sim-meco-top: $(MECO_TOP)/final/wdet_top.v $(KIT_TAP)/final/wdet_tap.v
	@echo "scan shift: wdet_top netlist after the metal-only ECO, with the kit-update ECO's wdet_tap netlist"
	$(call scan_shift,$(CHECKS)/scan_meco_top,wdet_top,$^,--partitions $(TOP_PARTITIONS))

# flat timing of the chip with the ECO'd top, and the same paths through the
# partition's views, on the derived kit; the sessions are those of flat-timing-eco
FLAT_MECO := $(CHECKS)/flat_timing_meco
VIEW_TIMING_MECO := $(CHECKS)/view_timing_meco
FLAT_MECO_SPEF := $(CHECKS)/parasitics_meco
FLAT_MECO_NETLISTS := $(MECO_TOP)/final/wdet_top.v $(KIT_TAP)/final/wdet_tap.v
FLAT_MECO_INPUTS := $(FLAT_MECO_NETLISTS) $(foreach corner,$(FLAT_CORNERS),$(FLAT_MECO_SPEF)/wdet_top/$(corner).spef $(FLAT_ECO_SPEF)/wdet_tap/$(corner).spef) \
	$(KIT_UPDATE_MANIFEST) scripts/flat_timing.tcl scripts/clock_arrivals.tcl

$(foreach corner,$(FLAT_CORNERS),$(FLAT_MECO_SPEF)/wdet_top/$(corner).spef) &: $(MECO_TOP)/final.odb $(KIT_UPDATE_MANIFEST) scripts/write_spef.tcl scripts/extraction.tcl
	@mkdir -p $(FLAT_MECO_SPEF)/wdet_top
	@$(call eco_parasitics_environment,$<,$(FLAT_MECO_SPEF)/wdet_top) \
	$(call layout,scripts/write_spef.tcl,$(FLAT_MECO_SPEF)/wdet_top.log,$(CHECK_THREADS))

flat_meco_environment = $(call flat_eco_environment,$(1),$(2)) FLAT_REPORT=$(FLAT_MECO)/$(1)_$(2)_slack.rpt \
	FLAT_NETLISTS='$(FLAT_MECO_NETLISTS)' FLAT_TOP_SPEF=$(FLAT_MECO_SPEF)/wdet_top/$(1).spef
view_meco_environment = $(call flat_meco_environment,$(1),$(2)) FLAT_PARTITION_SPEF= FLAT_REPORT=$(VIEW_TIMING_MECO)/$(1)_$(2)_slack.rpt \
	FLAT_NETLISTS=$(MECO_TOP)/final/wdet_top.v FLAT_LIBERTY='$(call kit_top_libraries,$(1))' FLAT_LEF='$(KIT_TECH_LEF) $(KIT_TOP_LEF)'

flat-timing-meco: $(FLAT_MECO_INPUTS)
	@echo "flat timing after the metal-only ECO: wdet_top with four wdet_tap, both modes at every corner, derived kit"
	@rm -rf $(FLAT_MECO) && mkdir -p $(FLAT_MECO)
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(TIMING_MODES),\
	$(call check_session,$(call flat_meco_environment,$(corner),$(mode)),scripts/flat_timing.tcl,$(FLAT_MECO)/$(corner)_$(mode).log,flat timing))) \
	exit $$status

view-timing-meco: $(FLAT_MECO_INPUTS) $(KIT_TAP_VIEWS)/wdet_tap.lef
	@echo "timing through the partition's ECO views: wdet_top after the metal-only ECO, both modes at every corner, derived kit"
	@rm -rf $(VIEW_TIMING_MECO) && mkdir -p $(VIEW_TIMING_MECO)
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(TIMING_MODES),\
	$(call check_session,$(call view_meco_environment,$(corner),$(mode)),scripts/flat_timing.tcl,$(VIEW_TIMING_MECO)/$(corner)_$(mode).log,flat timing)\
	grep -q 'paths across partition pins' $(VIEW_TIMING_MECO)/$(corner)_$(mode).log || { echo "$(corner) $(mode): no figure"; exit 1; };)) \
	exit $$status

.PHONY: scan-sim-meco-top flat-timing-meco view-timing-meco

# spare cells of the ECO'd top: those of the change list are used, every other
# group stays whole and tied as planned
SPARE_CENSUS_MECO := $(CHECKS)/spare_census_meco
MECO_USED_SPARES = $(sort $(filter spare_%,$(shell sed -e 's/\#.*//' $(MECO_CHANGES) | awk 'NF == 4 {print $$1}')))

spare-census-meco: $(MECO_TOP)/final.odb $(SPARE_CENSUS_SCRIPTS) $(MECO_CHANGES)
	@echo "spare census: wdet_top after the metal-only ECO, with the change list's spares used"
	@rm -rf $(SPARE_CENSUS_MECO) && mkdir -p $(SPARE_CENSUS_MECO)
	@status=0; \
	$(call check_session,$(call spare_environment,wdet_top,meco,$<,$(SPARE_CENSUS_MECO)/wdet_top_meco.rpt) CHECK_USED=$(MECO_CHANGES),scripts/spare_census.tcl,$(SPARE_CENSUS_MECO)/wdet_top_meco.log,spares) \
	exit $$status

# without the change list, the census must name each used spare and nothing else
test-spare-census-meco: $(MECO_TOP)/final.odb $(SPARE_CENSUS_SCRIPTS) $(MECO_CHANGES)
	@echo "spare census on the ECO'd top without its change list: wdet_top"
	@mkdir -p $(SPARE_CENSUS_MECO)
	@$(call spare_environment,wdet_top,meco,$<,$(SPARE_CENSUS_MECO)/unlisted.rpt) \
	$(call layout_to_fail,scripts/spare_census.tcl,$(SPARE_CENSUS_MECO)/unlisted.log,$(CHECK_THREADS))
	@grep -h '^spares: wdet_top meco: FAIL' $(SPARE_CENSUS_MECO)/unlisted.log || { echo "spare census: no failure reported"; exit 1; }
	@named=$$(grep '^spares: spare_' $(SPARE_CENSUS_MECO)/unlisted.log | sed 's/^spares: \([^:]*\):.*/\1/' | LC_ALL=C sort -u | xargs); \
	test "$$named" = "$(MECO_USED_SPARES)" \
	  || { echo "spare census: named $$named, the change list uses $(MECO_USED_SPARES)"; exit 1; }; \
	echo "spare census: named exactly the $(words $(MECO_USED_SPARES)) used spares"
	@echo "spare census failed on the ECO'd top without its change list, as it must"

.PHONY: spare-census-meco test-spare-census-meco

# hand-off views of the ECO'd top; the partition's are those of the kit-update ECO
HANDOFF_MECO := $(HANDOFF)/wdet_top_meco
HANDOFF_MECO_WORK := $(HANDOFF_WORK)/wdet_top_meco
HANDOFF_MECO_FILES := $(addprefix $(HANDOFF_MECO)/,wdet_top.gds wdet_top.v wdet_top.pins.csv \
	$(foreach corner,$(CORNERS),wdet_top_$(corner).spef) $(foreach mode,$(TIMING_MODES),wdet_top.$(mode).sdc))

$(HANDOFF_MECO)/wdet_top.gds $(HANDOFF_MECO)/wdet_top.v: $(HANDOFF_MECO)/%: $(MECO_TOP)/final/%
	$(handoff_copy)

$(HANDOFF_MECO)/wdet_top.pins.csv: constraints/wdet_top.pins.csv
	$(handoff_copy)

$(foreach corner,$(CORNERS),$(HANDOFF_MECO)/wdet_top_$(corner).spef) &: $(MECO_TOP)/final.odb $(HANDOFF_SPEF_INPUTS)
	@echo "hand-off parasitics: wdet_top after the metal-only ECO, corners $(CORNERS)"
	@rm -rf $(HANDOFF_MECO_WORK)/parasitics && mkdir -p $(HANDOFF_MECO_WORK)/parasitics $(HANDOFF_MECO)
	@$(call parasitics_environment,$(MECO_TOP)/final.odb,$(HANDOFF_MECO_WORK)/parasitics) \
	CHECK_CORNERS='$(CORNERS)' FLOW_TECH_LEF=$(HANDOFF_TECH_LEF) FLOW_PLATFORM=$(KIT_UPDATE) \
	$(call layout,scripts/write_spef.tcl,$(HANDOFF_MECO_WORK)/parasitics.log,$(LAYOUT_THREADS))
	@$(foreach corner,$(CORNERS),cp $(HANDOFF_MECO_WORK)/parasitics/$(corner).spef $(HANDOFF_MECO)/wdet_top_$(corner).spef &&) true

handoff_meco_environment = $(call handoff_sdc_environment,wdet_top,$(1)) HANDOFF_SPEF=$(HANDOFF_MECO)/wdet_top_%s.spef \
	HANDOFF_NETLIST=$(MECO_TOP)/final/wdet_top.v HANDOFF_FIGURES=$(HANDOFF_MECO_WORK)/$(1).project.rpt

$(HANDOFF_MECO)/wdet_top.%.sdc: constraints/wdet_top.%.sdc $(MECO_TOP)/final.odb $(MECO_TOP)/final/wdet_top.v \
  $(foreach corner,$(CORNERS),$(HANDOFF_MECO)/wdet_top_$(corner).spef) $(HANDOFF_TAP_VIEW_FILES) $(HANDOFF_SDC_SCRIPTS)
	@echo "hand-off constraints: wdet_top after the metal-only ECO, $*"
	@mkdir -p $(HANDOFF_MECO_WORK) $(@D)
	@$(call handoff_meco_environment,$*) HANDOFF_DB=$(MECO_TOP)/final.odb HANDOFF_PROJECT_SDC=$< \
	HANDOFF_SDC=$(HANDOFF_MECO_WORK)/wdet_top.$*.sdc \
	$(call layout,scripts/write_handoff_sdc.tcl,$(HANDOFF_MECO_WORK)/$*.write.log,$(LAYOUT_THREADS))
	@$(call handoff_meco_environment,$*) HANDOFF_CHECK=project HANDOFF_SDC=$< \
	$(call layout,scripts/check_handoff_sdc.tcl,$(HANDOFF_MECO_WORK)/$*.project.log,$(LAYOUT_THREADS))
	@$(call handoff_meco_environment,$*) HANDOFF_CHECK=standalone HANDOFF_SDC=$(HANDOFF_MECO_WORK)/wdet_top.$*.sdc \
	$(call layout,scripts/check_handoff_sdc.tcl,$(HANDOFF_MECO_WORK)/$*.check.log,$(LAYOUT_THREADS))
	@grep -h '^handoff sdc' $(HANDOFF_MECO_WORK)/$*.check.log
	@cp $(HANDOFF_MECO_WORK)/wdet_top.$*.sdc $@

$(HANDOFF_MECO)/manifest.sha256: $(HANDOFF_MECO_FILES)
	@cd $(HANDOFF_MECO) && sha256sum $(patsubst $(HANDOFF_MECO)/%,%,$(HANDOFF_MECO_FILES)) > manifest.sha256
	@echo "hand-off: $(words $(HANDOFF_MECO_FILES)) files in $(HANDOFF_MECO), sums in manifest.sha256"

handoff-meco: $(HANDOFF_MECO)/manifest.sha256

.PHONY: handoff-meco

# GDS layers that the metal-only ECO changes against the kit-updated top
MECO_MASKS := $(CHECKS)/meco_masks
MECO_MASKS_FAULT := $(CHECKS)/meco_masks_fault
mask_diff = $(PYTHON_EXE) scripts/mask_diff.py $(1) $(2) --map $(PLATFORM)/sg13g2.map --top wdet_top --report $(3)

meco-masks: $(KIT_TOP)/final/wdet_top.gds $(MECO_TOP)/final/wdet_top.gds scripts/mask_diff.py
	@echo "masks: wdet_top after the metal-only ECO against the kit-updated top"
	@rm -rf $(MECO_MASKS) && mkdir -p $(MECO_MASKS)
	@$(call mask_diff,$(KIT_TOP)/final/wdet_top.gds,$(MECO_TOP)/final/wdet_top.gds,$(MECO_MASKS)/layers.tsv) \
	  > $(MECO_MASKS)/mask_diff.log; status=$$?; cat $(MECO_MASKS)/mask_diff.log; exit $$status

# a moved cell and a square on Activ (1/0) must each fail the comparison
test-mask-diff: $(KIT_TOP)/final/wdet_top.gds scripts/mask_diff.py tests/eco/plant_gds.py
	@echo "mask comparison on two planted faults in the kit-updated top"
	@rm -rf $(MECO_MASKS_FAULT) && mkdir -p $(MECO_MASKS_FAULT)
	@$(PYTHON_EXE) tests/eco/plant_gds.py $< $(MECO_MASKS_FAULT)/moved.gds --move-instance
	@$(PYTHON_EXE) tests/eco/plant_gds.py $< $(MECO_MASKS_FAULT)/activ.gds --add-shape 1/0
	@for fault in moved activ; do \
	  if $(call mask_diff,$<,$(MECO_MASKS_FAULT)/$$fault.gds,$(MECO_MASKS_FAULT)/$$fault.tsv) > $(MECO_MASKS_FAULT)/$$fault.log; then \
	    echo "mask diff passed the $$fault fault"; exit 1; fi; \
	done
	@grep -q '^not metal-only: 1 instance of wdet_top only in the ECO' $(MECO_MASKS_FAULT)/moved.log \
	  || { echo "mask diff: the moved cell was not reported"; exit 1; }
	@grep -q '^not metal-only: layer 1/0 of wdet_top differs' $(MECO_MASKS_FAULT)/activ.log \
	  || { echo "mask diff: the square on 1/0 was not reported"; exit 1; }
	@grep -q '^masks: 1 layer differs: 1/0$$' $(MECO_MASKS_FAULT)/activ.log \
	  || { echo "mask diff: not exactly 1/0 listed"; exit 1; }
	@echo "mask diff failed on both planted faults, as it must"

.PHONY: meco-masks test-mask-diff

# the metal-only ECO's own checks beside its sign-off
meco-checks: meco-model-test meco-mark scan-sim-meco-top spare-census-meco test-spare-census-meco \
  flat-timing-meco view-timing-meco meco-masks test-mask-diff

.PHONY: meco-checks

# the change list's cells and wires over the macros, in the west half of the strip
doc/images/wdet_top_meco.png: $(MECO_TOP)/final/wdet_top.def $(MECO_CHANGES) scripts/meco_picture.tcl
	@mkdir -p $(@D)
	@$(TOP_ENV) FLOW_LEF='$(KIT_TOP_LEF)' FLOW_TECH_LEF=$(KIT_TECH_LEF) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< \
	PICTURE_CHANGES=$(MECO_CHANGES) PICTURE_FILE=$(MECO_TOP)/wdet_top_meco.png PICTURE_WIDTH=1600 PICTURE_AREA='0 0 2400 200' \
	openroad -no_init -no_splash -exit scripts/meco_picture.tcl > $(MECO_TOP)/wdet_top_meco.log 2>&1 \
	  || { tail -n 5 $(MECO_TOP)/wdet_top_meco.log; exit 1; }
	@grep -h '^picture' $(MECO_TOP)/wdet_top_meco.log
	@convert $(MECO_TOP)/wdet_top_meco.png -colors 16 PNG8:$@
