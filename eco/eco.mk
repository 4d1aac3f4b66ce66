MECO := $(BUILD)/meco
MECO_PATCH := eco/event_fifo_drop_mark.patch

# the base's sources with the metal-only ECO's change, and the cases that the
# changed generator gives. The patch must apply exactly: a hunk that needs an
# offset or fuzz means that the base has moved under it, so the target fails.
# The copy is made again only when the content of the base or the patch
# changes, so that synthesis of the copy follows its content too.
MECO_SOURCE_FILES = $(MECO_PATCH) $(sort $(shell find rtl model tb tests/cases -type f -not -name '*.pyc'))
MECO_RTL := $(patsubst rtl/%,$(MECO)/rtl/%,$(RTL))

$(MECO)/sources.stamp: FORCE
	$(call write_stamp,$(MECO_SOURCE_FILES))

$(MECO)/patched.stamp: $(MECO)/sources.stamp
	@rm -rf $(MECO)/rtl $(MECO)/model $(MECO)/tb $(MECO)/tests
	@mkdir -p $(MECO)/tests
	@cp -r rtl model tb $(MECO)/
	@cp -r tests/cases $(MECO)/tests/
	@patch -d $(MECO) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -i $(abspath $(MECO_PATCH)) \
	  > $(MECO)/patch.log 2>&1 || { cat $(MECO)/patch.log; echo "$(MECO_PATCH) does not apply"; exit 1; }
	@if grep -q '^Hunk' $(MECO)/patch.log; then cat $(MECO)/patch.log; echo "$(MECO_PATCH) does not apply exactly"; exit 1; fi
	@echo "$(MECO_PATCH) applied in $(MECO)"
	@cd $(MECO) && python3 model/gen_cases.py > cases.log
	@echo "cases generated in $(MECO)/tests/cases"
	@touch $@

$(MECO_RTL): $(MECO)/patched.stamp ;

meco-sources: $(MECO)/patched.stamp

meco-model-test: meco-sources
	cd $(MECO) && python3 model/test_model.py

# the drop-mark bench on the changed top: the case against the model, the
# same with CLEAR written while the mark is pending, and a pixel reset then
MECO_MARK_BENCH := $(MECO)/tb/wdet_tb_ahb.sv $(MECO)/tb/wdet_tb_pixels.sv $(MECO)/tb/wdet_tb_events.sv eco/wdet_mark_tb.sv
MECO_MARK_FILES := $(MEMORY_MODELS) $(CELL_MODELS) $(MECO)/rtl/*.sv $(MECO_MARK_BENCH)
MECO_MARK_RUNS := mark mark_clear mark_reset

# a run passes on BENCH PASS with exit 0, and one without a verdict stops the target
meco-mark: meco-sources
	@rm -rf $(MECO)/mark_bench && mkdir -p $(MECO)/mark_bench
	@status=0; \
	for run in $(MECO_MARK_RUNS); do \
	  log=$(MECO)/mark_$$run.log; result=0; \
	  $(call simulate_bench,wdet_mark_tb,$(MECO_MARK_FILES),$(MODEL_DEFINES),+test=$$run +cases=$(MECO)/tests/cases,$(MECO)/mark_bench,$$log) \
	    || result=$$?; \
	  if ! grep -q '^BENCH \(PASS\|FAIL\)' $$log; then \
	    tail -n 20 $$log; echo "$$run: no verdict (exit $$result), see $$log"; exit 1; fi; \
	  grep -h '^drop mark:\|^summary: .*drop mark' $$log; \
	  if [ $$result -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "$$run: BENCH PASS"; \
	  else echo "$$run: failed (exit $$result), see $$log"; status=1; fi; \
	done; \
	exit $$status

.PHONY: meco-sources meco-model-test meco-mark
