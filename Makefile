# Floe-GSO build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

PROJECT_DIR := $(CURDIR)
BUILD ?= $(PROJECT_DIR)/build
FLOW_HOME ?= /opt/orfs/flow
KIT_DIR := $(FLOW_HOME)/platforms/asap7
PLATFORM_DIR := $(BUILD)/platform
STAMPS := $(BUILD)/stamps
STAGE := $(PROJECT_DIR)/flow/scripts/stage.sh
THREADS := 8
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

RTL_DIR ?= $(PROJECT_DIR)/rtl

# Each unit of the plan is mapped as a module of its own; 0 maps the design
# flat, as releases 1.0 and 1.1 were
SYNTH_KEEP_UNITS ?= 1
READ_LANES ?= 2
SLVT_LIMIT := 28

# Keep the flow's own don't-use list and add DFFHQx4, which has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ifeq ($(READ_LANES),2)
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
else
SYNTH_DIR := $(BUILD)/synth/lanes$(READ_LANES)
FLOW_DIR := $(BUILD)/flow/lanes$(READ_LANES)
endif
NETLIST := $(SYNTH_DIR)/floe_gso.v

export PROJECT_DIR FLOW_HOME PLATFORM_DIR RTL_DIR READ_LANES FLOW_DIR NETLIST SYNTH_KEEP_UNITS
export NUM_CORES := $(THREADS)
export DONT_USE_CELLS
export TMPDIR := /tmp

RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))
SETTINGS := flow/scripts/settings.tcl flow/scripts/open.tcl
SDC_FILES := constraints/func.sdc constraints/shift.sdc

.PHONY: all platform synth floorplan scan tapcell pdn spares place detail_place report flow ci-flow floorplan-check clean-flow

all: report

# Reduced platform
platform:
	@$(STAGE) platform $(STAMPS)/platform.stamp $(PLATFORM_DIR)/lef/asap7_tech_m7.lef -- \
		flow/platform/derive.tcl flow/platform/check.tcl \
		$(KIT_DIR)/config.mk $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/setRC.tcl \
		$(KIT_DIR)/openRoad/make_tracks.tcl $(KIT_DIR)/KLayout/asap7.lyt $(KIT_DIR)/KLayout/asap7.lyp -- \
		bash -c 'tclsh flow/platform/derive.tcl $(KIT_DIR) $(PLATFORM_DIR) && $(OPENROAD) flow/platform/check.tcl'

# Synthesis
synth: platform
	@test -f $(RTL_DIR)/floe_gso.v || { echo "synth: $(RTL_DIR)/floe_gso.v is missing"; exit 1; }
	@$(STAGE) synth $(STAMPS)/synth_lanes$(READ_LANES).stamp $(NETLIST) -- \
		$(STAMPS)/platform.stamp flow/config.mk flow/scripts/synth.sh constraints/func.sdc $(RTL_FILES) \
		"READ_LANES=$(READ_LANES)" "DONT_USE_CELLS=$(DONT_USE_CELLS)" "SYNTH_KEEP_UNITS=$(SYNTH_KEEP_UNITS)" -- \
		flow/scripts/synth.sh $(SYNTH_DIR)/orfs $(NETLIST)
	@tclsh flow/scripts/check_vt.tcl $(NETLIST) $(SLVT_LIMIT)

# Own stages from floorplan on, each saving a database
define stage_rule
$(1): $(2)
	@$$(STAGE) $(1) $$(STAMPS)/$(1)_lanes$$(READ_LANES).stamp $$(FLOW_DIR)/$(1).odb -- \
		$$(STAMPS)/$(3)_lanes$$(READ_LANES).stamp flow/scripts/$(1).tcl $$(SETTINGS) $$(SDC_FILES) $(4) "THREADS=$$(THREADS)" -- \
		$$(OPENROAD) flow/scripts/$(1).tcl
endef

$(eval $(call stage_rule,floorplan,synth,synth,$(STAMPS)/platform.stamp))
$(eval $(call stage_rule,scan,floorplan,floorplan,))
$(eval $(call stage_rule,tapcell,scan,scan,))
$(eval $(call stage_rule,pdn,tapcell,tapcell,))
$(eval $(call stage_rule,spares,pdn,pdn,flow/spare_keepouts.txt))
$(eval $(call stage_rule,place,spares,spares,))
$(eval $(call stage_rule,detail_place,place,place,flow/scripts/fanout_tree.tcl))

report: detail_place
	@$(STAGE) report $(STAMPS)/report_lanes$(READ_LANES).stamp $(FLOW_DIR)/report_shift.txt -- \
		$(STAMPS)/detail_place_lanes$(READ_LANES).stamp flow/scripts/report.tcl $(SETTINGS) $(SDC_FILES) -- \
		bash -c 'for mode in func shift; do REPORT_MODE=$$mode QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/scripts/report.tcl || exit 1; done'
	@tclsh flow/scripts/check_vt.tcl $(FLOW_DIR)/detail_place.v $(SLVT_LIMIT)
	@cat $(FLOW_DIR)/layout.txt
	@head -3 $(FLOW_DIR)/report_func.txt
	@head -3 $(FLOW_DIR)/report_shift.txt

