ECO_CHECKS := $(CHECKS)/eco
ECO_CHECKS_FAULT := $(CHECKS)/eco_fault
KIT_UPDATE_MANIFEST := $(KIT_UPDATE)/manifest.json
eco_census = python3 scripts/eco_census.py $(1) --manifest $(KIT_UPDATE_MANIFEST)

FROZEN_LAYOUTS := $(TAP)/final/wdet_tap.def $(TOP)/final/wdet_top.def $(TAP)/final/wdet_tap.v $(TOP)/final/wdet_top.v
ECO_LAYOUTS := $(KIT_TAP)/final/wdet_tap.def $(KIT_TOP)/final/wdet_top.def $(KIT_TAP)/final/wdet_tap.v $(KIT_TOP)/final/wdet_top.v
BANNED_FROZEN := tests/eco/banned_frozen.json

# banned cells by master, each level and the chip
check-banned-frozen: $(FROZEN_LAYOUTS) $(KIT_UPDATE_MANIFEST) $(BANNED_FROZEN) scripts/eco_census.py
	@echo "banned cells: frozen wdet_tap and wdet_top, DEF and netlist"
	@mkdir -p $(ECO_CHECKS)
	@$(call eco_census,banned) --expected $(BANNED_FROZEN) --report $(ECO_CHECKS)/banned_frozen.rpt $(FROZEN_LAYOUTS)

check-banned-eco: $(ECO_LAYOUTS) $(KIT_UPDATE_MANIFEST) scripts/eco_census.py
	@echo "banned cells: wdet_tap and wdet_top after the kit-update ECO, DEF and netlist"
	@mkdir -p $(ECO_CHECKS)
	@$(call eco_census,banned) --none --report $(ECO_CHECKS)/banned_eco.rpt $(ECO_LAYOUTS)

# the frozen top leaves a free site where each twin grows; the partition keeps release 1.1's layout without it
check-room-frozen: $(TOP)/final/wdet_top.def $(KIT_UPDATE_MANIFEST) scripts/eco_census.py
	@echo "room for the twins: frozen wdet_top"
	@mkdir -p $(ECO_CHECKS)
	@$(call eco_census,room) --cell-lef $(CELL_LEF) --report $(ECO_CHECKS)/room_frozen.rpt $(TOP)/final/wdet_top.def

# one cell in fifty moved a site east must crowd some twin
test-room-check: $(TOP)/final/wdet_top.def $(KIT_UPDATE_MANIFEST) scripts/eco_census.py tests/eco/plant_def.py
	@echo "room for the twins on a frozen top with cells moved"
	@rm -rf $(ECO_CHECKS_FAULT)/room && mkdir -p $(ECO_CHECKS_FAULT)/room
	@python3 tests/eco/plant_def.py $(TOP)/final/wdet_top.def $(ECO_CHECKS_FAULT)/room/frozen.def --move-share 0.02
	@if $(call eco_census,room) --cell-lef $(CELL_LEF) $(ECO_CHECKS_FAULT)/room/frozen.def > $(ECO_CHECKS_FAULT)/room/check.log; then \
	  echo "room: a crowded layout passed"; exit 1; fi
	@head -n 1 $(ECO_CHECKS_FAULT)/room/check.log
	@echo "room check failed on the crowded layout, as it must"

