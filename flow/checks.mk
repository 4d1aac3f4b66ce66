CHECKS := $(BUILD)/checks
NETLISTS := $(CHECKS)/netlists

CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
MEMORY_MODELS := $(KIT)/sg13g2_sram/verilog/$(MEMORY).v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
# the memory model behaves only with this define
MODEL_DEFINES := FUNCTIONAL
TRACE_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT)/sg13g2_sram/verilog/$(MEMORY).v

TAP_NETLIST := $(TAP)/place.v
TOP_NETLIST := $(NETLISTS)/wdet_top.v
TOP_NETLISTS := $(TOP_NETLIST) $(TAP_NETLIST)
TOP_PARTITIONS := u_tap0,u_tap1,u_tap2,u_tap3

# the top's netlist with its stitched chains, from the placed layout
$(TOP_NETLIST): $(TOP)/place.odb
	@mkdir -p $(@D)
	@CHECK_DB=$< CHECK_NETLIST=$@ $(call layout,scripts/write_netlist.tcl,$(@:.v=.log),1)

# chains traced in the netlist: $(call trace_chains,FOLDER,TOP,NETLISTS,CLOCK_PLAN,OPTIONS)
trace_chains = python3 scripts/scan_chains.py $(addprefix --cells ,$(TRACE_MODELS)) $(addprefix --netlist ,$(3)) \
	--top $(2) --clocks $(4) $(5) --report $(1)/chains.rpt --include $(1)/scan_chains.svh

# netlist bench with the cell and memory models: $(call netlist_bench,BENCH,FILES,INCLUDE_DIR,LOG)
netlist_bench = $(call simulate_netlist,$(1),$(2) $(CELL_MODELS) $(MEMORY_MODELS),$(3),$(MODEL_DEFINES),$(4))

SCAN_BENCH_FILES := tests/scan/scan_chain_check.sv
XPROP_BENCH_FILES := tests/xprop/wdet_top_xprop_tb.sv tb/wdet_tb_ahb.sv tb/wdet_tb_pixels.sv

# a run passes only on the bench's own closing line
SCAN_PASS := ^scan shift: [0-9]* chains, 0 wrong
SCAN_FAIL := ^scan shift: [0-9]* chains, [1-9][0-9]* wrong
XPROP_PASS := ^xprop: .* 0 with an unknown control output, 0 wrong reads
XPROP_FAIL := ^xprop: .* [1-9][0-9]* with an unknown control output

# scan shift through every chain: $(call scan_shift,FOLDER,LEVEL,NETLISTS,OPTIONS)
define scan_shift
@rm -rf $(1) && mkdir -p $(1)
@$(call trace_chains,$(1),$(2),$(3),tests/scan/$(2).clocks,$(4)) > $(1)/trace.log || { cat $(1)/trace.log; exit 1; }
@grep '^chain' $(1)/chains.rpt
@$(call netlist_bench,$(2)_scan_tb,tests/scan/$(2)_scan_tb.sv $(SCAN_BENCH_FILES) $(3),$(1),$(1)/shift.log) || { tail -n 20 $(1)/shift.log; exit 1; }
@grep -q '$(SCAN_PASS)' $(1)/shift.log || { echo "scan shift: no verdict in $(1)/shift.log"; exit 1; }
@grep '^scan shift' $(1)/shift.log
endef

scan-sim-tap: $(TAP_NETLIST)
	@echo "scan shift: wdet_tap placed netlist"
	$(call scan_shift,$(CHECKS)/scan_tap,wdet_tap,$(TAP_NETLIST))

scan-sim-top: $(TOP_NETLISTS)
	@echo "scan shift: wdet_top placed netlist with the placed wdet_tap netlist"
	$(call scan_shift,$(CHECKS)/scan_top,wdet_top,$(TOP_NETLISTS),--partitions $(TOP_PARTITIONS))

# each planted fault must make the shift fail against the good chains; the tracer must also refuse
# those it can see, while a clock gate's test enable tied low is for the shift alone to find, and
# the rules of clocks and chain ends are for the tracer alone
SCAN_FAULTS := cut:refused swap:refused flop-enable:refused gate-enable:accepted
SCAN_FAULT_DIR := $(CHECKS)/scan_fault

