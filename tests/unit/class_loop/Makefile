PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(HERE)/../../../build/unit/class_loop
SEEDS ?= 1 2 3 4
INTERVALS := 1 2
SOURCES := $(shell sed -n 's|^\.\./|$(HERE)/../|p' $(HERE)/sources.f)
FILES := $(SOURCES) $(HERE)/tb_class_loop.sv $(CELL_MODELS)
RUNS := $(abspath $(BUILD))

.DEFAULT_GOAL := all
include $(HERE)/../../../tools/tools.mk

# one run in the folder of its UPDATE_INTERVAL, which passes on exit 0 with the bench's closing line:
# $(call class_loop_run,INTERVAL,PLUSARGS,LOG)
class_loop_run = mkdir -p $(RUNS)/interval$(1) && cd $(RUNS)/interval$(1) && \
	{ $(call simulate_bench,tb_class_loop,$(FILES),FUNCTIONAL,$(2),cache,$(3),UPDATE_INTERVAL=$(1)) \
	  && grep -q "^class loop bench passed, UPDATE_INTERVAL $(1)$$" $(3); } \
	|| { tail -n 20 $(3); echo "class loop bench failed, see $(RUNS)/interval$(1)/$(3)"; exit 1; }

.PHONY: all run compare clean

all: run compare

# self-checking runs with configuration accesses and a pixel reset in traffic
run:
	@set -e; for interval in $(INTERVALS); do for seed in $(SEEDS); do \
	  $(call class_loop_run,$$interval,+seed=$$seed,run$$seed.log); \
	  echo "UPDATE_INTERVAL $$interval seed $$seed: $$(grep '^pixels scored' run$$seed.log)"; \
	done; done

# pixel traffic alone, scores and flags against the reference model
compare:
	@set -e; for interval in $(INTERVALS); do for seed in $(SEEDS); do \
	  rm -f $(RUNS)/interval$$interval/class_loop_trace.txt; \
	  $(call class_loop_run,$$interval,+seed=$$seed +pixels_only +trace,compare$$seed.log); \
	  result=$$(python3 $(HERE)/compare_model.py class_loop_trace.txt $$interval) \
	    || { echo "$$result"; echo "class loop trace of UPDATE_INTERVAL $$interval seed $$seed differs from the model"; exit 1; }; \
	  echo "UPDATE_INTERVAL $$interval seed $$seed: $$result"; \
	done; done

clean:
	rm -rf $(BUILD)