flow: report

# Checks that CI runs on the placed design
floorplan-check: place
	$(OPENROAD) scripts/check_floorplan.tcl

# The floorplan check against pending rows better and worse than its figure
.PHONY: floorplan-check-test
floorplan-check-test: place
	THREADS=$(THREADS) scripts/test_check_floorplan.sh $(FLOW_DIR)/place.odb $(BUILD)/checks/floorplan_check_test

ci-flow: place
	@for mode in func shift; do CI_MODE=$$mode $(OPENROAD) flow/scripts/ci_checks.tcl > $(FLOW_DIR)/ci_$$mode.log 2>&1 \
		|| { grep "^ci:" $(FLOW_DIR)/ci_$$mode.log; exit 1; }; grep "^ci:" $(FLOW_DIR)/ci_$$mode.log; done
	@$(OPENROAD) scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(FLOW_DIR) $(STAMPS)/*_lanes$(READ_LANES).stamp

# Stages from scan stitching to GDS, and the own checks on them
include flow/late.mk

# Spare cell map, picture and checks
include flow/spares.mk

# Synthesis stability of the kept units
include flow/stability.mk

# Protocol models, outside CI
.PHONY: model fourstate bench ci signoff
model:
	$(MAKE) -C model model

# Four-state reset simulation
fourstate:
	bash scripts/fourstate/run.sh

# Bench on the RTL through sign-off
bench:
	signoff run signoff/floe_gso.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/bench

# Full sign-off: GDS and hand-off views from the committed files, the
# sign-off run, then every own check. The sign-off run starts as soon as the
# GDS is written, beside the hand-off views (make -j2 signoff runs both at
# once). Each own check runs whatever the others gave, and its miss replaces
# its own row in signoff/pending. SIGNOFF_ARGS=--record renews
# runs/signoff.csv, the figures that the record check holds later runs to.
# While the file holds no row of this design, as after a new base, the run
# records one.
SIGNOFF_ARGS ?= $(if $(shell grep -s '^floe_gso,' runs/signoff.csv),,--record)
OWN_CHECKS := scan-shift slvt-share grid-tracks gds-layers recycle-loop layout-figures fourstate spare-map
.PHONY: signoff-run
signoff-run: finish
	@mkdir -p $(CHECKS_DIR)
	@python3 scripts/check_sources.py signoff/floe_gso.common.toml $(FLOW_DIR)/power_sources.toml
	@{ signoff run signoff/floe_gso.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/full \
		> $(CHECKS_DIR)/signoff_run.log 2>&1 && echo 0 || echo $$?; } > $(CHECKS_DIR)/signoff_run.status
	@tail -n 1 $(CHECKS_DIR)/signoff_run.log

# Run each own check with MAKE_COMMAND, whose miss replaces the check's row,
# named PREFIX and the check, in signoff/pending. STATUS_FILE holds the exit
# status of the sign-off run.
# $(call own_checks,MAKE_COMMAND,PREFIX,STATUS_FILE,CHECKS_FOLDER,IR_REPORT,CHECKS)
define own_checks
@touch signoff/pending
@status=$$(cat $(3) 2>/dev/null || echo 1); \
for check in $(6); do \
	echo "signoff: own check $(2)$$check, log in $(4)/$$check.log"; \
	sed -i "/^$(2)$$check[[:space:]]/d" signoff/pending; \
	if FOURSTATE_DIR=$(4)/fourstate $(1) $$check GRID_IR_REPORT=$(5) > $(4)/$$check.log 2>&1; then \
		grep -h "PASS" $(4)/$$check.log | tail -n 1; \
	else \
		status=1; \
		miss=$$(grep -h "FAIL" $(4)/$$check.log | head -n 1); \
		miss=$${miss:-no verdict, see $(4)/$$check.log}; \
		echo "signoff: $(2)$$check missed: $$miss"; \
		printf '%-16s %s\n' $(2)$$check "$$miss" >> signoff/pending; \
	fi; \
done; \
exit $$status
endef

.PHONY: signoff-checks
signoff-checks: signoff-run handoff
	$(call own_checks,$(MAKE) --no-print-directory,,$(CHECKS_DIR)/signoff_run.status,$(CHECKS_DIR),$(BUILD)/signoff/full/report.json,$(OWN_CHECKS))

signoff: signoff-checks

# IR maps of the last full sign-off run, worst drop in each 2 um square
.PHONY: ir-maps
ir-maps:
	@mkdir -p $(CHECKS_DIR)
	@for net in VDD VSS; do python3 scripts/ir_map.py $(BUILD)/signoff/full/ir/$$net.voltage.csv 0.7 \
		$(CHECKS_DIR)/ir_$$net.png || exit 1; done

# Test command of the README, on the 15 cores of the CI machine
CI_DIR := $(BUILD)/ci
CI_BENCH_CPUS ?= 0-6
CI_FLOW_CPUS ?= 7-14
CI_EARLY_CPUS ?= 0-11
CI_FUNC_CPUS ?= 12
CI_SHIFT_CPUS ?= 13
CI_FLOORPLAN_CPUS ?= 14
ci_cores = $(shell taskset -c $(1) nproc)
CI_OPENROAD = openroad -no_init -no_splash -threads $(call ci_cores,$(1)) -exit

# Run a step on its cores with its log in a folder of its own. Print the
# lines that match PATTERN on a pass, and the end of the log on a failure.
# $(call ci_step,NAME,CPUS,PATTERN,COMMAND)
define ci_step
@mkdir -p $(CI_DIR)/$(1)
@echo "$(1): running on cores $(2), log in $(CI_DIR)/$(1)/$(1).log"
@start=$$(date +%s); \
if taskset -c $(2) $(4) > $(CI_DIR)/$(1)/$(1).log 2>&1; then \
	grep -e "$(3)" $(CI_DIR)/$(1)/$(1).log || true; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	echo "$(1) $$(( $$(date +%s) - start ))" >> $(CI_DIR)/times.txt; \
else \
	tail -n 60 $(CI_DIR)/$(1)/$(1).log; \
	echo "$(1): FAILED after $$(( $$(date +%s) - start )) s, log in $(CI_DIR)/$(1)/$(1).log"; \
	exit 1; \
fi
endef

# Run the RTL sign-off beside the flow, then the placed design checks side by
# side. Keep going after a failure (-k), so that one run shows every failed
# branch with its log.
# Print the time of every step at the end, since the CI figures in the README
# hold only for the machine that measured them.
.PHONY: ci-bench ci-place ci-func ci-shift ci-floorplan ci-floorplan-test ci-early
ci:
	@test "$$(nproc)" -ge 15 || echo "ci: $$(nproc) cores here, the CI_*_CPUS sets assume 15"
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/times.txt
	@start=$$(date +%s); \
	stages_before=$$(cat $(STAMPS)/times.txt 2>/dev/null | wc -l || true); \
	status=0; \
	$(MAKE) --no-print-directory -k -j 6 ci-bench ci-func ci-shift ci-floorplan ci-floorplan-test ci-early || status=$$?; \
	echo "ci: step times in seconds on $$(nproc) cores of $$(hostname)"; \
	{ cat $(CI_DIR)/times.txt; tail -n +$$(( stages_before + 1 )) $(STAMPS)/times.txt; } 2>/dev/null | sed 's/^/ci:   /'; \
	if [ $$status -ne 0 ]; then echo "ci: FAILED after $$(( $$(date +%s) - start )) s"; exit 1; fi; \
	echo "ci: passed in $$(( $$(date +%s) - start )) s"

# Sign-off of the RTL: bench, mutants and coverage. The list stands in a
# variable because a comma would split the argument of call.
CI_BENCH_CHECKS := lock,design,bench,mutants,coverage
ci-bench:
	$(call ci_step,ci-bench,$(CI_BENCH_CPUS),.,signoff run signoff/floe_gso.toml -j $(call ci_cores,$(CI_BENCH_CPUS)) \
		--only $(CI_BENCH_CHECKS) --out $(BUILD)/signoff/ci-bench)

# Flow through global placement, one thread a core
ci-place:
	@echo "ci-place: synthesis to global placement on cores $(CI_FLOW_CPUS)"
	@taskset -c $(CI_FLOW_CPUS) $(MAKE) --no-print-directory place THREADS=$(call ci_cores,$(CI_FLOW_CPUS))

# Checks of the placed design
ci-func: ci-place
	$(call ci_step,ci-func,$(CI_FUNC_CPUS),^ci:,env CI_MODE=func $(call CI_OPENROAD,$(CI_FUNC_CPUS)) flow/scripts/ci_checks.tcl)

ci-shift: ci-place
	$(call ci_step,ci-shift,$(CI_SHIFT_CPUS),^ci:,env CI_MODE=shift $(call CI_OPENROAD,$(CI_SHIFT_CPUS)) flow/scripts/ci_checks.tcl)

ci-floorplan: ci-place
	$(call ci_step,ci-floorplan,$(CI_FLOORPLAN_CPUS),^check_floorplan:,$(call CI_OPENROAD,$(CI_FLOORPLAN_CPUS)) scripts/check_floorplan.tcl)

ci-floorplan-test: ci-floorplan
	$(call ci_step,ci-floorplan-test,$(CI_FLOORPLAN_CPUS),^test_check_floorplan:,env THREADS=1 scripts/test_check_floorplan.sh $(FLOW_DIR)/place.odb $(CI_DIR)/ci-floorplan-test/cases)

ci-early: ci-place
	$(call ci_step,ci-early,$(CI_EARLY_CPUS),.,signoff run signoff/floe_gso.toml -j $(call ci_cores,$(CI_EARLY_CPUS)) \
		--early $(FLOW_DIR)/place.odb --out $(BUILD)/signoff/ci-early)
