# Floe-GSO release 1.1: the corrected-error interrupt as a functional ECO
#
# Included by the top-level Makefile after flow/late.mk. Release 1.0's RTL,
# testbench and stage scripts stay as they are; the change is a pair of
# patches that these rules apply to a copy under the build folder.

ECO_NAME := corrected_irq
ECO_PATCHES := eco/$(ECO_NAME)
ECO_DIR := $(BUILD)/eco/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_CONFIG := signoff/floe_gso_corrected_irq.toml

.PHONY: eco-sources eco-bench

# Patched copy of the RTL and testbench
eco-sources:
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCHES)/rtl.patch
	@patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCHES)/tb.patch
	@echo "eco-sources: $(ECO_SRC) patched"

# Bench of the patched RTL
eco-bench: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/eco-bench
