# The power targets read a finished build's netlists and parasitics and never
# remake them, so that a power run can go beside another build or read one
# that another checkout made.
POWER ?= $(BUILD)/power
POWER_CORNERS := slow typ fast
POWER_CASES := workload dense
POWER_CONFIGURATIONS := frozen eco
POWER_PARTITIONS := u_tap0 u_tap1 u_tap2 u_tap3
POWER_SCOPE := wdet_tb/dut
POWER_BENCH := tb/wdet_tb_ahb.sv tb/wdet_tb_pixels.sv tb/wdet_tb_events.sv tb/wdet_tb.sv
POWER_THREADS ?= 1

# the bench's workload, and the densest activity that a case gives
POWER_CASE_FOLDER_workload := tests/cases
POWER_CASE_FOLDER_dense := tests/power

# the two chips: frozen, and after the kit-update ECO
POWER_RTL_frozen = $(RTL)
POWER_RTL_eco = $(RTL)
POWER_TOP_NETLIST_frozen := $(TOP)/final/wdet_top.v
POWER_TOP_NETLIST_eco := $(KIT_TOP)/final/wdet_top.v
POWER_TAP_NETLIST_frozen := $(TAP)/final/wdet_tap.v
POWER_TAP_NETLIST_eco := $(KIT_TAP)/final/wdet_tap.v
POWER_TOP_SPEF_frozen := $(FLAT_SPEF)/wdet_top
POWER_TOP_SPEF_eco := $(FLAT_ECO_SPEF)/wdet_top
POWER_TAP_SPEF_frozen := $(FLAT_SPEF)/wdet_tap
POWER_TAP_SPEF_eco := $(FLAT_ECO_SPEF)/wdet_tap
POWER_LEF_frozen := $(TECH_LEF) $(CELL_LEF) $(MEMORY_LEF)
POWER_LEF_eco := $(KIT_TAP_LEF)
power_liberty_frozen = $(CELL_LIBERTY_$(1)) $(MEMORY_LIBERTY_$(1))
power_liberty_eco = $(call kit_libraries,$(1))

power_inputs = $(POWER_TOP_NETLIST_$(1)) $(POWER_TAP_NETLIST_$(1)) \
	$(foreach corner,$(POWER_CORNERS),$(POWER_TOP_SPEF_$(1))/$(corner).spef $(POWER_TAP_SPEF_$(1))/$(corner).spef)

# a missing input stops the run; make is not asked to build it
define power_require
@for file in $(1); do test -f $$file || { echo "power: $$file is missing, build it first"; exit 1; }; done
endef

# stream window of a case from the RTL bench, the window the netlist run records
# $(call power_window,CONFIGURATION,CASE,FOLDER)
define power_window
@mkdir -p $(3)
@$(call simulate_bench,wdet_tb,$(MEMORY_MODELS) $(CELL_MODELS) $(POWER_RTL_$(1)) $(POWER_BENCH),$(MODEL_DEFINES),+test=workload +cases=$(POWER_CASE_FOLDER_$(2)),$(POWER)/bench_$(1),$(3)/window.log) || true
@grep -q '^BENCH \(PASS\|FAIL\)' $(3)/window.log || { tail -n 20 $(3)/window.log; echo "power: no verdict in $(3)/window.log"; exit 1; }
@sed -n 's/^FIGURE workload_\(start\|end\)_ns \([0-9.]*\)$$/\1 \2/p' $(3)/window.log > $(3)/window.txt
@test $$(wc -l < $(3)/window.txt) -eq 2 || { echo "power: no stream window in $(3)/window.log"; exit 1; }
endef

