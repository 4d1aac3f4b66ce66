BUILD ?= build
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2

# cells as the sign-off reads them, from the flow's platform; memories from the kit
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
MEMORY := RM_IHPSG13_2P_256x32_c2_bm_bist
MEMORY_LEF := $(KIT)/sg13g2_sram/lef/$(MEMORY).lef
CELL_LIBERTY_slow := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIBERTY_typ := $(PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIBERTY_fast := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MEMORY_LIBERTY_slow := $(KIT)/sg13g2_sram/lib/$(MEMORY)_slow_1p08V_125C.lib
MEMORY_LIBERTY_typ := $(KIT)/sg13g2_sram/lib/$(MEMORY)_typ_1p20V_25C.lib
MEMORY_LIBERTY_fast := $(KIT)/sg13g2_sram/lib/$(MEMORY)_fast_1p32V_m55C.lib
CORNERS := slow typ fast

DONT_USE_CELLS := sg13g2_IOPad* sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1

# folders whose files the constraints source
SDC_READ_DIRS := /opt/signoff

RTL := $(sort $(wildcard rtl/*.sv))
FLOW_LIBRARY := $(sort $(wildcard flow/lib/*.tcl))

TAP := $(BUILD)/wdet_tap
TOP := $(BUILD)/wdet_top

# drawn cells merged into a routed layout: $(call merge_gds,DEF,LEF_FILES,GDS_FILES,TOP_CELL,GDS)
GDS_MERGE_FILES := scripts/merge_gds.py $(PLATFORM)/sg13g2.lyt $(PLATFORM)/sg13g2.map
merge_gds = klayout -zz -r scripts/merge_gds.py -rd tech=$(PLATFORM)/sg13g2.lyt -rd def_file=$(1) -rd lef='$(2)' \
	-rd gds='$(3)' -rd top=$(4) -rd out=$(5) > $(5:.gds=.merge.log) 2>&1 || { tail -n 20 $(5:.gds=.merge.log); exit 1; }

# a stamp holds the sums of a stage's inputs and changes only with them
define write_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

FLOW_KIT_ENV = FLOW_TECH_LEF=$(TECH_LEF) FLOW_PLATFORM=$(PLATFORM) DONT_USE_CELLS='$(DONT_USE_CELLS)'

# partition
TAP_SDC_FUNC := constraints/wdet_tap.func.sdc
TAP_SDC_SHIFT := constraints/wdet_tap.shift.sdc
TAP_LEF := $(CELL_LEF) $(MEMORY_LEF)
TAP_LIBERTY_slow := $(CELL_LIBERTY_slow) $(MEMORY_LIBERTY_slow)
TAP_LIBERTY_typ := $(CELL_LIBERTY_typ) $(MEMORY_LIBERTY_typ)
TAP_LIBERTY_fast := $(CELL_LIBERTY_fast) $(MEMORY_LIBERTY_fast)
TAP_ENV = $(FLOW_KIT_ENV) FLOW_RESULTS=$(TAP) FLOW_LEF='$(TAP_LEF)' \
	FLOW_LIBERTY_SLOW='$(TAP_LIBERTY_slow)' FLOW_LIBERTY_TYP='$(TAP_LIBERTY_typ)' FLOW_LIBERTY_FAST='$(TAP_LIBERTY_fast)' \
	FLOW_NETLIST=$(TAP)/synth/wdet_tap.v FLOW_SDC_FUNC=$(TAP_SDC_FUNC) FLOW_SDC_SHIFT=$(TAP_SDC_SHIFT)
TAP_SCRIPTS := flow/wdet_tap/setup.tcl $(FLOW_LIBRARY)

$(TAP)/synth.stamp: FORCE
	$(call write_stamp,$(RTL) tools/synth.tcl $(TAP_SDC_FUNC) $(TAP_LIBERTY_slow),$(TECH_LEF) $(TAP_LEF) $(DONT_USE_CELLS) $(SDC_READ_DIRS))

$(TAP)/synth/wdet_tap.v: $(TAP)/synth.stamp
	@echo "synthesis: wdet_tap"
	@rm -rf $(TAP)/synth && mkdir -p $(TAP)/synth
	@SYNTH_TOP=wdet_tap SYNTH_OUT_DIR=$(TAP)/synth SYNTH_THREADS=$(SYNTHESIS_THREADS) \
	SYNTH_LIBERTY='$(TAP_LIBERTY_slow)' SYNTH_LEF='$(TECH_LEF) $(TAP_LEF)' SYNTH_BLACKBOX= \
	SYNTH_RTL='$(RTL)' SYNTH_SDC=$(TAP_SDC_FUNC) SYNTH_SDC_DIRS='$(SDC_READ_DIRS)' DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	$(call synthesize,$(TAP)/synth/synth.log)

$(TAP)/floorplan.stamp: $(TAP)/synth/wdet_tap.v FORCE
	$(call write_stamp,$< $(TAP_SDC_FUNC) $(TAP_LIBERTY_slow) $(TAP_SCRIPTS) flow/wdet_tap/floorplan.tcl flow/wdet_tap/pins.tcl flow/wdet_tap/pdn.tcl)

$(TAP)/floorplan.odb: $(TAP)/floorplan.stamp
	@echo "floorplan: wdet_tap"
	@$(TAP_ENV) $(call layout,flow/wdet_tap/floorplan.tcl,$(TAP)/floorplan.log,$(LAYOUT_THREADS))

$(TAP)/spares.stamp: $(TAP)/floorplan.odb FORCE
	$(call write_stamp,$< $(TAP_SCRIPTS) flow/wdet_tap/spares.tcl)

$(TAP)/spares.odb: $(TAP)/spares.stamp
	@echo "spare cells: wdet_tap"
	@$(TAP_ENV) $(call layout,flow/wdet_tap/spares.tcl,$(TAP)/spares.log,$(LAYOUT_THREADS))

$(TAP)/place.stamp: $(TAP)/spares.odb FORCE
	$(call write_stamp,$< $(TAP_SDC_FUNC) $(TAP_SDC_SHIFT) $(TAP_LIBERTY_slow) $(TAP_SCRIPTS) flow/wdet_tap/place.tcl)

$(TAP)/place.odb $(TAP)/place.v &: $(TAP)/place.stamp
	@echo "placement: wdet_tap"
	@$(TAP_ENV) $(call layout,flow/wdet_tap/place.tcl,$(TAP)/place.log,$(PLACEMENT_THREADS))

$(TAP)/abstract.stamp: $(TAP)/place.odb FORCE
	$(call write_stamp,$< $(TAP_SDC_FUNC) $(FLOW_LIBRARY) flow/wdet_tap/abstract.tcl scripts/extraction.tcl,$(CORNERS))

$(TAP)/abstract/wdet_tap.lef: $(TAP)/abstract.stamp
	@echo "abstract: wdet_tap, corners $(CORNERS)"
	@rm -rf $(TAP)/abstract && mkdir -p $(TAP)/abstract
	@$(foreach corner,$(CORNERS),FLOW_CORNER=$(corner) FLOW_ABSTRACT_STAGE=place FLOW_ABSTRACT_DIR=$(TAP)/abstract $(TAP_ENV) \
	$(call layout,flow/wdet_tap/abstract.tcl,$(TAP)/abstract/$(corner).log,$(LAYOUT_THREADS));)

# clock tree, routing, final layout and hand-off views
TAP_GDS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/$(MEMORY).gds
TAP_TIMING := $(TAP_SDC_FUNC) $(TAP_SDC_SHIFT) $(TAP_LIBERTY_slow) $(TAP_LIBERTY_fast) $(TAP_SCRIPTS)

$(TAP)/cts.stamp: $(TAP)/place.odb FORCE
	$(call write_stamp,$< $(TAP_TIMING) flow/wdet_tap/clock.tcl)

$(TAP)/cts.odb: $(TAP)/cts.stamp
	@echo "clock tree: wdet_tap"
	@$(TAP_ENV) $(call layout,flow/wdet_tap/clock.tcl,$(TAP)/cts.log,$(ROUTING_THREADS))

$(TAP)/route.stamp: $(TAP)/cts.odb FORCE
	$(call write_stamp,$< $(TAP_TIMING) flow/wdet_tap/route.tcl)

$(TAP)/route.odb: $(TAP)/route.stamp
	@echo "routing: wdet_tap"
	@$(TAP_ENV) $(call layout,flow/wdet_tap/route.tcl,$(TAP)/route.log,$(ROUTING_THREADS))

$(TAP)/eco.stamp: $(TAP)/route.odb FORCE
	$(call write_stamp,$< $(TAP_TIMING) flow/eco.tcl scripts/extraction.tcl)

$(TAP)/eco.odb: $(TAP)/eco.stamp
	@echo "routed repair on the sign-off's corners: wdet_tap"
	@FLOW_SETUP=flow/wdet_tap/setup.tcl $(TAP_ENV) $(call layout,flow/eco.tcl,$(TAP)/eco.log,$(ROUTING_THREADS))

$(TAP)/final.stamp: $(TAP)/eco.odb FORCE
	$(call write_stamp,$< $(TAP_TIMING) flow/final.tcl scripts/extraction.tcl $(TAP_GDS) $(GDS_MERGE_FILES))

$(TAP)/final.odb $(TAP)/final/wdet_tap.def $(TAP)/final/wdet_tap.v $(TAP)/final/wdet_tap.gds &: $(TAP)/final.stamp
	@echo "final: wdet_tap"
	@rm -rf $(TAP)/final && mkdir -p $(TAP)/final
	@FLOW_SETUP=flow/wdet_tap/setup.tcl $(TAP_ENV) $(call layout,flow/final.tcl,$(TAP)/final.log,$(LAYOUT_THREADS))
	@$(call merge_gds,$(TAP)/final/wdet_tap.def,$(TECH_LEF) $(TAP_LEF),$(TAP_GDS),wdet_tap,$(TAP)/final/wdet_tap.gds)

$(TAP)/views.stamp: $(TAP)/final.odb FORCE
	$(call write_stamp,$< $(TAP_SDC_FUNC) $(TAP_LIBERTY_slow) $(TAP_LIBERTY_typ) $(TAP_LIBERTY_fast) $(TAP_SCRIPTS) flow/wdet_tap/abstract.tcl scripts/extraction.tcl,$(CORNERS))

# each corner's timing view comes from a session with that corner alone
$(TAP)/views/wdet_tap.lef: $(TAP)/views.stamp
	@echo "views: wdet_tap, corners $(CORNERS)"
	@rm -rf $(TAP)/views && mkdir -p $(TAP)/views
	@$(foreach corner,$(CORNERS),FLOW_CORNER=$(corner) FLOW_ABSTRACT_STAGE=final FLOW_ABSTRACT_DIR=$(TAP)/views $(TAP_ENV) \
	$(call layout,flow/wdet_tap/abstract.tcl,$(TAP)/views/$(corner).log,$(LAYOUT_THREADS));)

check-floorplan-tap: $(TAP)/place.odb
	@echo "floorplan check: wdet_tap"
	@CHECK_LEVEL=wdet_tap CHECK_DB=$(TAP)/place.odb $(TAP_ENV) \
	$(call layout,scripts/check_floorplan.tcl,$(TAP)/check_floorplan.log,$(LAYOUT_THREADS))
	@tail -1 $(TAP)/check_floorplan.log

# the check must fail on a placement that breaks the plan
test-floorplan-check: $(TAP)/place.odb
	@echo "floorplan check on a broken placement: wdet_tap"
	@CHECK_LEVEL=wdet_tap CHECK_DB=$(TAP)/place.odb CHECK_EDIT=tests/flow/bad_tap_floorplan.tcl $(TAP_ENV) \
	$(call layout_to_fail,scripts/check_floorplan.tcl,$(TAP)/check_bad_floorplan.log,$(LAYOUT_THREADS))
	@while read -r line; do grep -qF "$$line" $(TAP)/check_bad_floorplan.log || { echo "not reported: $$line"; exit 1; }; done < tests/flow/bad_tap_floorplan.expected
	@echo "floorplan check failed on the broken placement, as it must"

# the scan stitching and the constraint coverage pass spare cells alone: each must fail on a logic cell
# that is tied or left open as a spare is
test-spare-rules: $(TAP)/spares.odb $(TAP)/place.odb
	@echo "scan stitching and constraint coverage on a logic cell like a spare: wdet_tap"
	@$(foreach rule,stitching coverage,SPARE_RULE=$(rule) $(TAP_ENV) \
	$(call layout,tests/flow/spare_rules.tcl,$(TAP)/spare_rule_$(rule).log,$(LAYOUT_THREADS)) && \
	grep -h 'as it must' $(TAP)/spare_rule_$(rule).log &&) true

# equivalence with the RTL
equiv-tap test-equiv-fault: $(TAP)/place.v
equiv-top: $(TOP)/synth/wdet_top.v

ci-flow: check-floorplan-tap test-floorplan-check test-spare-rules equiv-tap test-equiv-fault equiv-top

synth-tap: $(TAP)/synth/wdet_tap.v
floorplan-tap: $(TAP)/floorplan.odb
spares-tap: $(TAP)/spares.odb
place-tap: $(TAP)/place.odb
abstract-tap: $(TAP)/abstract/wdet_tap.lef
cts-tap: $(TAP)/cts.odb
route-tap: $(TAP)/route.odb
eco-tap: $(TAP)/eco.odb
final-tap: $(TAP)/final/wdet_tap.gds
views-tap: $(TAP)/views/wdet_tap.lef

# top
TOP_SDC_FUNC := constraints/wdet_top.func.sdc
# the layout steps read the functional constraints with margins of their own
TOP_SDC_LAYOUT := constraints/wdet_top.layout.sdc
TOP_SDC_SHIFT := constraints/wdet_top.shift.sdc
# the top stands on the partition's hand-off views; TAP_ABSTRACT=$(TAP)/abstract gives an early top on the placed partition
TAP_ABSTRACT := $(TAP)/views
TOP_LEF := $(CELL_LEF) $(MEMORY_LEF) $(TAP_ABSTRACT)/wdet_tap.lef
TOP_LIBERTY_slow := $(CELL_LIBERTY_slow) $(TAP_ABSTRACT)/wdet_tap_slow.lib $(MEMORY_LIBERTY_slow)
TOP_LIBERTY_typ := $(CELL_LIBERTY_typ) $(TAP_ABSTRACT)/wdet_tap_typ.lib $(MEMORY_LIBERTY_typ)
TOP_LIBERTY_fast := $(CELL_LIBERTY_fast) $(TAP_ABSTRACT)/wdet_tap_fast.lib $(MEMORY_LIBERTY_fast)
TOP_ENV = $(FLOW_KIT_ENV) FLOW_RESULTS=$(TOP) FLOW_LEF='$(TOP_LEF)' \
	FLOW_LIBERTY_SLOW='$(TOP_LIBERTY_slow)' FLOW_LIBERTY_TYP='$(TOP_LIBERTY_typ)' FLOW_LIBERTY_FAST='$(TOP_LIBERTY_fast)' \
	FLOW_NETLIST=$(TOP)/synth/wdet_top.v FLOW_SDC_FUNC=$(TOP_SDC_LAYOUT) FLOW_SDC_SHIFT=$(TOP_SDC_SHIFT)
TOP_SCRIPTS := flow/wdet_top/setup.tcl $(FLOW_LIBRARY)

$(TOP)/synth.stamp: $(TAP_ABSTRACT)/wdet_tap.lef FORCE
	$(call write_stamp,$(RTL) tools/synth.tcl $(TOP_SDC_FUNC) $(TOP_LIBERTY_slow) $(TAP_ABSTRACT)/wdet_tap.lef,$(TECH_LEF) $(TOP_LEF) $(DONT_USE_CELLS) $(SDC_READ_DIRS))

$(TOP)/synth/wdet_top.v: $(TOP)/synth.stamp
	@echo "synthesis: wdet_top"
	@rm -rf $(TOP)/synth && mkdir -p $(TOP)/synth
	@SYNTH_TOP=wdet_top SYNTH_OUT_DIR=$(TOP)/synth SYNTH_THREADS=$(SYNTHESIS_THREADS) \
	SYNTH_LIBERTY='$(TOP_LIBERTY_slow)' SYNTH_LEF='$(TECH_LEF) $(TOP_LEF)' SYNTH_BLACKBOX=wdet_tap \
	SYNTH_RTL='$(RTL)' SYNTH_SDC=$(TOP_SDC_FUNC) SYNTH_SDC_DIRS='$(SDC_READ_DIRS)' DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	$(call synthesize,$(TOP)/synth/synth.log)

$(TOP)/floorplan.stamp: $(TOP)/synth/wdet_top.v FORCE
	$(call write_stamp,$< $(TOP_SDC_FUNC) $(TOP_SDC_LAYOUT) $(TOP_LIBERTY_slow) $(TOP_SCRIPTS) $(TAP_ABSTRACT)/wdet_tap.lef flow/wdet_top/floorplan.tcl flow/wdet_top/pins.tcl $(TOP_PIN_FILE) flow/wdet_top/pdn.tcl)

# the pins come from the committed pin file, whose check runs first and alone never makes the floorplan stale
$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp | check-pin-file
	@echo "floorplan: wdet_top"
	@$(TOP_ENV) FLOW_PIN_FILE=$(TOP_PIN_FILE) $(call layout,flow/wdet_top/floorplan.tcl,$(TOP)/floorplan.log,$(LAYOUT_THREADS))

$(TOP)/spares.stamp: $(TOP)/floorplan.odb FORCE
	$(call write_stamp,$< $(TOP_SCRIPTS) flow/wdet_top/spares.tcl)

$(TOP)/spares.odb: $(TOP)/spares.stamp
	@echo "spare cells: wdet_top"
	@$(TOP_ENV) $(call layout,flow/wdet_top/spares.tcl,$(TOP)/spares.log,$(LAYOUT_THREADS))

$(TOP)/place.stamp: $(TOP)/spares.odb FORCE
	$(call write_stamp,$< $(TOP_SDC_FUNC) $(TOP_SDC_LAYOUT) $(TOP_SDC_SHIFT) $(TOP_LIBERTY_slow) $(TOP_SCRIPTS) flow/wdet_top/place.tcl)

$(TOP)/place.odb: $(TOP)/place.stamp
	@echo "placement: wdet_top"
	@$(TOP_ENV) $(call layout,flow/wdet_top/place.tcl,$(TOP)/place.log,$(PLACEMENT_THREADS))

check-floorplan-top: $(TOP)/place.odb
	@echo "floorplan check: wdet_top"
	@CHECK_LEVEL=wdet_top CHECK_DB=$(TOP)/place.odb $(TOP_ENV) \
	$(call layout,scripts/check_floorplan.tcl,$(TOP)/check_floorplan.log,$(LAYOUT_THREADS))
	@tail -1 $(TOP)/check_floorplan.log

# clock tree, routing and final layout on the partition's views
TOP_GDS := $(TAP_GDS) $(TAP)/final/wdet_tap.gds
TOP_TIMING := $(TOP_SDC_FUNC) $(TOP_SDC_LAYOUT) $(TOP_SDC_SHIFT) $(TOP_LIBERTY_slow) $(TOP_LIBERTY_fast) $(TOP_SCRIPTS)

$(TOP)/cts.stamp: $(TOP)/place.odb FORCE
	$(call write_stamp,$< $(TOP_TIMING) flow/wdet_top/clock.tcl)

$(TOP)/cts.odb: $(TOP)/cts.stamp
	@echo "clock tree: wdet_top"
	@$(TOP_ENV) $(call layout,flow/wdet_top/clock.tcl,$(TOP)/cts.log,$(ROUTING_THREADS))

$(TOP)/route.stamp: $(TOP)/cts.odb FORCE
	$(call write_stamp,$< $(TOP_TIMING) flow/wdet_top/route.tcl)

$(TOP)/route.odb: $(TOP)/route.stamp
	@echo "routing: wdet_top"
	@$(TOP_ENV) $(call layout,flow/wdet_top/route.tcl,$(TOP)/route.log,$(ROUTING_THREADS))

$(TOP)/eco.stamp: $(TOP)/route.odb FORCE
	$(call write_stamp,$< $(TOP_TIMING) flow/eco.tcl scripts/extraction.tcl)

$(TOP)/eco.odb: $(TOP)/eco.stamp
	@echo "routed repair on the sign-off's corners: wdet_top"
	@FLOW_SETUP=flow/wdet_top/setup.tcl $(TOP_ENV) $(call layout,flow/eco.tcl,$(TOP)/eco.log,$(ROUTING_THREADS))

$(TOP)/final.stamp: $(TOP)/eco.odb FORCE
	$(call write_stamp,$< $(TOP_TIMING) flow/final.tcl scripts/extraction.tcl $(TOP_GDS) $(GDS_MERGE_FILES))

$(TOP)/final.odb $(TOP)/final/wdet_top.def $(TOP)/final/wdet_top.v $(TOP)/final/wdet_top.gds &: $(TOP)/final.stamp
	@echo "final: wdet_top"
	@rm -rf $(TOP)/final && mkdir -p $(TOP)/final
	@FLOW_SETUP=flow/wdet_top/setup.tcl $(TOP_ENV) $(call layout,flow/final.tcl,$(TOP)/final.log,$(LAYOUT_THREADS))
	@$(call merge_gds,$(TOP)/final/wdet_top.def,$(TECH_LEF) $(TOP_LEF),$(TOP_GDS),wdet_top,$(TOP)/final/wdet_top.gds)

synth-top: $(TOP)/synth/wdet_top.v
floorplan-top: $(TOP)/floorplan.odb
spares-top: $(TOP)/spares.odb
place-top: $(TOP)/place.odb
cts-top: $(TOP)/cts.odb
route-top: $(TOP)/route.odb
eco-top: $(TOP)/eco.odb
final-top: $(TOP)/final/wdet_top.gds

# both levels to their GDS, and the partition's views
layout: $(TAP)/views/wdet_tap.lef $(TOP)/final/wdet_top.gds

flow: place-top check-floorplan-tap check-floorplan-top

# small pictures of the routed levels, in 16 colours
picture = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_FILE=$(2) PICTURE_WIDTH=$(3) \
	openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(2:.png=.log) 2>&1

doc/images/wdet_tap.png: $(TAP)/final/wdet_tap.def scripts/layout_picture.tcl
	@mkdir -p $(@D)
	@$(TAP_ENV) $(call picture,$(TAP)/final/wdet_tap.def,$(TAP)/wdet_tap.png,320)
	@convert $(TAP)/wdet_tap.png -colors 16 PNG8:$@

doc/images/wdet_top.png: $(TOP)/final/wdet_top.def scripts/layout_picture.tcl
	@mkdir -p $(@D)
	@$(TOP_ENV) $(call picture,$(TOP)/final/wdet_top.def,$(TOP)/wdet_top.png,1400)
	@convert $(TOP)/wdet_top.png -colors 16 PNG8:$@

# where the spare groups stand, with the macros
spare_picture = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_FILE=$(2) PICTURE_WIDTH=$(3) \
	openroad -no_init -no_splash -exit scripts/spare_picture.tcl > $(2:.png=.log) 2>&1

doc/images/wdet_tap_spares.png: $(TAP)/final/wdet_tap.def scripts/spare_picture.tcl
	@mkdir -p $(@D)
	@$(TAP_ENV) $(call spare_picture,$(TAP)/final/wdet_tap.def,$(TAP)/wdet_tap_spares.png,480)
	@convert $(TAP)/wdet_tap_spares.png -colors 16 PNG8:$@

doc/images/wdet_top_spares.png: $(TOP)/final/wdet_top.def scripts/spare_picture.tcl
	@mkdir -p $(@D)
	@$(TOP_ENV) $(call spare_picture,$(TOP)/final/wdet_top.def,$(TOP)/wdet_top_spares.png,1400)
	@convert $(TOP)/wdet_top_spares.png -colors 16 PNG8:$@

pictures: doc/images/wdet_tap.png doc/images/wdet_top.png doc/images/wdet_tap_spares.png doc/images/wdet_top_spares.png

FORCE:

.PHONY: synth-tap floorplan-tap spares-tap place-tap abstract-tap cts-tap route-tap eco-tap final-tap views-tap check-floorplan-tap test-floorplan-check test-spare-rules ci-flow
.PHONY: synth-top floorplan-top spares-top place-top cts-top route-top eco-top final-top layout check-floorplan-top flow pictures FORCE

# what crosses the top's south strip: a global route that keeps its overflow, and a count of the
# nets across vertical cuts of the strip by class
STRIP_CENSUS := $(BUILD)/strip_census

$(STRIP_CENSUS)/global_route.odb: $(TOP)/cts.odb scripts/strip_global_route.tcl
	@echo "global route for the strip census: wdet_top"
	@mkdir -p $(STRIP_CENSUS)
	@$(TOP_ENV) STRIP_OUT=$(STRIP_CENSUS) $(call layout,scripts/strip_global_route.tcl,$(STRIP_CENSUS)/global_route.log,$(ROUTING_THREADS))

strip-census: $(STRIP_CENSUS)/global_route.odb scripts/strip_census.tcl scripts/strip_congestion_map.py
	@echo "strip census: wdet_top"
	@CENSUS_DB=$(STRIP_CENSUS)/global_route.odb CENSUS_REPORT=$(STRIP_CENSUS)/strip_census.tsv \
	CENSUS_NETS=$(STRIP_CENSUS)/strip_census_nets.txt CENSUS_CONGESTION=$(STRIP_CENSUS)/global_route.congestion.rpt \
	$(TOP_ENV) $(call layout,scripts/strip_census.tcl,$(STRIP_CENSUS)/strip_census.log,$(LAYOUT_THREADS))
	@grep -h '^census' $(STRIP_CENSUS)/strip_census.log | tail -n 5
	@python3 scripts/strip_congestion_map.py --congestion $(STRIP_CENSUS)/global_route.congestion.rpt \
	  --def $(STRIP_CENSUS)/global_route.def --lef $(TOP_LEF) --out $(STRIP_CENSUS)/strip_congestion.png

.PHONY: strip-census