test-scan-sim-fault: $(TOP_NETLISTS)
	@echo "scan shift on netlists with planted faults: wdet_tap"
	@rm -rf $(SCAN_FAULT_DIR) && mkdir -p $(SCAN_FAULT_DIR)
	@$(call trace_chains,$(SCAN_FAULT_DIR),wdet_tap,$(TAP_NETLIST),tests/scan/wdet_tap.clocks) > $(SCAN_FAULT_DIR)/trace.log \
	  || { cat $(SCAN_FAULT_DIR)/trace.log; exit 1; }
	@for entry in $(SCAN_FAULTS); do \
	  fault=$${entry%%:*}; expected=$${entry#*:}; folder=$(SCAN_FAULT_DIR)/$$fault; \
	  mkdir -p $$folder; \
	  python3 tests/scan/break_chain.py $(TAP_NETLIST) $$folder/wdet_tap.v $$fault || exit 1; \
	  if $(call trace_chains,$$folder,wdet_tap,$$folder/wdet_tap.v,tests/scan/wdet_tap.clocks) > $$folder/trace.log; \
	  then traced=accepted; else traced=refused; fi; \
	  echo "$$fault: tracer $$traced it: $$(grep -m 1 '^scan chains' $$folder/trace.log)"; \
	  test $$traced = $$expected || { echo "$$fault: the tracer should have $$expected it"; exit 1; }; \
	  if $(call netlist_bench,wdet_tap_scan_tb,tests/scan/wdet_tap_scan_tb.sv $(SCAN_BENCH_FILES) $$folder/wdet_tap.v,$(SCAN_FAULT_DIR),$$folder/shift.log); \
	  then echo "$$fault: scan shift passed a netlist with a planted fault"; exit 1; fi; \
	  grep -q '$(SCAN_FAIL)' $$folder/shift.log || { echo "$$fault: scan shift ended without a verdict, see $$folder/shift.log"; exit 1; }; \
	  echo "$$fault: $$(grep '^scan shift' $$folder/shift.log)"; \
	done
	@echo "scan shift failed on every planted fault, as it must"
	@echo "scan chain rules on netlists with planted faults: wdet_top"
	@while read -r fault message; do \
	  folder=$(SCAN_FAULT_DIR)/top_$$fault; \
	  mkdir -p $$folder; \
	  python3 tests/scan/break_chain.py $(TOP_NETLIST) $$folder/wdet_top.v $$fault || exit 1; \
	  if $(call trace_chains,$$folder,wdet_top,$(TAP_NETLIST) $$folder/wdet_top.v,tests/scan/wdet_top.clocks,--partitions $(TOP_PARTITIONS)) > $$folder/trace.log; \
	  then echo "$$fault: the tracer accepted a netlist with a planted fault"; exit 1; fi; \
	  grep -m 1 "^scan chains: .*$$message" $$folder/trace.log || { echo "$$fault: not reported: $$message"; exit 1; }; \
	done < tests/scan/wdet_top_trace_faults.expected
	@echo "the tracer refused every planted fault, as it must"

# four-state run from an unknown start through both resets, idle pins and one line
xprop-top: $(TOP_NETLISTS)
	@echo "unknown values after reset: wdet_top placed netlist with the placed wdet_tap netlist"
	@rm -rf $(CHECKS)/xprop_top && mkdir -p $(CHECKS)/xprop_top
	@$(call netlist_bench,wdet_top_xprop_tb,$(XPROP_BENCH_FILES) $(TOP_NETLISTS),,$(CHECKS)/xprop_top/run.log) \
	  || { tail -n 20 $(CHECKS)/xprop_top/run.log; exit 1; }
	@grep -q '$(XPROP_PASS)' $(CHECKS)/xprop_top/run.log || { echo "xprop: no verdict in $(CHECKS)/xprop_top/run.log"; exit 1; }
	@grep '^xprop' $(CHECKS)/xprop_top/run.log

XPROP_FAULT_DIR := $(CHECKS)/xprop_fault

test-xprop-fault: $(TOP_NETLISTS)
	@echo "unknown values after reset on a netlist with a planted fault: wdet_top"
	@rm -rf $(XPROP_FAULT_DIR) && mkdir -p $(XPROP_FAULT_DIR)
	@python3 tests/xprop/remove_reset.py $(TOP_NETLIST) $(XPROP_FAULT_DIR)/wdet_top.v
	@if $(call netlist_bench,wdet_top_xprop_tb,$(XPROP_BENCH_FILES) $(XPROP_FAULT_DIR)/wdet_top.v $(TAP_NETLIST),,$(XPROP_FAULT_DIR)/run.log); \
	then echo "xprop check passed a netlist with a planted fault"; exit 1; fi
	@grep -q '$(XPROP_FAIL)' $(XPROP_FAULT_DIR)/run.log || { echo "xprop: no verdict in $(XPROP_FAULT_DIR)/run.log"; exit 1; }
	@grep '^xprop' $(XPROP_FAULT_DIR)/run.log
	@echo "xprop check failed on the planted fault, as it must"

.PHONY: scan-sim-tap scan-sim-top test-scan-sim-fault xprop-top test-xprop-fault
