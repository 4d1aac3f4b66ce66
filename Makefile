.DEFAULT_GOAL := flow
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/flow.mk
include flow/checks.mk
include flow/signoff_checks.mk
include flow/kit.mk
include flow/pins.mk
include flow/eco_checks.mk
include flow/handoff.mk
include flow/records.mk
include flow/power.mk
include tests/unit/unit.mk

SIGNOFF_OUT := $(BUILD)/signoff

# reference model and its cases
cases:
	python3 model/gen_cases.py

model-test:
	python3 model/test_model.py

# each deliberately wrong model setting must make the model tests fail, and its log must say which
model-fault-test:
	@mkdir -p $(BUILD)
	for fault in dither clamp pd cancel_other keep_own; do \
	  if python3 model/test_model.py --break $$fault > $(BUILD)/model_break_$$fault.log 2>&1; then \
	    echo "model tests passed with --break $$fault"; exit 1; \
	  fi; \
	  grep -q '^[0-9]* passed, [1-9][0-9]* failed' $(BUILD)/model_break_$$fault.log \
	    || { echo "model tests with --break $$fault ended without a failed test"; tail -n 5 $(BUILD)/model_break_$$fault.log; exit 1; }; \
	done
	@echo "model tests fail on every planted fault"

# model checks of the class loop and the loader's handshake, outside CI
model:
	$(MAKE) -C model/murphi BUILD=$(abspath $(BUILD))/murphi

