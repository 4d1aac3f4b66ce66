# the top's floorplan reads its pins from the committed pin file, which the generator writes from the placement by query
TOP_PIN_FILE := constraints/wdet_top.pins.csv
PIN_FILE_DIR := $(BUILD)/pin_file
GENERATED_PIN_FILE := $(PIN_FILE_DIR)/wdet_top.pins.csv

$(PIN_FILE_DIR)/pin_file.stamp: $(TOP)/synth/wdet_top.v FORCE
	$(call write_stamp,$< $(TOP_SDC_FUNC) $(TOP_SDC_LAYOUT) $(TOP_LIBERTY_slow) $(TOP_SCRIPTS) $(TAP_ABSTRACT)/wdet_tap.lef flow/wdet_top/floorplan.tcl scripts/pin_file.tcl)

# the generator runs the floorplan script up to its pins, so its session writes into its own folder
$(GENERATED_PIN_FILE): $(PIN_FILE_DIR)/pin_file.stamp
	@echo "pin file: wdet_top"
	@$(TOP_ENV) FLOW_RESULTS=$(PIN_FILE_DIR) PIN_FILE=$@ $(call layout,scripts/pin_file.tcl,$(PIN_FILE_DIR)/pin_file.log,$(LAYOUT_THREADS))

# the committed file against a generated one: $(call compare_pin_file,COMMITTED,GENERATED,DIFF)
compare_pin_file = diff $(1) $(2) > $(3) || { head -n 20 $(3); \
	echo "pin file: $(1) differs from the generated $(2); make update-pin-file takes the generated one if the change is meant"; exit 1; }

check-pin-file: $(GENERATED_PIN_FILE)
	@$(call compare_pin_file,$(TOP_PIN_FILE),$<,$(PIN_FILE_DIR)/check.diff)
	@echo "pin file: $(TOP_PIN_FILE) matches the generator"

update-pin-file: $(GENERATED_PIN_FILE)
	cp $< $(TOP_PIN_FILE)

PIN_FILE_FAULTS := $(PIN_FILE_DIR)/faults

# the check must fail on a committed file with one pin moved by a track
test-pin-file-check: $(GENERATED_PIN_FILE)
	@echo "pin file check on a file with one pin moved"
	@mkdir -p $(PIN_FILE_FAULTS)
	@python3 tests/flow/bad_pin_file.py $(TOP_PIN_FILE) $(PIN_FILE_FAULTS)/moved.pins.csv 'shift:ref_pix[40]:x_um:0.48'
	@if ($(call compare_pin_file,$(PIN_FILE_FAULTS)/moved.pins.csv,$<,$(PIN_FILE_FAULTS)/moved.diff)); then \
	  echo "pin file check passed a moved pin"; exit 1; \
	fi
	@grep -q '^< ref_pix\[40\],' $(PIN_FILE_FAULTS)/moved.diff || { echo "the moved pin is not in the difference"; exit 1; }
	@echo "pin file check failed on the moved pin, as it must"

# the floorplan must refuse a pin file that misses a port, names one the design lacks, lists one twice,
# puts one off its edge or off the database grid, or holds a line that it cannot read
test-pin-file-read: $(TOP)/synth/wdet_top.v
	@echo "floorplan on broken pin files: wdet_top"
	@rm -rf $(PIN_FILE_FAULTS)/read && mkdir -p $(PIN_FILE_FAULTS)/read/faults $(PIN_FILE_FAULTS)/read/unreadable
	@python3 tests/flow/bad_pin_file.py $(TOP_PIN_FILE) $(PIN_FILE_FAULTS)/read/faults.pins.csv \
	  'drop:scan_out[3]' 'copy:hclk:test_pix[80]' 'copy:evt_valid:evt_valid' 'shift:evt_ready:y_um:1' \
	  'set:hwrite:edge:east' 'shift:evt_data[41]:x_um:0.0005'
	@$(TOP_ENV) FLOW_RESULTS=$(PIN_FILE_FAULTS)/read/faults FLOW_PIN_FILE=$(PIN_FILE_FAULTS)/read/faults.pins.csv \
	$(call layout_to_fail,flow/wdet_top/floorplan.tcl,$(PIN_FILE_FAULTS)/read/faults.log,$(LAYOUT_THREADS))
	@python3 tests/flow/bad_pin_file.py $(TOP_PIN_FILE) $(PIN_FILE_FAULTS)/read/unreadable.pins.csv 'set:ref_pix[7]:width_um:1.64um'
	@$(TOP_ENV) FLOW_RESULTS=$(PIN_FILE_FAULTS)/read/unreadable FLOW_PIN_FILE=$(PIN_FILE_FAULTS)/read/unreadable.pins.csv \
	$(call layout_to_fail,flow/wdet_top/floorplan.tcl,$(PIN_FILE_FAULTS)/read/unreadable.log,$(LAYOUT_THREADS))
	@cat $(PIN_FILE_FAULTS)/read/faults.log $(PIN_FILE_FAULTS)/read/unreadable.log > $(PIN_FILE_FAULTS)/read/all.log
	@while read -r line; do grep -qF "$$line" $(PIN_FILE_FAULTS)/read/all.log || { echo "not reported: $$line"; exit 1; }; done < tests/flow/bad_pin_file.expected
	@echo "floorplan refused every broken pin file, as it must"

# the generator must refuse pins that the file cannot give back exactly
test-pin-file-write: $(TOP)/synth/wdet_top.v
	@echo "pin file from broken pin shapes: wdet_top"
	@rm -rf $(PIN_FILE_FAULTS)/write && mkdir -p $(PIN_FILE_FAULTS)/write
	@$(TOP_ENV) FLOW_RESULTS=$(PIN_FILE_FAULTS)/write PIN_FILE=$(PIN_FILE_FAULTS)/write/wdet_top.pins.csv \
	PIN_FILE_EDIT=tests/flow/bad_pin_shapes.tcl $(call layout_to_fail,scripts/pin_file.tcl,$(PIN_FILE_FAULTS)/write/pin_file.log,$(LAYOUT_THREADS))
	@test ! -e $(PIN_FILE_FAULTS)/write/wdet_top.pins.csv || { echo "the generator wrote a pin file from broken shapes"; exit 1; }
	@while read -r line; do grep -qF "$$line" $(PIN_FILE_FAULTS)/write/pin_file.log || { echo "not reported: $$line"; exit 1; }; done < tests/flow/bad_pin_shapes.expected
	@echo "generator refused the broken pin shapes, as it must"

ci-flow: test-pin-file-check test-pin-file-read test-pin-file-write

.PHONY: check-pin-file update-pin-file test-pin-file-check test-pin-file-read test-pin-file-write
