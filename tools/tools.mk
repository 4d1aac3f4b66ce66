SYNTHESIS_THREADS ?= 4
LAYOUT_THREADS ?= 4
PLACEMENT_THREADS ?= 8
ROUTING_THREADS ?= 8

# synthesis: $(call synthesize,LOG)
synthesize = gatesyn tools/synth.tcl > $(1) 2>&1 || { tail -n 20 $(1); exit 1; }

# layout session: $(call layout,SCRIPT,LOG,THREADS)
layout = laypnr -no_init -no_splash -threads $(3) -exit $(1) > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }

# layout session whose failure is the expected outcome: $(call layout_to_fail,SCRIPT,LOG,THREADS)
layout_to_fail = laypnr -no_init -no_splash -threads $(3) -exit $(1) > $(2) 2>&1 && exit 1 || true

tool-versions:
	@gatesyn --version
	@laypnr --version
	@poppy --version
	@eqcheck --version
	@verilator --version

.PHONY: tool-versions

# equivalence with the RTL
EQUIVALENCE_THREADS := 4
EQUIVALENCE_BUDGET_S := 300
EQUIVALENCE = $(BUILD)/equiv
EQUIVALENCE_LIBERTY = $(CELL_LIBERTY_slow) $(MEMORY_LIBERTY_slow)

# reference from the RTL: $(call equivalence_reference,TOP,FOLDER,OPTIONS)
equivalence_reference = gatesyn ref --top $(1) $(foreach library,$(EQUIVALENCE_LIBERTY),--lib $(library)) $(3) \
	--threads $(EQUIVALENCE_THREADS) -o $(2)/in/ref.v --findings $(2)/in/ref.findings $(RTL) > $(2)/ref.log 2>&1 \
	|| { tail -n 20 $(2)/ref.log; exit 1; }

# job file from its template: $(call equivalence_job,TEMPLATE,FOLDER)
equivalence_job = libraries=$$(printf "'%s', " $(EQUIVALENCE_LIBERTY)) && \
	sed -e "s|@LIBERTY@|$${libraries%, }|" -e 's|@THREADS@|$(EQUIVALENCE_THREADS)|' -e 's|@BUDGET@|$(EQUIVALENCE_BUDGET_S)|' \
	$(1) > $(2)/job.yaml

# the checker refuses a path through a symbolic link, so it runs in the resolved folder: $(call equivalence_run,FOLDER)
equivalence_run = (cd $(1) && cd "$$(pwd -P)" && exec eqcheck --config job.yaml > eqcheck.out 2>&1)

# only exit 0 is a proof; 2 is no answer: $(call equivalence_check,FOLDER)
equivalence_check = status=0; $(call equivalence_run,$(1)) || status=$$?; \
	sed -n 's/^.*Verdict: //p' $(1)/eqcheck.out; \
	test $$status -eq 0 || { echo "equivalence check: exit $$status, see $(1)/eqcheck.log"; exit 1; }

# partition inputs, with the scan outputs taken off both sides: $(call equivalence_tap_inputs,FOLDER)
define equivalence_tap_inputs
@rm -rf $(1) && mkdir -p $(1)/in
@$(call equivalence_reference,wdet_tap,$(1),--remove-port scan_out)
@python3 tests/equiv/remove_ports.py $(TAP)/place.v $(1)/in/net.v scan_out
@cp -r $(TAP)/synth/stages $(1)/in/stages
@$(call equivalence_job,tools/equiv_tap.yaml,$(1))
endef

equiv-tap:
	@echo "equivalence: wdet_tap placed netlist against the RTL"
	$(call equivalence_tap_inputs,$(EQUIVALENCE)/tap)
	@$(call equivalence_check,$(EQUIVALENCE)/tap)

equiv-top:
	@echo "equivalence: wdet_top synthesized netlist against the RTL, wdet_tap at its pins"
	@rm -rf $(EQUIVALENCE)/top && mkdir -p $(EQUIVALENCE)/top/in
	@$(call equivalence_reference,wdet_top,$(EQUIVALENCE)/top,--blackbox wdet_tap)
	@cp $(TOP)/synth/wdet_top.v $(EQUIVALENCE)/top/in/net.v
	@$(call equivalence_job,tools/equiv_top.yaml,$(EQUIVALENCE)/top)
	@$(call equivalence_check,$(EQUIVALENCE)/top)

