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

SIGNOFF_OUT := $(BUILD)/signoff

# reference model and its cases
cases:
	python3 model/gen_cases.py

model-test:
	python3 model/test_model.py

# each deliberately wrong model setting must make the model tests fail
model-fault-test:
	for fault in dither clamp pd; do \
	  if python3 model/test_model.py --break $$fault > $(BUILD)/model_break_$$fault.log 2>&1; then \
	    echo "model tests passed with --break $$fault"; exit 1; \
	  fi; \
	done
	@echo "model tests fail on every planted fault"

# model checks of the class loop and the loader's handshake, outside CI
model:
	$(MAKE) -C model/murphi BUILD=$(abspath $(BUILD))/murphi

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

# every level from its sources to GDS, the sign-off command on each level, then
# the project's own checks; each part runs whatever an earlier one gave, and
# the target fails if any part failed
signoff: layout
	@status=0; \
	signoff run signoff/wdet_tap.toml || status=1; \
	signoff run signoff/wdet_top.toml || status=1; \
	$(MAKE) -k scan-sim-tap scan-sim-top xprop-top signoff-checks kit-trial || status=1; \
	exit $$status

ci: model-test model-fault-test function-tap function-top ci-flow scan-sim-tap early-tap early-top

.PHONY: signoff model cases model-test model-fault-test function-tap function-top early-tap early-top ci