# top-level testbench: make bench TEST="NAME ..." [SEED=N] [BENCH_ARGS="+case=NAME ..."].
# bench-two-state builds it as the sign-off runs it, and START_SEED=N draws
# every register's start state there
TEST ?= workload
SEED ?= 1
BENCH_BUILD = $(BUILD)/bench
BENCH_FILES = $(MEMORY_MODELS) $(CELL_MODELS) $(RTL) $(filter-out tb/wdet_mark_tb.sv,$(sort $(wildcard tb/*.sv)))
BENCH_PROGRAM = $(BENCH_BUILD)/two_state/wdet_tb

# a run passes on BENCH PASS with exit 0; one without a verdict fails: $(call bench_verdict,LOG)
bench_verdict = grep -h '^FIGURE\|^summary: [0-9]* failures' $(1); \
	if ! grep -q '^BENCH \(PASS\|FAIL\)' $(1); then \
	  tail -n 20 $(1); echo "$$test: no verdict (exit $$result), see $(1)"; status=1; \
	elif [ $$result -eq 0 ] && grep -q '^BENCH PASS' $(1) && ! grep -q '^BENCH FAIL' $(1); then \
	  echo "$$test: BENCH PASS"; \
	else echo "$$test: BENCH FAIL (exit $$result), see $(1)"; status=1; fi

bench:
	@mkdir -p $(BENCH_BUILD)
	@status=0; \
	for test in $(TEST); do \
	  log=$(BENCH_BUILD)/$$test.log; result=0; \
	  $(call simulate_bench,wdet_tb,$(BENCH_FILES),$(MODEL_DEFINES),+test=$$test +seed=$(SEED) $(BENCH_ARGS),$(BENCH_BUILD)/four_state,$$log) \
	    || result=$$?; \
	  $(call bench_verdict,$$log); \
	done; \
	exit $$status

$(BENCH_PROGRAM): $(BENCH_FILES)
	@mkdir -p $(@D)
	@$(call build_two_state,wdet_tb,$(BENCH_FILES),$(MODEL_DEFINES),$@,$(@D)/build.log)

bench-two-state: $(BENCH_PROGRAM)
	@status=0; \
	for test in $(TEST); do \
	  log=$(BENCH_BUILD)/$$test.two_state.log; result=0; \
	  $(call run_two_state,$(BENCH_PROGRAM),+test=$$test +seed=$(SEED) $(BENCH_ARGS),$(START_SEED),$$log) || result=$$?; \
	  $(call bench_verdict,$$log); \
	done; \
	exit $$status

# the drop-mark bench: its three runs, each of which passes on BENCH PASS
# without an error; a run that ends without a verdict stops the target
MARK_BENCH_FILES = $(MEMORY_MODELS) $(CELL_MODELS) $(RTL) tb/wdet_tb_ahb.sv tb/wdet_tb_pixels.sv tb/wdet_tb_events.sv tb/wdet_mark_tb.sv
MARK_RUNS := mark mark_clear mark_reset

mark-bench:
	@rm -rf $(BENCH_BUILD)/mark && mkdir -p $(BENCH_BUILD)/mark
	@status=0; \
	for run in $(MARK_RUNS); do \
	  log=$(BENCH_BUILD)/mark_$$run.log; result=0; \
	  $(call simulate_bench,wdet_mark_tb,$(MARK_BENCH_FILES),$(MODEL_DEFINES),+test=$$run,$(BENCH_BUILD)/mark,$$log) \
	    || result=$$?; \
	  if ! grep -q '^BENCH \(PASS\|FAIL\)' $$log; then \
	    tail -n 20 $$log; echo "$$run: no verdict (exit $$result), see $$log"; exit 1; fi; \
	  grep -h '^drop mark:\|^summary: .*drop mark' $$log; \
	  if [ $$result -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q '^BENCH FAIL' $$log; then \
	    echo "$$run: BENCH PASS"; \
	  else echo "$$run: failed (exit $$result), see $$log"; status=1; fi; \
	done; \
	exit $$status

# sign-off groups that need only the sources
function-tap:
	signoff run signoff/wdet_tap.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ci_tap_function

function-top:
	signoff run signoff/wdet_top.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci_top_function

# constraints against the placed partition and the synthesized top
early-tap: $(TAP)/place.def
	signoff run signoff/wdet_tap.toml --early $(TAP)/place.def --out $(SIGNOFF_OUT)/ci_tap_early

early-top: $(TOP)/synth/wdet_top.v
	signoff run signoff/wdet_top.toml --early $(TOP)/synth/wdet_top.v --out $(SIGNOFF_OUT)/ci_top_early

# every level from its sources to GDS, the kit-update ECO of each level, the
# sign-off command on the frozen and the ECO configurations, then the
# project's own checks and the hand-off views. The frozen sign-off runs while
# the ECOs are built, and the top's ECO sign-off follows the partition's.
# Each part runs whatever an earlier one gave, and the target fails if any
# part failed
SIGNOFF_KIT := -D kit=$(KIT_UPDATE)
signoff_chain = ( status=0; $(foreach configuration,$(1),signoff run signoff/$(configuration).toml $(2) || status=1;) exit $$status )

signoff: layout
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	$(call signoff_chain,wdet_tap wdet_top) > $(SIGNOFF_OUT)/frozen.log 2>&1 & frozen=$$!; \
	$(MAKE) kit-eco > $(SIGNOFF_OUT)/kit_eco.log 2>&1 || status=1; \
	grep -h '^kit_eco:\|^kit-update\|^GDS' $(SIGNOFF_OUT)/kit_eco.log; \
	$(call signoff_chain,wdet_tap_eco wdet_top_eco,$(SIGNOFF_KIT)) > $(SIGNOFF_OUT)/eco.log 2>&1 || status=1; \
	wait $$frozen || status=1; \
	cat $(SIGNOFF_OUT)/frozen.log $(SIGNOFF_OUT)/eco.log; \
	$(MAKE) -k unit-benches mark-bench scan-sim-tap scan-sim-top xprop-top signoff-checks kit-trial \
	  scan-sim-eco-tap scan-sim-eco-top eco-checks handoff || status=1; \
	exit $$status

# the release bars on each configuration, the four side by side, since each
# level's run reads its partition's sign-off report, not its release run
release_run = signoff run signoff/$(1).toml --release $(2) --out $(SIGNOFF_OUT)/release_$(1) > $(SIGNOFF_OUT)/release_$(1).log 2>&1
RELEASE_CONFIGURATIONS := wdet_tap wdet_top wdet_tap_eco wdet_top_eco

release:
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	$(call release_run,wdet_tap) & tap=$$!; \
	$(call release_run,wdet_top) & top=$$!; \
	$(call release_run,wdet_tap_eco,$(SIGNOFF_KIT)) & tap_eco=$$!; \
	$(call release_run,wdet_top_eco,$(SIGNOFF_KIT)) & top_eco=$$!; \
	for job in $$tap $$top $$tap_eco $$top_eco; do wait $$job || status=1; done; \
	for configuration in $(RELEASE_CONFIGURATIONS); do \
	  grep -h '^SIGNOFF' $(SIGNOFF_OUT)/release_$$configuration.log || { echo "$$configuration: no verdict"; status=1; }; \
	done; \
	exit $$status

ci: model-test model-fault-test unit-benches mark-bench function-tap function-top ci-flow scan-sim-tap early-tap early-top

.PHONY: bench bench-two-state mark-bench signoff release model cases model-test model-fault-test function-tap function-top early-tap early-top ci