# the check must find one changed gate; a run without a verdict does not count
test-equiv-fault:
	@echo "equivalence on a netlist with a planted fault: wdet_tap"
	$(call equivalence_tap_inputs,$(EQUIVALENCE)/tap_fault)
	@python3 tests/equiv/plant_fault.py $(EQUIVALENCE)/tap_fault/in/net.v $(EQUIVALENCE)/tap_fault/in/net.v
	@status=0; $(call equivalence_run,$(EQUIVALENCE)/tap_fault) || status=$$?; \
	sed -n 's/^.*\(suspect: \|Verdict: \)/\1/p' $(EQUIVALENCE)/tap_fault/eqcheck.out; \
	case $$status in \
	  1) echo "equivalence check failed on the planted fault, as it must" ;; \
	  0) echo "equivalence check passed a netlist with a planted fault"; exit 1 ;; \
	  *) echo "equivalence check gave no verdict on the planted fault: exit $$status"; exit 1 ;; \
	esac

.PHONY: equiv-tap equiv-top test-equiv-fault

# the kit-update ECO's netlist against the frozen one: $(call equivalence_eco_inputs,FROZEN,ECO,TEMPLATE,FOLDER)
define equivalence_eco_inputs
@rm -rf $(4) && mkdir -p $(4)/in
@cp $(1) $(4)/in/frozen.v
@cp $(2) $(4)/in/eco.v
@$(call equivalence_job,$(3),$(4))
endef

equiv-eco-tap:
	@echo "equivalence: wdet_tap after the kit-update ECO against the frozen netlist"
	$(call equivalence_eco_inputs,$(TAP)/final/wdet_tap.v,$(KIT_TAP)/final/wdet_tap.v,tools/equiv_eco_tap.yaml,$(EQUIVALENCE)/eco_tap)
	@$(call equivalence_check,$(EQUIVALENCE)/eco_tap)

# the partition is a box, read from its frozen timing view
equiv-eco-top:
	@echo "equivalence: wdet_top after the kit-update ECO against the frozen netlist, wdet_tap at its pins"
	$(call equivalence_eco_inputs,$(TOP)/final/wdet_top.v,$(KIT_TOP)/final/wdet_top.v,tools/equiv_eco_top.yaml,$(EQUIVALENCE)/eco_top)
	@cp $(TAP_ABSTRACT)/wdet_tap_slow.lib $(EQUIVALENCE)/eco_top/in/wdet_tap.lib
	@$(call equivalence_check,$(EQUIVALENCE)/eco_top)

# a planted fault must end in exit 1; a run without a verdict does not count: $(call equivalence_fault_check,FOLDER)
equivalence_fault_check = status=0; $(call equivalence_run,$(1)) || status=$$?; \
	sed -n 's/^.*\(suspect: \|Verdict: \)/\1/p' $(1)/eqcheck.out; \
	case $$status in \
	  1) echo "equivalence check failed on the planted fault, as it must" ;; \
	  0) echo "equivalence check passed an ECO netlist with a planted fault"; exit 1 ;; \
	  *) echo "equivalence check gave no verdict on the planted fault: exit $$status"; exit 1 ;; \
	esac

