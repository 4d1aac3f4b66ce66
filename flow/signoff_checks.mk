CHECKS ?= $(BUILD)/checks
CHECK_THREADS ?= 4
PYTHON_EXE ?= python3

# a session whose failure is kept in status, so that every session runs and shows its lines that begin with PREFIX:
# $(call check_session,ENVIRONMENT,SCRIPT,LOG,PREFIX)
check_session = if ( $(1) $(call layout,$(2),$(3),$(CHECK_THREADS)) ) > /dev/null; then :; else status=1; fi; \
	grep -h '^$(4)' $(3) || tail -n 5 $(3);

TIMING_MODES := func shift
CHECK_CORNERS := slow fast
# flat timing at every corner that sign-off times
FLAT_CORNERS := slow typ fast
FLAT_PARTITIONS := u_tap0 u_tap1 u_tap2 u_tap3

# flat timing over the whole hierarchy
FLAT := $(CHECKS)/flat_timing
FLAT_FAULT := $(CHECKS)/flat_timing_fault
FLAT_SPEF := $(CHECKS)/parasitics
FLAT_NETLISTS := $(TOP)/final/wdet_top.v $(TAP)/final/wdet_tap.v
FLAT_INPUTS := $(FLAT_NETLISTS) $(foreach level,wdet_top wdet_tap,$(foreach corner,$(FLAT_CORNERS),$(FLAT_SPEF)/$(level)/$(corner).spef)) \
	$(TAP)/views/wdet_tap.lef scripts/flat_timing.tcl scripts/clock_arrivals.tcl

# each level's wires at the sign-off's corners (maximum RC slow, minimum RC fast), from its final layout
parasitics_environment = CHECK_DB=$(1) CHECK_CORNERS='$(FLAT_CORNERS)' CHECK_SPEF_DIR=$(2) \
	FLOW_TECH_LEF=$(TECH_LEF) FLOW_PLATFORM=$(PLATFORM)

$(foreach corner,$(FLAT_CORNERS),$(FLAT_SPEF)/wdet_top/$(corner).spef) &: $(TOP)/final.odb scripts/write_spef.tcl scripts/extraction.tcl
	@mkdir -p $(FLAT_SPEF)/wdet_top
	@$(call parasitics_environment,$<,$(FLAT_SPEF)/wdet_top) \
	$(call layout,scripts/write_spef.tcl,$(FLAT_SPEF)/wdet_top.log,$(CHECK_THREADS))

$(foreach corner,$(FLAT_CORNERS),$(FLAT_SPEF)/wdet_tap/$(corner).spef) &: $(TAP)/final.odb scripts/write_spef.tcl scripts/extraction.tcl
	@mkdir -p $(FLAT_SPEF)/wdet_tap
	@$(call parasitics_environment,$<,$(FLAT_SPEF)/wdet_tap) \
	$(call layout,scripts/write_spef.tcl,$(FLAT_SPEF)/wdet_tap.log,$(CHECK_THREADS))

# one corner and mode a session; CHECK is slack or clocks: $(call flat_environment,CORNER,MODE,CHECK,PARTITION_SPEF,FOLDER)
flat_environment = FLAT_CHECK=$(3) FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_TOP=wdet_top FLAT_PARTITIONS='$(FLAT_PARTITIONS)' \
	FLAT_LEF='$(TECH_LEF) $(CELL_LEF) $(MEMORY_LEF)' \
	FLAT_LIBERTY='$(CELL_LIBERTY_$(1)) $(MEMORY_LIBERTY_$(1))' FLAT_NETLISTS='$(FLAT_NETLISTS)' \
	FLAT_TOP_SPEF=$(FLAT_SPEF)/wdet_top/$(1).spef FLAT_PARTITION_SPEF=$(4) FLAT_SDC=constraints/wdet_top.$(2).sdc \
	FLAT_REPORT=$(5)/$(1)_$(2)_$(3).rpt FLOW_PLATFORM=$(PLATFORM)

