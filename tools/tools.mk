SYNTHESIS_THREADS ?= 4
LAYOUT_THREADS ?= 4
PLACEMENT_THREADS ?= 8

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

.PHONY: tool-versions