test-equiv-eco-fault:
	@echo "equivalence on ECO netlists with a planted fault: wdet_tap"
	$(call equivalence_eco_inputs,$(TAP)/final/wdet_tap.v,$(KIT_TAP)/final/wdet_tap.v,tools/equiv_eco_tap.yaml,$(EQUIVALENCE)/eco_tap_fault)
	@python3 tests/equiv/plant_fault.py $(EQUIVALENCE)/eco_tap_fault/in/eco.v $(EQUIVALENCE)/eco_tap_fault/in/eco.v
	@$(call equivalence_fault_check,$(EQUIVALENCE)/eco_tap_fault)
	@echo "equivalence on ECO netlists with a planted fault: wdet_top"
	$(call equivalence_eco_inputs,$(TOP)/final/wdet_top.v,$(KIT_TOP)/final/wdet_top.v,tools/equiv_eco_top.yaml,$(EQUIVALENCE)/eco_top_fault)
	@cp $(TAP_ABSTRACT)/wdet_tap_slow.lib $(EQUIVALENCE)/eco_top_fault/in/wdet_tap.lib
	@python3 tests/equiv/plant_fault.py $(EQUIVALENCE)/eco_top_fault/in/eco.v $(EQUIVALENCE)/eco_top_fault/in/eco.v
	@$(call equivalence_fault_check,$(EQUIVALENCE)/eco_top_fault)

.PHONY: equiv-eco-tap equiv-eco-top test-equiv-eco-fault

# simulator
SIMULATION_THREADS ?= 4

# four-state run of a netlist bench, timing off: $(call simulate_netlist,TOP,FILES,INCLUDE_DIRS,DEFINES,LOG)
simulate_netlist = poppy sim -nospecify --threads $(SIMULATION_THREADS) --top $(1) \
	$(addprefix +incdir+,$(3)) $(addprefix +define+,$(4)) $(2) > $(5) 2>&1

# four-state run of an RTL bench, the build kept in FOLDER for the next run: $(call simulate_bench,TOP,FILES,DEFINES,PLUSARGS,FOLDER,LOG,PARAMETERS)
simulate_bench = poppy sim --threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS) --error-exit 1 \
	--timescale 1ns/1ps --cache $(5) --top $(1) $(addprefix -G,$(7)) $(addprefix +define+,$(3)) $(2) $(4) > $(6) 2>&1

# two-state build of an RTL bench in the sign-off's simulator: $(call build_two_state,TOP,FILES,DEFINES,PROGRAM,LOG)
build_two_state = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --x-initial unique -j $(SIMULATION_THREADS) \
	--top-module $(1) $(addprefix -D,$(3)) -Mdir $(dir $(4)) -o $(notdir $(4)) $(2) > $(5) 2>&1 || { tail -n 20 $(5); exit 1; }

# without an error limit Verilator stops at the first $error, before the bench's summary and verdict;
# a start seed draws every register's start state: $(call run_two_state,PROGRAM,PLUSARGS,START_SEED,LOG)
run_two_state = $(1) +verilator+error+limit+1000 $(if $(3),+verilator+rand+reset+2 +verilator+seed+$(3)) $(2) > $(4) 2>&1

# netlist bench, timing off, that records the activity under SCOPE from FROM_PS
# and is stopped at TO_PS; a run that ends elsewhere fails:
# $(call simulate_activity,TOP,FILES,DEFINES,PLUSARGS,SCOPE,FROM_PS,TO_PS,SAIF,LOG)
simulate_activity = poppy sim -nospecify --threads $(SIMULATION_THREADS) --timescale 1ns/1ps --top $(1) \
	$(addprefix +define+,$(3)) $(2) $(4) --activity $(8) --activity-scope $(subst /,.,$(5)) --activity-from $(6) -timeout $(7) \
	--status $(9).status --status-ended > $(9) 2>&1; \
	grep -q "^timeout " $(9).status || { tail -n 20 $(9); echo "$(9): the run was not stopped at $(7) ps"; exit 1; }

# the same over the whole run, to its end: $(call simulate_activity_run,TOP,FILES,DEFINES,PLUSARGS,SCOPE,SAIF,LOG)
simulate_activity_run = poppy sim -nospecify --threads $(SIMULATION_THREADS) --timescale 1ns/1ps --top $(1) \
	$(addprefix +define+,$(3)) $(2) $(4) --activity $(6) --activity-scope $(subst /,.,$(5)) --activity-from 0 \
	--status $(7).status --status-ended > $(7) 2>&1; \
	grep -q '^finish ' $(7).status || { tail -n 20 $(7); echo "$(7): the run did not finish"; exit 1; }

# failures that the bench reported through the simulator: $(call simulation_errors,LOG)
simulation_errors = grep -c '^ERROR:' $(1)