flat-timing: $(FLAT_INPUTS)
	@echo "flat timing: wdet_top with four wdet_tap, both modes at every corner"
	@rm -rf $(FLAT) && mkdir -p $(FLAT)
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(TIMING_MODES),\
	$(call check_session,$(call flat_environment,$(corner),$(mode),slack,$(FLAT_SPEF)/wdet_tap/$(corner).spef,$(FLAT)),scripts/flat_timing.tcl,$(FLAT)/$(corner)_$(mode).log,flat timing))) \
	exit $$status

# the same paths through the partitions' timing views, as the top's sign-off
# times them, to compare with the flat run
VIEW_TIMING := $(CHECKS)/view_timing
view_environment = $(call flat_environment,$(1),$(2),slack,,$(VIEW_TIMING)) \
	FLAT_NETLISTS=$(TOP)/final/wdet_top.v FLAT_LIBERTY='$(CELL_LIBERTY_$(1)) $(TAP)/views/wdet_tap_$(1).lib $(MEMORY_LIBERTY_$(1))' \
	FLAT_LEF='$(TECH_LEF) $(CELL_LEF) $(MEMORY_LEF) $(TAP)/views/wdet_tap.lef'

view-timing: $(FLAT_INPUTS)
	@echo "timing through the partition's views: wdet_top, both modes at every corner"
	@rm -rf $(VIEW_TIMING) && mkdir -p $(VIEW_TIMING)
	@status=0; \
	$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(TIMING_MODES),\
	$(call check_session,$(call view_environment,$(corner),$(mode)),scripts/flat_timing.tcl,$(VIEW_TIMING)/$(corner)_$(mode).log,flat timing)\
	grep -q 'paths across partition pins' $(VIEW_TIMING)/$(corner)_$(mode).log || { echo "$(corner) $(mode): no figure"; exit 1; };)) \
	exit $$status

# the check must fail on partition wires of ten times their capacitance
test-flat-timing: $(FLAT_INPUTS)
	@echo "flat timing on partition parasitics with ten times their capacitance: slow corner, func mode"
	@rm -rf $(FLAT_FAULT) && mkdir -p $(FLAT_FAULT)
	@python3 tests/signoff_checks/scale_spef.py $(FLAT_SPEF)/wdet_tap/slow.spef $(FLAT_FAULT)/wdet_tap.spef 10
	@$(call flat_environment,slow,func,slack,$(FLAT_FAULT)/wdet_tap.spef,$(FLAT_FAULT)) \
	$(call layout_to_fail,scripts/flat_timing.tcl,$(FLAT_FAULT)/slow_func.log,$(CHECK_THREADS))
	@grep -h '^flat timing' $(FLAT_FAULT)/slow_func.log
	@grep -q '^flat timing: slow func: setup wns -' $(FLAT_FAULT)/slow_func.log || { echo "flat timing: no setup miss reported"; exit 1; }
	@echo "flat timing failed on the heavy parasitics, as it must"

# utilization of standard cells and memories over the core, without the partitions at the top
UTILIZATION := $(CHECKS)/utilization
UTILIZATION_FAULT := $(CHECKS)/utilization_fault
UTILIZATION_TOLERANCE := 0.03
UTILIZATION_STAGES := floorplan spares place final
UTILIZATION_wdet_tap := 0.52
UTILIZATION_wdet_top := 0.55
PARTITION_MASTERS_wdet_tap :=
PARTITION_MASTERS_wdet_top := wdet_tap

# the target sizes the core at the floorplan, and the spare cells count in it, so only the floorplan with its
# spares is held to it, within 3 points; clock trees, repair and antenna cells add to the later figures, which are reported
utilization_environment = CHECK_LEVEL=$(1) CHECK_STAGE=$(2) CHECK_DB=$(3) CHECK_MEMORY=$(MEMORY) \
	CHECK_PARTITION_MASTERS='$(PARTITION_MASTERS_$(1))' UTILIZATION_TARGET=$(UTILIZATION_$(1)) \
	UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) UTILIZATION_JUDGED=$(if $(filter spares,$(2)),1,0)