# the fault is a single instance, so the check must name exactly it
test-banned-check: $(TAP)/final/wdet_tap.def $(TOP)/final/wdet_top.def $(KIT_TAP)/final/wdet_tap.def $(KIT_TAP)/final/wdet_tap.v \
  $(KIT_UPDATE_MANIFEST) $(BANNED_FROZEN) scripts/eco_census.py tests/eco/plant_def.py
	@echo "banned cells on layouts with one planted change"
	@rm -rf $(ECO_CHECKS_FAULT)/banned && mkdir -p $(ECO_CHECKS_FAULT)/banned
	@python3 tests/eco/plant_def.py $(KIT_TAP)/final/wdet_tap.def $(ECO_CHECKS_FAULT)/banned/eco.def --swap sg13g2_sdfrbpq_2 sg13g2_sdfrbpq_1
	@python3 tests/equiv/plant_fault.py $(KIT_TAP)/final/wdet_tap.v $(ECO_CHECKS_FAULT)/banned/eco.v --cell sg13g2_sdfrbpq_2 --replacement sg13g2_sdfrbpq_1
	@python3 tests/eco/plant_def.py $(TAP)/final/wdet_tap.def $(ECO_CHECKS_FAULT)/banned/frozen.def --swap sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
	@python3 tests/eco/plant_def.py $(KIT_TAP)/final/wdet_tap.def $(ECO_CHECKS_FAULT)/banned/cut.def --cut
	@if $(call eco_census,banned) --none $(ECO_CHECKS_FAULT)/banned/eco.def $(ECO_CHECKS_FAULT)/banned/eco.v \
	  > $(ECO_CHECKS_FAULT)/banned/eco.log; then echo "banned cells: a banned flip-flop put back passed"; exit 1; fi
	@grep -h '^banned: wdet_tap' $(ECO_CHECKS_FAULT)/banned/eco.log
	@grep -q '^banned: wdet_tap def: sg13g2_sdfrbpq_1 1, expected 0$$' $(ECO_CHECKS_FAULT)/banned/eco.log \
	  || { echo "banned cells: the flip-flop put back into the DEF was not reported"; exit 1; }
	@grep -q '^banned: wdet_tap netlist: sg13g2_sdfrbpq_1 1, expected 0$$' $(ECO_CHECKS_FAULT)/banned/eco.log \
	  || { echo "banned cells: the flip-flop put back into the netlist was not reported"; exit 1; }
	@if $(call eco_census,banned) --expected $(BANNED_FROZEN) $(ECO_CHECKS_FAULT)/banned/frozen.def $(TOP)/final/wdet_top.def \
	  > $(ECO_CHECKS_FAULT)/banned/frozen.log; then echo "banned cells: a frozen count one short passed"; exit 1; fi
	@grep -h '^banned: ' $(ECO_CHECKS_FAULT)/banned/frozen.log
	@test "$$(grep -c '^banned: \(wdet_tap\|chip\) def: sg13g2_sdfrbpq_1 [0-9]*, expected [0-9]*$$' $(ECO_CHECKS_FAULT)/banned/frozen.log)" = 2 \
	  || { echo "banned cells: the frozen count one short was not reported for the partition and the chip alone"; exit 1; }
	@if $(call eco_census,banned) --none $(ECO_CHECKS_FAULT)/banned/cut.def > $(ECO_CHECKS_FAULT)/banned/cut.log; then \
	  echo "banned cells: a DEF cut short passed"; exit 1; fi
	@grep -h '^banned: cannot read' $(ECO_CHECKS_FAULT)/banned/cut.log || { echo "banned cells: the DEF cut short was not refused"; exit 1; }
	@echo "banned-cell check failed on every planted change, as it must"

# instances changed beyond the one-for-one swaps, against 5% of each level's standard cells
ECO_CHANGE_LIMIT := 0.05

eco_changes = $(call eco_census,changes) --cell-lef $(CELL_LEF) --limit $(ECO_CHANGE_LIMIT) --frozen $(1) --eco $(2) --report $(3)

check-eco-changes: $(TAP)/final/wdet_tap.def $(TOP)/final/wdet_top.def $(KIT_TAP)/final/wdet_tap.def $(KIT_TOP)/final/wdet_top.def \
  $(KIT_UPDATE_MANIFEST) scripts/eco_census.py
	@echo "instances changed by the kit-update ECO: wdet_tap and wdet_top"
	@mkdir -p $(ECO_CHECKS)
	@status=0; \
	$(foreach level,wdet_tap wdet_top,\
	$(call eco_changes,$(BUILD)/$(level)/final/$(level).def,$(KIT_ECO)/$(level)/final/$(level).def,$(ECO_CHECKS)/$(level).changes.tsv) || status=1;) \
	exit $$status