# $(call power_activity_rule,CONFIGURATION,CASE)
define power_activity_rule
$(POWER)/$(1)/$(2)/activity.stamp: $(POWER_CASE_FOLDER_$(2))/workload/stim.hex scripts/power_saif.py
	$$(call power_require,$(POWER_TOP_NETLIST_$(1)) $(POWER_TAP_NETLIST_$(1)) $(POWER_RTL_$(1)))
	@echo "power: $(1) $(2), stream window and activity"
	$$(call power_window,$(1),$(2),$(POWER)/$(1)/$(2))
	@grep -h '^BENCH\|failures in the bench' $(POWER)/$(1)/$(2)/window.log | sed 's/^/power: $(1) $(2) RTL bench: /'
	@grep -q '^BENCH PASS' $(POWER)/$(1)/$(2)/window.log || { echo "power: the case fails on the RTL, see $(POWER)/$(1)/$(2)/window.log"; exit 1; }
	@from=$$$$(awk '$$$$1 == "start" {printf "%d", $$$$2 * 1000 + 0.5}' $(POWER)/$(1)/$(2)/window.txt); \
	to=$$$$(awk '$$$$1 == "end" {printf "%d", $$$$2 * 1000 + 0.5}' $(POWER)/$(1)/$(2)/window.txt); \
	$$(call simulate_activity,wdet_tb,$(MEMORY_MODELS) $(CELL_MODELS) $(POWER_TOP_NETLIST_$(1)) $(POWER_TAP_NETLIST_$(1)) $(POWER_BENCH),$(MODEL_DEFINES),+test=workload +cases=$(POWER_CASE_FOLDER_$(2)),$(POWER_SCOPE),$$$$from,$$$$to,$(POWER)/$(1)/$(2)/activity.saif,$(POWER)/$(1)/$(2)/simulation.log); \
	echo "power: $(1) $(2) netlist bench: $$$$($$(call simulation_errors,$(POWER)/$(1)/$(2)/simulation.log)) failures up to the window's end, $$$$from to $$$$to ps"
	@python3 scripts/power_saif.py --netlist $(POWER_TOP_NETLIST_$(1)) --netlist $(POWER_TAP_NETLIST_$(1)) --top wdet_top \
	  --scope $(POWER_SCOPE) --saif $(POWER)/$(1)/$(2)/activity.saif --out $(POWER)/$(1)/$(2)/pins.saif \
	  --held $(POWER)/$(1)/$(2)/held.saif
	@touch $$@
endef
$(foreach configuration,$(POWER_CONFIGURATIONS),$(foreach case,$(POWER_CASES),$(eval $(call power_activity_rule,$(configuration),$(case)))))

# one flat session a configuration, case and corner: $(call power_environment,CONFIGURATION,CASE,CORNER)
power_environment = POWER_LEF='$(POWER_LEF_$(1))' POWER_LIBERTY='$(call power_liberty_$(1),$(3))' \
	POWER_NETLISTS='$(POWER_TOP_NETLIST_$(1)) $(POWER_TAP_NETLIST_$(1))' POWER_TOP=wdet_top POWER_PARTITIONS='$(POWER_PARTITIONS)' \
	POWER_TOP_SPEF=$(POWER_TOP_SPEF_$(1))/$(3).spef POWER_PARTITION_SPEF=$(POWER_TAP_SPEF_$(1))/$(3).spef \
	POWER_SDC=constraints/wdet_top.func.sdc POWER_SCOPE=$(POWER_SCOPE) \
	POWER_SAIF=$(POWER)/$(1)/$(2)/pins.saif POWER_HELD_SAIF=$(POWER)/$(1)/$(2)/held.saif POWER_TABLE=$(POWER)/$(1)/$(2)/$(3).tsv

define power_corner_rule
$(POWER)/$(1)/$(2)/$(3).tsv: $(POWER)/$(1)/$(2)/activity.stamp scripts/power_corner.tcl constraints/wdet_top.func.sdc
	$$(call power_require,$(call power_inputs,$(1)) $(call power_liberty_$(1),$(3)))
	@$(call power_environment,$(1),$(2),$(3)) $$(call layout,scripts/power_corner.tcl,$(POWER)/$(1)/$(2)/$(3).log,$(POWER_THREADS))
	@grep -h '^power:' $(POWER)/$(1)/$(2)/$(3).log | sed 's/^power: /power: $(1) $(2) $(3): /'
endef
$(foreach configuration,$(POWER_CONFIGURATIONS),$(foreach case,$(POWER_CASES),$(foreach corner,$(POWER_CORNERS),\
	$(eval $(call power_corner_rule,$(configuration),$(case),$(corner))))))

POWER_TABLES := $(foreach configuration,$(POWER_CONFIGURATIONS),$(foreach case,$(POWER_CASES),$(foreach corner,$(POWER_CORNERS),\
	$(POWER)/$(configuration)/$(case)/$(corner).tsv)))

# The sign-off counts the partition's power over the whole workload run, not
# over its stream window, and from the partition alone. The same run in
# those two forms, at the typical corner of the frozen chip, ties the
# figures to it.
POWER_RUN := $(POWER)/frozen/whole_run