utilization: $(foreach stage,$(UTILIZATION_STAGES),$(TAP)/$(stage).odb $(TOP)/$(stage).odb) scripts/utilization.tcl
	@echo "utilization: wdet_tap and wdet_top at the floorplan, with the spare cells, placement and final layout"
	@rm -rf $(UTILIZATION) && mkdir -p $(UTILIZATION)
	@status=0; \
	$(foreach level,wdet_tap wdet_top,$(foreach stage,$(UTILIZATION_STAGES),\
	$(call check_session,$(call utilization_environment,$(level),$(stage),$(BUILD)/$(level)/$(stage).odb),scripts/utilization.tcl,$(UTILIZATION)/$(level)_$(stage).log,utilization))) \
	exit $$status

# the check must fail on a floorplan with half its standard cells taken out
test-utilization: $(TAP)/spares.odb scripts/utilization.tcl
	@echo "utilization on a floorplan with half its standard cells removed: wdet_tap"
	@rm -rf $(UTILIZATION_FAULT) && mkdir -p $(UTILIZATION_FAULT)
	@CHECK_DB=$(TAP)/spares.odb CHECK_FAULT_DB=$(UTILIZATION_FAULT)/spares.odb \
	$(call layout,tests/signoff_checks/remove_cells.tcl,$(UTILIZATION_FAULT)/remove_cells.log,$(CHECK_THREADS))
	@$(call utilization_environment,wdet_tap,spares,$(UTILIZATION_FAULT)/spares.odb) \
	$(call layout_to_fail,scripts/utilization.tcl,$(UTILIZATION_FAULT)/check.log,$(CHECK_THREADS))
	@grep -h '^utilization' $(UTILIZATION_FAULT)/check.log
	@grep -q '^utilization: .*, outside ' $(UTILIZATION_FAULT)/check.log || { echo "utilization: no miss reported"; exit 1; }
	@echo "utilization check failed on the thinned floorplan, as it must"

# clock arrivals at every register clock pin, each level alone and flat
CLOCK_SKEW := $(CHECKS)/clock_skew
CLOCK_SKEW_FAULT := $(CHECKS)/clock_skew_fault

skew_environment = CHECK_LEVEL=$(1) CHECK_CORNER=$(2) CHECK_DB=$(3) \
	CHECK_LIBERTY='$(CELL_LIBERTY_$(2)) $(MEMORY_LIBERTY_$(2))' CHECK_SDC=constraints/$(1).func.sdc \
	CHECK_REPORT=$(CLOCK_SKEW)/$(1)_$(2).rpt FLOW_PLATFORM=$(PLATFORM)

clock-skew: $(TAP)/final.odb $(TOP)/final.odb $(FLAT_INPUTS) scripts/clock_skew.tcl
	@echo "clock skew and insertion delay: wdet_tap, wdet_top and flat, at both corners"
	@rm -rf $(CLOCK_SKEW) && mkdir -p $(CLOCK_SKEW)
	@status=0; \
	$(foreach level,wdet_tap wdet_top,$(foreach corner,$(CHECK_CORNERS),\
	$(call check_session,$(call skew_environment,$(level),$(corner),$(BUILD)/$(level)/final.odb),scripts/clock_skew.tcl,$(CLOCK_SKEW)/$(level)_$(corner).log,\(clock skew\|memory lead\)))) \
	$(foreach corner,$(CHECK_CORNERS),\
	$(call check_session,$(call flat_environment,$(corner),func,clocks,$(FLAT_SPEF)/wdet_tap/$(corner).spef,$(CLOCK_SKEW)),scripts/flat_timing.tcl,$(CLOCK_SKEW)/flat_$(corner).log,flat clock)) \
	exit $$status