# The frozen partition against itself is the baseline: with one flip-flop
# swapped to its twin it must pass with nothing changed, and with 6% of its
# cells moved it must fail on exactly those cells.
test-eco-changes-check: $(TAP)/final/wdet_tap.def $(KIT_UPDATE_MANIFEST) scripts/eco_census.py tests/eco/plant_def.py
	@echo "instances changed, on the frozen partition with planted changes"
	@rm -rf $(ECO_CHECKS_FAULT)/changes && mkdir -p $(ECO_CHECKS_FAULT)/changes
	@python3 tests/eco/plant_def.py $(TAP)/final/wdet_tap.def $(ECO_CHECKS_FAULT)/changes/swapped.def --swap sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
	@$(call eco_changes,$(TAP)/final/wdet_tap.def,$(ECO_CHECKS_FAULT)/changes/swapped.def,$(ECO_CHECKS_FAULT)/changes/swapped.tsv) \
	  > $(ECO_CHECKS_FAULT)/changes/swapped.log || { cat $(ECO_CHECKS_FAULT)/changes/swapped.log; echo "changes: a swap in place failed"; exit 1; }
	@grep -q ': 0 of [0-9]* standard-cell instances changed .* 1 swapped in place;' $(ECO_CHECKS_FAULT)/changes/swapped.log \
	  || { cat $(ECO_CHECKS_FAULT)/changes/swapped.log; echo "changes: the swap in place was not counted as a swap alone"; exit 1; }
	@python3 tests/eco/plant_def.py $(TAP)/final/wdet_tap.def $(ECO_CHECKS_FAULT)/changes/moved.def --move-share 0.06 \
	  > $(ECO_CHECKS_FAULT)/changes/moved.plant
	@cat $(ECO_CHECKS_FAULT)/changes/moved.plant
	@if $(call eco_changes,$(TAP)/final/wdet_tap.def,$(ECO_CHECKS_FAULT)/changes/moved.def,$(ECO_CHECKS_FAULT)/changes/moved.tsv) \
	  > $(ECO_CHECKS_FAULT)/changes/moved.log; then echo "changes: 6% of the cells moved passed"; exit 1; fi
	@cat $(ECO_CHECKS_FAULT)/changes/moved.log
	@moved=$$(cut -d' ' -f1 $(ECO_CHECKS_FAULT)/changes/moved.plant); \
	grep -q "^changes: wdet_tap: $$moved of .* moved $$moved; " $(ECO_CHECKS_FAULT)/changes/moved.log \
	  && grep -q "^changes: wdet_tap: FAIL, $$moved instances changed beyond the swaps, above the limit" $(ECO_CHECKS_FAULT)/changes/moved.log \
	  || { echo "changes: not exactly the $$moved moved cells reported above the limit"; exit 1; }
	@python3 tests/eco/plant_def.py $(TAP)/final/wdet_tap.def $(ECO_CHECKS_FAULT)/changes/spare.def --move-spare
	@if $(call eco_changes,$(TAP)/final/wdet_tap.def,$(ECO_CHECKS_FAULT)/changes/spare.def,$(ECO_CHECKS_FAULT)/changes/spare.tsv) \
	  > $(ECO_CHECKS_FAULT)/changes/spare.log; then echo "changes: a moved spare cell passed"; exit 1; fi
	@grep -h '^changes: wdet_tap: FAIL, 1 spare cells' $(ECO_CHECKS_FAULT)/changes/spare.log || { echo "changes: the moved spare cell was not reported"; exit 1; }
	@python3 tests/eco/plant_def.py $(TAP)/final/wdet_tap.def $(ECO_CHECKS_FAULT)/changes/cut.def --cut
	@if $(call eco_changes,$(TAP)/final/wdet_tap.def,$(ECO_CHECKS_FAULT)/changes/cut.def,$(ECO_CHECKS_FAULT)/changes/cut.tsv) \
	  > $(ECO_CHECKS_FAULT)/changes/cut.log; then echo "changes: a DEF cut short passed"; exit 1; fi
	@grep -h '^changes: cannot read' $(ECO_CHECKS_FAULT)/changes/cut.log || { echo "changes: the DEF cut short was not refused"; exit 1; }
	@echo "change count failed on the moved cells, the moved spare cell and the DEF cut short, as it must"

# the ECO's netlists against the frozen ones
equiv-eco-tap: $(TAP)/final/wdet_tap.v $(KIT_TAP)/final/wdet_tap.v
equiv-eco-top: $(TOP)/final/wdet_top.v $(KIT_TOP)/final/wdet_top.v $(TAP_ABSTRACT)/wdet_tap.lef
test-equiv-eco-fault: $(TAP)/final/wdet_tap.v $(KIT_TAP)/final/wdet_tap.v $(TOP)/final/wdet_top.v $(KIT_TOP)/final/wdet_top.v $(TAP_ABSTRACT)/wdet_tap.lef

# Flat timing of the chip after the ECO, on the derived libraries, with each
# level's wires extracted from its ECO layout by the derived rules. The
# sessions are those of flat-timing, whose fault test covers the script.
FLAT_ECO := $(CHECKS)/flat_timing_eco
FLAT_ECO_SPEF := $(CHECKS)/parasitics_eco
FLAT_ECO_NETLISTS := $(KIT_TOP)/final/wdet_top.v $(KIT_TAP)/final/wdet_tap.v
FLAT_ECO_INPUTS := $(FLAT_ECO_NETLISTS) $(foreach level,wdet_top wdet_tap,$(foreach corner,$(FLAT_CORNERS),$(FLAT_ECO_SPEF)/$(level)/$(corner).spef)) \
	$(KIT_UPDATE_MANIFEST) scripts/flat_timing.tcl scripts/clock_arrivals.tcl

eco_parasitics_environment = $(call parasitics_environment,$(1),$(2)) FLOW_TECH_LEF=$(KIT_TECH_LEF) FLOW_PLATFORM=$(KIT_UPDATE)

$(foreach corner,$(FLAT_CORNERS),$(FLAT_ECO_SPEF)/wdet_top/$(corner).spef) &: $(KIT_TOP)/final.odb $(KIT_UPDATE_MANIFEST) scripts/write_spef.tcl scripts/extraction.tcl
	@mkdir -p $(FLAT_ECO_SPEF)/wdet_top
	@$(call eco_parasitics_environment,$<,$(FLAT_ECO_SPEF)/wdet_top) \
	$(call layout,scripts/write_spef.tcl,$(FLAT_ECO_SPEF)/wdet_top.log,$(CHECK_THREADS))

$(foreach corner,$(FLAT_CORNERS),$(FLAT_ECO_SPEF)/wdet_tap/$(corner).spef) &: $(KIT_TAP)/final.odb $(KIT_UPDATE_MANIFEST) scripts/write_spef.tcl scripts/extraction.tcl
	@mkdir -p $(FLAT_ECO_SPEF)/wdet_tap
	@$(call eco_parasitics_environment,$<,$(FLAT_ECO_SPEF)/wdet_tap) \
	$(call layout,scripts/write_spef.tcl,$(FLAT_ECO_SPEF)/wdet_tap.log,$(CHECK_THREADS))

flat_eco_environment = $(call flat_environment,$(1),$(2),slack,$(FLAT_ECO_SPEF)/wdet_tap/$(1).spef,$(FLAT_ECO)) \
	FLAT_LEF='$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(MEMORY_LEF)' FLAT_LIBERTY='$(call kit_libraries,$(1))' \
	FLAT_NETLISTS='$(FLAT_ECO_NETLISTS)' FLAT_TOP_SPEF=$(FLAT_ECO_SPEF)/wdet_top/$(1).spef FLOW_PLATFORM=$(KIT_UPDATE)

flat-timing-eco: $(FLAT_ECO_INPUTS)
	@echo "flat timing after the kit-update ECO: wdet_top with four wdet_tap, both modes at every corner, derived kit"
	@rm -rf $(FLAT_ECO) && mkdir -p $(FLAT_ECO)
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(TIMING_MODES),\
	$(call check_session,$(call flat_eco_environment,$(corner),$(mode)),scripts/flat_timing.tcl,$(FLAT_ECO)/$(corner)_$(mode).log,flat timing))) \
	exit $$status

# the same paths through the ECO'd partition's views, as the top's ECO
# sign-off times them, to compare with the flat run
VIEW_TIMING_ECO := $(CHECKS)/view_timing_eco
view_eco_environment = $(call flat_eco_environment,$(1),$(2)) FLAT_PARTITION_SPEF= FLAT_REPORT=$(VIEW_TIMING_ECO)/$(1)_$(2)_slack.rpt \
	FLAT_NETLISTS=$(KIT_TOP)/final/wdet_top.v FLAT_LIBERTY='$(call kit_top_libraries,$(1))' FLAT_LEF='$(KIT_TECH_LEF) $(KIT_TOP_LEF)'

view-timing-eco: $(FLAT_ECO_INPUTS) $(KIT_TAP_VIEWS)/wdet_tap.lef
	@echo "timing through the partition's ECO views: wdet_top after the kit-update ECO, both modes at every corner, derived kit"
	@rm -rf $(VIEW_TIMING_ECO) && mkdir -p $(VIEW_TIMING_ECO)
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(TIMING_MODES),\
	$(call check_session,$(call view_eco_environment,$(corner),$(mode)),scripts/flat_timing.tcl,$(VIEW_TIMING_ECO)/$(corner)_$(mode).log,flat timing)\
	grep -q 'paths across partition pins' $(VIEW_TIMING_ECO)/$(corner)_$(mode).log || { echo "$(corner) $(mode): no figure"; exit 1; };)) \
	exit $$status

