PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(HERE)/../../../build/unit/class_loop
SEEDS ?= 1 2 3 4
INTERVALS := 1 2
SOURCES := $(shell sed -n 's|^\.\./|$(HERE)/../|p' $(HERE)/sources.f)

.PHONY: all run compare clean

all: run compare

$(BUILD)/interval%/tb: $(HERE)/tb_class_loop.sv $(HERE)/sources.f $(SOURCES)
	mkdir -p $(dir $@)
	cd $(HERE) && verilator --binary --timing -Wno-fatal --top tb_class_loop -GUPDATE_INTERVAL=$* \
	  -f sources.f tb_class_loop.sv $(CELL_MODELS) --Mdir $(dir $@) -o tb > $(dir $@)build.log

# self-checking runs with configuration accesses and a pixel reset in traffic
run: $(foreach interval,$(INTERVALS),$(BUILD)/interval$(interval)/tb)
	set -e; for interval in $(INTERVALS); do for seed in $(SEEDS); do \
	  (cd $(BUILD)/interval$$interval && ./tb +seed=$$seed); done; done

# pixel traffic alone, scores and flags against the reference model
compare: $(foreach interval,$(INTERVALS),$(BUILD)/interval$(interval)/tb)
	set -e; for interval in $(INTERVALS); do for seed in $(SEEDS); do \
	  (cd $(BUILD)/interval$$interval && ./tb +seed=$$seed +pixels_only +trace \
	   && python3 $(HERE)/compare_model.py class_loop_trace.txt $$interval); done; done

clean:
	rm -rf $(BUILD)
