# Murphi models of the ring protocol

BUILD ?= ../build/model
THREADS ?= 3
LIMIT ?= 300

MODELS := ring_messages space_pipeline

.PHONY: model $(MODELS)

model: $(MODELS)

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	rumur --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc -O2 -mcx16 -pthread -o $@ $<

# Fail on a counterexample, a crash or the time limit
$(MODELS): %: $(BUILD)/%
	@echo "model $@: checking, at most $(LIMIT) s"
	@timeout $(LIMIT) $< > $(BUILD)/$@.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$@.log; then \
	  tail -60 $(BUILD)/$@.log; \
	  echo "model $@: FAILED (exit $$status)"; \
	  exit 1; \
	fi
	@grep "states," $(BUILD)/$@.log | sed 's/^[[:space:]]*/model $@: /'