# spare cells of each level, frozen and after the ECO, against the plan of the frozen level's spare stage
SPARE_CENSUS := $(CHECKS)/spare_census
SPARE_CENSUS_FAULT := $(CHECKS)/spare_census_fault
SPARE_CENSUS_SCRIPTS := scripts/spare_census.tcl scripts/spare_census.py
SPARE_TIE_FANOUT := 8
SPARE_FAULT_GROUP := 1

# $(call spare_environment,LEVEL,LAYOUT,DATABASE,REPORT)
spare_environment = CHECK_LEVEL=$(1) CHECK_LAYOUT=$(2) CHECK_DB=$(3) CHECK_PLAN=$(BUILD)/$(1)/reports/spares.plan.tsv \
	CHECK_REPORT=$(4) CHECK_ENABLE=scan_en CHECK_TIE_FANOUT=$(SPARE_TIE_FANOUT)

spare-census: $(TAP)/final.odb $(TOP)/final.odb $(KIT_TAP)/final.odb $(KIT_TOP)/final.odb $(SPARE_CENSUS_SCRIPTS)
	@echo "spare census: wdet_tap and wdet_top, frozen and after the kit-update ECO"
	@rm -rf $(SPARE_CENSUS) && mkdir -p $(SPARE_CENSUS)
	@status=0; \
	$(foreach level,wdet_tap wdet_top,\
	$(call check_session,$(call spare_environment,$(level),frozen,$(BUILD)/$(level)/final.odb,$(SPARE_CENSUS)/$(level)_frozen.rpt),scripts/spare_census.tcl,$(SPARE_CENSUS)/$(level)_frozen.log,spares) \
	$(call check_session,$(call spare_environment,$(level),eco,$(KIT_ECO)/$(level)/final.odb,$(SPARE_CENSUS)/$(level)_eco.rpt),scripts/spare_census.tcl,$(SPARE_CENSUS)/$(level)_eco.log,spares)) \
	exit $$status

# one whole group taken out of the partition must be named, cell by cell
test-spare-census: $(TAP)/final.odb $(SPARE_CENSUS_SCRIPTS) tests/signoff_checks/remove_spare_group.tcl
	@echo "spare census on a partition with spare group $(SPARE_FAULT_GROUP) removed: wdet_tap"
	@rm -rf $(SPARE_CENSUS_FAULT) && mkdir -p $(SPARE_CENSUS_FAULT)
	@CHECK_DB=$(TAP)/final.odb CHECK_FAULT_DB=$(SPARE_CENSUS_FAULT)/final.odb CHECK_GROUP=$(SPARE_FAULT_GROUP) \
	$(call layout,tests/signoff_checks/remove_spare_group.tcl,$(SPARE_CENSUS_FAULT)/remove_spare_group.log,$(CHECK_THREADS))
	@grep -h '^removed [0-9]' $(SPARE_CENSUS_FAULT)/remove_spare_group.log
	@$(call spare_environment,wdet_tap,fault,$(SPARE_CENSUS_FAULT)/final.odb,$(SPARE_CENSUS_FAULT)/wdet_tap.rpt) \
	$(call layout_to_fail,scripts/spare_census.tcl,$(SPARE_CENSUS_FAULT)/check.log,$(CHECK_THREADS))
	@grep -h '^spares: wdet_tap fault: FAIL' $(SPARE_CENSUS_FAULT)/check.log || { echo "spare census: no failure reported"; exit 1; }
	@cells=$$(awk -F'\t' '$$1 == "$(SPARE_FAULT_GROUP)" {print $$3}' $(TAP)/reports/spares.plan.tsv); \
	test -n "$$cells" || { echo "spare census: no group $(SPARE_FAULT_GROUP) in the plan"; exit 1; }; \
	for cell in $$cells; do \
	  grep -q "^spares: $$cell: missing$$" $(SPARE_CENSUS_FAULT)/check.log || { echo "spare census: $$cell not reported missing"; exit 1; }; \
	done; \
	echo "spare census: all $$(echo $$cells | wc -w) cells of group $(SPARE_FAULT_GROUP) reported missing"
	@echo "spare census failed on the missing group, as it must"

eco-checks: check-banned-frozen check-room-frozen check-banned-eco check-eco-changes equiv-eco-tap equiv-eco-top flat-timing-eco view-timing-eco \
  spare-census test-spare-census
test-eco-checks: test-banned-check test-room-check test-eco-changes-check test-equiv-eco-fault test-spare-census

.PHONY: check-banned-frozen check-room-frozen test-room-check check-banned-eco test-banned-check check-eco-changes test-eco-changes-check
.PHONY: flat-timing-eco view-timing-eco spare-census test-spare-census eco-checks test-eco-checks
