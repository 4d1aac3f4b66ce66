BUILD ?= ../../build/murphi
THREADS ?= 4
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -std=c11 -O2 -mcx16
MODELS := class_loop loader

.PHONY: model $(MODELS)
.SECONDARY:

model: $(MODELS)

$(MODELS): %: $(BUILD)/%.verifier
	$< > $(BUILD)/$@.log 2>&1 || { grep -v '^$$' $(BUILD)/$@.log | tail -n 60; exit 1; }
	@echo "$@: $$(grep -E 'No error found|states, ' $(BUILD)/$@.log | tr -s ' \t\n' ' ')"

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread
