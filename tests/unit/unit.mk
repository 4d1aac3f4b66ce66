# unit benches of the partition and the top, and the class loop's bench:
# each passes on exit 0 with its closing line, and a bench without one fails
UNIT_BUILD = $(BUILD)/unit
comma := ,
UNIT_TAP_SOURCES := $(patsubst ../../../%,%,$(filter ../%,$(shell cat tests/unit/tap/sources.f)))
UNIT_TAP_BENCHES := classifier compare line_store tap tap_config
UNIT_TOP_BENCHES := pixels events loader

# $(call unit_run,TOP,FILES,LOG,VERDICT)
unit_run = mkdir -p $(UNIT_BUILD)/$(1); result=0; \
	$(call simulate_bench,$(1),$(2),$(MODEL_DEFINES),+seed=1,$(UNIT_BUILD)/$(1),$(3)) || result=$$?; \
	if [ $$result -eq 0 ] && grep -q '$(4)' $(3); then echo "$(1): $$(grep -h '$(4)' $(3) | tail -n 1)"; \
	else tail -n 10 $(3); echo "$(1): failed (exit $$result), see $(3)"; status=1; fi

unit-tap:
	@status=0; \
	$(foreach bench,$(UNIT_TAP_BENCHES),$(call unit_run,tb_$(bench),$(MEMORY_MODELS) $(CELL_MODELS) $(UNIT_TAP_SOURCES) tests/unit/tap/tb_$(bench).sv,$(UNIT_BUILD)/tb_$(bench).log,^$(bench): [0-9]* passed$(comma) 0 failed$$);) \
	exit $$status

unit-top:
	@status=0; \
	$(foreach bench,$(UNIT_TOP_BENCHES),$(call unit_run,tb_$(bench),$(MEMORY_MODELS) $(CELL_MODELS) $(shell cat tests/unit/top/$(bench).f),$(UNIT_BUILD)/tb_$(bench).log,^UNIT PASS$$);) \
	exit $$status

unit-class-loop:
	$(MAKE) -C tests/unit/class_loop BUILD=$(abspath $(UNIT_BUILD))/class_loop

unit-benches: unit-tap unit-top unit-class-loop

.PHONY: unit-tap unit-top unit-class-loop unit-benches
