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

# Stages of the ECO, each with a database of its own
ECO_FLOW := $(ECO_DIR)/flow
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_STAMP = $(ECO_STAMPS)/$(1)_lanes$(READ_LANES).stamp
ECO_LOG = $(ECO_STAMPS)/$(1)_lanes$(READ_LANES).log
ECO_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/*.v))
ECO_OPENROAD := env FLOW_DIR=$(ECO_FLOW) $(LATE_OPENROAD)

.PHONY: eco-synth eco-edit eco-finish eco-signoff-run eco-handoff eco-checks

# The patched RTL synthesized alone, the reference of the equivalence proof
eco-synth: eco-sources platform
	@$(STAGE) eco_synth $(call ECO_STAMP,synth) $(ECO_DIR)/synth/floe_gso.v -- \
		$(STAMPS)/platform.stamp flow/config.mk flow/scripts/synth.sh constraints/func.sdc $(ECO_RTL) \
		"READ_LANES=$(READ_LANES)" "DONT_USE_CELLS=$(DONT_USE_CELLS)" -- \
		env RTL_DIR=$(ECO_SRC)/rtl flow/scripts/synth.sh $(ECO_DIR)/synth/orfs $(ECO_DIR)/synth/floe_gso.v
	@tclsh flow/scripts/check_vt.tcl $(ECO_DIR)/synth/floe_gso.v $(SLVT_LIMIT)

# The change on release 1.0's final database: new cells, placed and routed
eco-edit: finish
	@$(STAGE) eco_edit $(call ECO_STAMP,eco_edit) $(ECO_FLOW)/5_2_eco.odb -- \
		$(call LATE_STAMP,finish) "THREADS=$(LATE_THREADS)" flow/scripts/eco_corrected_irq.tcl \
		flow/scripts/eco.tcl flow/scripts/route_common.tcl $(CORNER_SETTINGS) -- \
		bash -c 'ECO_START=$(FLOW_DIR)/final.odb ECO_CHAINS=$(FLOW_DIR)/scan_chains.txt \
			$(ECO_OPENROAD) flow/scripts/eco_corrected_irq.tcl \
			&& ECO_STEP=extract ECO_DATABASE=5_2_eco $(ECO_OPENROAD) flow/scripts/eco.tcl \
			&& ECO_STEP=report $(ECO_OPENROAD) flow/scripts/eco.tcl'
	@grep "^eco:" $(call ECO_LOG,eco_edit) || true

# Fill, final database, netlist, DEF, GDS and picture, by release 1.0's script
eco-finish: eco-edit
	@$(STAGE) eco_finish $(call ECO_STAMP,finish) $(ECO_FLOW)/final.gds -- \
		$(call ECO_STAMP,eco_edit) "THREADS=$(LATE_THREADS)" flow/scripts/finish.tcl flow/scripts/finish_image.py \
		$(PLATFORM_DIR)/KLayout/asap7_m7.lyt $(CORNER_SETTINGS) -- \
		$(ECO_OPENROAD) flow/scripts/finish.tcl

# Sign-off of release 1.1 by its own configuration. ECO_SIGNOFF_ARGS=--record
# writes its row of runs/signoff.csv.
ECO_CHECKS := $(ECO_DIR)/checks
ECO_SIGNOFF := $(BUILD)/signoff/eco
ECO_SIGNOFF_ARGS ?=
eco-signoff-run: eco-finish eco-synth
	@mkdir -p $(ECO_CHECKS)
	@{ signoff run $(ECO_CONFIG) -D start=$(FLOW_DIR) -D eco=$(ECO_DIR) $(ECO_SIGNOFF_ARGS) --out $(ECO_SIGNOFF) \
		> $(ECO_CHECKS)/signoff_run.log 2>&1 && echo 0 || echo $$?; } > $(ECO_CHECKS)/signoff_run.status
	@tail -n 1 $(ECO_CHECKS)/signoff_run.log

# Release 1.0's hand-off and own-check rules, pointed at the ECO's folders.
# Its final stage is taken as built (-o finish), since eco-finish made it.
ECO_MAKE = $(MAKE) --no-print-directory -o finish FLOW_DIR=$(ECO_FLOW) STAMPS=$(ECO_STAMPS) \
	HANDOFF_DIR=$(ECO_DIR)/handoff CHECKS_DIR=$(ECO_CHECKS) RTL_DIR=$(ECO_SRC)/rtl \
	HANDOFF_IR_REPORT=$(ECO_SIGNOFF)/report.json HANDOFF_RUN=$(notdir $(BUILD))-$(ECO_NAME)

# Hand-off views of release 1.1, once its sign-off run has judged the database
.PHONY: handoff
handoff: eco-handoff
eco-handoff: eco-finish $(if $(filter signoff eco-checks,$(MAKECMDGOALS)),eco-signoff-run)
	@$(ECO_MAKE) handoff-manifest

# Prove the D cones that the sign-off run's equivalence check left undecided,
# final netlist against the reference synthesis, from the files as they are.
# It stands in for equiv on those registers only, and equiv stays failed.
.PHONY: xor-cones xor-cones-test
XOR_CONES_INPUTS = $(ECO_FLOW)/final.v $(ECO_DIR)/synth/floe_gso.v $(ECO_SIGNOFF)/equiv/points.txt $(KIT_DIR)/lib/NLDM
xor-cones:
	@mkdir -p $(ECO_CHECKS)
	@taskset -c $(LATE_CPUS) python3 scripts/xor_cones.py $(XOR_CONES_INPUTS) $(ECO_CHECKS)/xor_cones.txt

# The same check on netlists with one gate changed, a renamed leaf and bad lists
xor-cones-test:
	@taskset -c $(LATE_CPUS) scripts/test_xor_cones.sh $(XOR_CONES_INPUTS) $(ECO_CHECKS)/xor_cones_test

# Own checks of release 1.1, after release 1.0's, each row in signoff/pending
# named eco- and the check
eco-checks: eco-signoff-run eco-handoff $(if $(filter signoff,$(MAKECMDGOALS)),signoff-checks)
	$(call own_checks,$(ECO_MAKE),eco-,$(ECO_CHECKS)/signoff_run.status,$(ECO_CHECKS),$(ECO_SIGNOFF)/report.json,$(OWN_CHECKS) xor-cones)

# Picture of the new cells among the start cells and fillers around them
.PHONY: eco-window-image
eco-window-image: eco-finish
	@taskset -c $(LATE_CPUS) klayout -zz -rd definition=$(ECO_FLOW)/final.def \
		-rd lefs="$(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_*.lef)" -rd prefix=eco_irq_ \
		-rd registers="u_reg_block.corrected_sampled u_reg_block.irq_status[2] u_reg_block.irq_enable[2]" \
		-rd out=$(ECO_FLOW)/eco_window.png -r scripts/eco_window_image.py