$(POWER_RUN)/activity.stamp: tests/cases/workload/stim.hex scripts/power_saif.py
	$(call power_require,$(POWER_TOP_NETLIST_frozen) $(POWER_TAP_NETLIST_frozen))
	@echo "power: frozen workload, whole run"
	@mkdir -p $(POWER_RUN)
	@$(call simulate_activity_run,wdet_tb,$(MEMORY_MODELS) $(CELL_MODELS) $(POWER_TOP_NETLIST_frozen) $(POWER_TAP_NETLIST_frozen) $(POWER_BENCH),$(MODEL_DEFINES),+test=workload,$(POWER_SCOPE),$(POWER_RUN)/activity.saif,$(POWER_RUN)/simulation.log)
	@grep -q '^BENCH PASS' $(POWER_RUN)/simulation.log || { tail -n 20 $(POWER_RUN)/simulation.log; echo "power: the netlist bench failed"; exit 1; }
	@grep -h '^BENCH\|^summary: simulated' $(POWER_RUN)/simulation.log | sed 's/^/power: frozen workload netlist bench: /'
	@python3 scripts/power_saif.py --netlist $(POWER_TOP_NETLIST_frozen) --netlist $(POWER_TAP_NETLIST_frozen) --top wdet_top \
	  --scope $(POWER_SCOPE) --saif $(POWER_RUN)/activity.saif --out $(POWER_RUN)/pins.saif --held $(POWER_RUN)/held.saif
	@python3 scripts/power_saif.py --netlist $(POWER_TAP_NETLIST_frozen) --top wdet_tap \
	  --scope $(POWER_SCOPE)/u_tap0 --saif $(POWER_RUN)/activity.saif --out $(POWER_RUN)/tap0_pins.saif --held $(POWER_RUN)/tap0_held.saif
	@touch $@

$(POWER_RUN)/typ.tsv: $(POWER_RUN)/activity.stamp scripts/power_corner.tcl
	$(call power_require,$(call power_inputs,frozen))
	@$(call power_environment,frozen,whole_run,typ) $(call layout,scripts/power_corner.tcl,$(POWER_RUN)/typ.log,$(POWER_THREADS))
	@grep -h '^power:' $(POWER_RUN)/typ.log | sed 's/^power: /power: frozen whole run typ: /'

$(POWER_RUN)/tap0_typ.tsv: $(POWER_RUN)/activity.stamp scripts/power_corner.tcl constraints/wdet_tap.func.sdc
	$(call power_require,$(call power_inputs,frozen))
	@$(call power_environment,frozen,whole_run,typ) POWER_NETLISTS=$(POWER_TAP_NETLIST_frozen) POWER_TOP=wdet_tap POWER_PARTITIONS= \
	  POWER_TOP_SPEF=$(POWER_TAP_SPEF_frozen)/typ.spef POWER_SDC=constraints/wdet_tap.func.sdc POWER_SCOPE=$(POWER_SCOPE)/u_tap0 \
	  POWER_SAIF=$(POWER_RUN)/tap0_pins.saif POWER_HELD_SAIF=$(POWER_RUN)/tap0_held.saif POWER_TABLE=$@ \
	  $(call layout,scripts/power_corner.tcl,$(POWER_RUN)/tap0_typ.log,$(POWER_THREADS))
	@grep -h '^power:' $(POWER_RUN)/tap0_typ.log | sed 's/^power: /power: frozen whole run typ, partition alone: /'

# tables of every configuration, case and corner
power-corners: $(POWER_TABLES) $(POWER_RUN)/typ.tsv $(POWER_RUN)/tap0_typ.tsv scripts/power_tables.py
	@python3 scripts/power_tables.py --power $(POWER) --configurations $(POWER_CONFIGURATIONS) --cases $(POWER_CASES) \
	  --corners $(POWER_CORNERS) --partitions $(POWER_PARTITIONS) \
	  $(foreach corner,$(POWER_CORNERS),--liberty $(corner)=$(CELL_LIBERTY_$(corner))) \
	  --cell-liberty $(CELL_LIBERTY_typ) $(MEMORY_LIBERTY_typ) \
	  $(foreach configuration,$(POWER_CONFIGURATIONS),--netlists $(configuration)=$(POWER_TOP_NETLIST_$(configuration)),$(POWER_TAP_NETLIST_$(configuration))) \
	  --signoff $(SIGNOFF_OUT) --out $(POWER)/power_tables.rst --summary $(POWER)/power.json

.PHONY: power-corners