# the check must fail on a partition with one register's clock pin left open
test-clock-skew: $(TAP)/final.odb scripts/clock_skew.tcl
	@echo "clock skew on a layout with one clock pin disconnected: wdet_tap, slow corner"
	@rm -rf $(CLOCK_SKEW_FAULT) && mkdir -p $(CLOCK_SKEW_FAULT)
	@CHECK_DB=$(TAP)/final.odb CHECK_FAULT_DB=$(CLOCK_SKEW_FAULT)/final.odb \
	$(call layout,tests/signoff_checks/cut_clock_pin.tcl,$(CLOCK_SKEW_FAULT)/cut_clock_pin.log,$(CHECK_THREADS))
	@grep -h '^disconnected' $(CLOCK_SKEW_FAULT)/cut_clock_pin.log
	@$(call skew_environment,wdet_tap,slow,$(CLOCK_SKEW_FAULT)/final.odb) CHECK_REPORT=$(CLOCK_SKEW_FAULT)/check.rpt \
	$(call layout_to_fail,scripts/clock_skew.tcl,$(CLOCK_SKEW_FAULT)/check.log,$(CHECK_THREADS))
	@grep -h '^clock skew' $(CLOCK_SKEW_FAULT)/check.log
	@grep -q '^clock skew: .* 1 register clock pins without a clock arrival' $(CLOCK_SKEW_FAULT)/check.log \
	  || { echo "clock skew: the open clock pin was not reported"; exit 1; }
	@echo "clock skew check failed on the open clock pin, as it must"

# the kit's TM2.bR, power straps and rings included
TM2_SPACING := $(CHECKS)/tm2_spacing
TM2_SPACING_FAULT := $(CHECKS)/tm2_spacing_fault
TM2_WIDE_UM := 5.0
TM2_SPACE_UM := 5.0
TM2_RUN_UM := 50.0

tm2_spacing = $(PYTHON_EXE) scripts/tm2_spacing.py $(1) --top $(2) --map $(PLATFORM)/sg13g2.map --layer TopMetal2 \
	--wide $(TM2_WIDE_UM) --space $(TM2_SPACE_UM) --run $(TM2_RUN_UM) --report $(3)

tm2-spacing: $(TOP)/final/wdet_top.gds $(TAP)/final/wdet_tap.gds scripts/tm2_spacing.py
	@echo "TopMetal2 spacing beside wide lines: wdet_top and wdet_tap GDS"
	@rm -rf $(TM2_SPACING) && mkdir -p $(TM2_SPACING)
	@status=0; \
	$(foreach level,wdet_top wdet_tap,$(call tm2_spacing,$(BUILD)/$(level)/final/$(level).gds,$(level),$(TM2_SPACING)/$(level).rpt) || status=1;) \
	exit $$status

# the check must find the one close pair among three legal ones
test-tm2-spacing: $(TOP)/final/wdet_top.gds scripts/tm2_spacing.py
	@echo "TopMetal2 spacing on a top GDS with planted lines"
	@rm -rf $(TM2_SPACING_FAULT) && mkdir -p $(TM2_SPACING_FAULT)
	@$(PYTHON_EXE) tests/signoff_checks/plant_tm2_lines.py $(TOP)/final/wdet_top.gds $(TM2_SPACING_FAULT)/wdet_top.gds wdet_top
	@if $(call tm2_spacing,$(TM2_SPACING_FAULT)/wdet_top.gds,wdet_top,$(TM2_SPACING_FAULT)/wdet_top.rpt); then \
	  echo "tm2 spacing passed a layout with a planted violation"; exit 1; fi
	@grep -q '^tm2 spacing: wdet_top: 1 spacing violations' $(TM2_SPACING_FAULT)/wdet_top.rpt \
	  || { echo "tm2 spacing: not exactly the planted violation"; exit 1; }
	@echo "tm2 spacing check failed on the planted pair alone, as it must"

signoff-checks: flat-timing utilization clock-skew tm2-spacing
test-signoff-checks: test-flat-timing test-utilization test-clock-skew test-tm2-spacing

.PHONY: flat-timing test-flat-timing utilization test-utilization clock-skew test-clock-skew
.PHONY: tm2-spacing test-tm2-spacing signoff-checks test-signoff-checks
