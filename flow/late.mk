# Floe-GSO stages after placement, hand-off views and own checks
#
# Included by the top-level Makefile, whose variables (STAGE, STAMPS,
# FLOW_DIR, READ_LANES, SETTINGS, SDC_FILES, PLATFORM_DIR, KIT_DIR) it uses.

# Eight threads on eight pinned cores. A stage repeats exactly only at the
# thread count that built it, so the count is part of each stage's inputs.
LATE_THREADS := 8
LATE_CPUS ?= 0-7
LATE_OPENROAD := taskset -c $(LATE_CPUS) openroad -no_init -no_splash -threads $(LATE_THREADS) -exit
HANDOFF_DIR := $(BUILD)/handoff
CHECKS_DIR := $(BUILD)/checks
LATE_STAMP = $(STAMPS)/$(1)_lanes$(READ_LANES).stamp
LATE_LOG = $(STAMPS)/$(1)_lanes$(READ_LANES).log
CORNER_SETTINGS := $(SETTINGS) flow/scripts/cts_corners.tcl $(SDC_FILES)

export HANDOFF_DIR

.PHONY: scan_stitch cts cts-report route_global route eco finish handoff-views handoff-manifest handoff \
	scan-shift slvt-share grid-tracks gds-layers recycle-loop layout-figures late-checks

# Scan chains
scan_stitch: detail_place
	@$(STAGE) scan_stitch $(call LATE_STAMP,scan_stitch) $(FLOW_DIR)/scan_stitch.odb -- \
		$(call LATE_STAMP,detail_place) "THREADS=$(LATE_THREADS)" flow/scripts/scan_stitch.tcl flow/scripts/scan_stitch_chains.tcl flow/scripts/fanout_tree.tcl \
		$(SETTINGS) $(SDC_FILES) -- \
		$(LATE_OPENROAD) flow/scripts/scan_stitch.tcl
	@grep "^scan_stitch: \(chain\|WARNING\)" $(call LATE_LOG,scan_stitch) || true

# Clock trees and timing repair
cts: scan_stitch
	@$(STAGE) cts $(call LATE_STAMP,cts) $(FLOW_DIR)/4_cts.odb -- \
		$(call LATE_STAMP,scan_stitch) "THREADS=$(LATE_THREADS)" flow/scripts/cts.tcl flow/scripts/clone_gates.tcl scripts/clock_report.tcl $(CORNER_SETTINGS) -- \
		$(LATE_OPENROAD) flow/scripts/cts.tcl
	@grep "^cts: \(before\|after\)\|^clock " $(call LATE_LOG,cts) || true

# Timing of the built tree in each mode at SS and FF, one session each, as
# sign-off times them
cts-report: cts
	@mkdir -p $(FLOW_DIR)/reports
	@for mode in func shift; do for corner in SS FF; do \
		REPORT_DATABASE=$(FLOW_DIR)/4_cts.odb REPORT_MODE=$$mode REPORT_CORNER=$$corner \
		REPORT_FILE=$(FLOW_DIR)/reports/cts_$${mode}_$$corner.txt \
		$(LATE_OPENROAD) flow/scripts/cts_report.tcl > $(FLOW_DIR)/reports/cts_$${mode}_$$corner.log 2>&1 \
		|| { tail -n 20 $(FLOW_DIR)/reports/cts_$${mode}_$$corner.log; exit 1; }; \
		grep "^cts_report:" $(FLOW_DIR)/reports/cts_$${mode}_$$corner.log; done; done

# Global routing, judged by its overflow
route_global: cts
	@$(STAGE) route_global $(call LATE_STAMP,route_global) $(FLOW_DIR)/5_1_grt.odb -- \
		$(call LATE_STAMP,cts) "THREADS=$(LATE_THREADS)" flow/scripts/route_global.tcl $(CORNER_SETTINGS) -- \
		$(LATE_OPENROAD) flow/scripts/route_global.tcl \
		|| { grep "^route_global:" $(call LATE_LOG,route_global); exit 1; }
	@grep "^route_global:" $(call LATE_LOG,route_global) || true

# Detailed routing
route: route_global
	@$(STAGE) route $(call LATE_STAMP,route) $(FLOW_DIR)/5_route.odb -- \
		$(call LATE_STAMP,route_global) "THREADS=$(LATE_THREADS)" flow/scripts/route.tcl flow/scripts/route_common.tcl $(CORNER_SETTINGS) -- \
		$(LATE_OPENROAD) flow/scripts/route.tcl
	@grep "^route:" $(call LATE_LOG,route) || true

# Timing ECO on the routed database, in two rounds: extract it, repair from
# that extraction when setup or hold misses, and extract the result; then the
# same again from the first round's result, which passes through unchanged
# when it meets timing. The repaired result is timed at SS and FF.
# ECO_REPAIR=0 passes the routed database through.
ECO_REPAIR ?= 1
export ECO_REPAIR
ECO_ROUND = ECO_STEP=repair ECO_INPUT=$(1) $(LATE_OPENROAD) flow/scripts/eco.tcl \
	&& ECO_STEP=extract ECO_DATABASE=5_2_eco $(LATE_OPENROAD) flow/scripts/eco.tcl
eco: route
	@$(STAGE) eco $(call LATE_STAMP,eco) $(FLOW_DIR)/5_2_eco.odb -- \
		$(call LATE_STAMP,route) "THREADS=$(LATE_THREADS)" flow/scripts/eco.tcl flow/scripts/route_common.tcl $(CORNER_SETTINGS) \
		"ECO_REPAIR=$(ECO_REPAIR)" "ECO_ROUNDS=2" -- \
		bash -c 'ECO_STEP=extract ECO_DATABASE=5_route $(LATE_OPENROAD) flow/scripts/eco.tcl \
			&& $(call ECO_ROUND,5_route) \
			&& mv $(FLOW_DIR)/5_2_eco.odb $(FLOW_DIR)/5_2_eco_1.odb \
			&& mv $(FLOW_DIR)/eco/5_2_eco.spef $(FLOW_DIR)/eco/5_2_eco_1.spef \
			&& $(call ECO_ROUND,5_2_eco_1) \
			&& ECO_STEP=report $(LATE_OPENROAD) flow/scripts/eco.tcl'
	@grep "^eco:" $(call LATE_LOG,eco) || true

# Fill, final database, netlist, DEF, GDS and picture
finish: eco
	@$(STAGE) finish $(call LATE_STAMP,finish) $(FLOW_DIR)/final.gds -- \
		$(call LATE_STAMP,eco) "THREADS=$(LATE_THREADS)" flow/scripts/finish.tcl flow/scripts/finish_image.py \
		$(PLATFORM_DIR)/KLayout/asap7_m7.lyt $(CORNER_SETTINGS) -- \
		$(LATE_OPENROAD) flow/scripts/finish.tcl

# Hand-off views, each timing view in a session of its own, then each read
# back by the tool that uses it
HANDOFF_VIEWS := layout func shift SS TT FF
HANDOFF_COMMIT = $(shell git rev-parse HEAD) $(if $(shell git status --porcelain --untracked-files=no),dirty,clean)
handoff-views: finish
	@$(STAGE) handoff $(call LATE_STAMP,handoff) $(HANDOFF_DIR)/floe_gso_FF.lib -- \
		$(call LATE_STAMP,finish) "THREADS=$(LATE_THREADS)" flow/scripts/handoff.tcl flow/platform/derive.tcl $(CORNER_SETTINGS) \
		scripts/handoff_readback.sh scripts/handoff_readback.tcl scripts/gds_layers.py -- \
		bash -c 'mkdir -p $(HANDOFF_DIR)/work && echo "$(HANDOFF_COMMIT)" > $(HANDOFF_DIR)/work/views.commit; \
			for view in $(HANDOFF_VIEWS); do echo "handoff: $$view"; \
			HANDOFF_VIEW=$$view $(LATE_OPENROAD) flow/scripts/handoff.tcl || exit 1; done; \
			CPUS=$(LATE_CPUS) scripts/handoff_readback.sh $(HANDOFF_DIR) $(PLATFORM_DIR) $(KIT_DIR)'
	@grep "^readback:" $(call LATE_LOG,handoff) || true

# Track shares and manifest. The track report puts each rail's IR drop from
# the sign-off run beside its shares, so the run must have judged this final
# database. make signoff and make signoff-run handoff run it first; alone,
# this step takes the report that is there and fails if it is stale.
HANDOFF_RUN ?= $(notdir $(BUILD))
HANDOFF_IR_REPORT := $(BUILD)/signoff/full/report.json
handoff-manifest: handoff-views $(if $(filter signoff signoff-run,$(MAKECMDGOALS)),signoff-run)
	@$(STAGE) handoff_manifest $(call LATE_STAMP,handoff_manifest) $(HANDOFF_DIR)/manifest.txt -- \
		$(call LATE_STAMP,handoff) "THREADS=$(LATE_THREADS)" $(HANDOFF_IR_REPORT) scripts/handoff_manifest.sh scripts/grid_tracks.tcl \
		"COMMIT=$(HANDOFF_COMMIT)" "BUILD=$(BUILD)" "RUN=$(HANDOFF_RUN)" -- \
		env CPUS=$(LATE_CPUS) scripts/handoff_manifest.sh $(HANDOFF_DIR) $(FLOW_DIR) $(HANDOFF_IR_REPORT) $(BUILD) $(HANDOFF_RUN)
	@cat $(HANDOFF_DIR)/floe_gso_tracks.txt
	@ls $(HANDOFF_DIR)

# Views of the release, with the spare map
handoff: handoff-manifest spare-map

# Own checks on the final layout
scan-shift: finish
	@taskset -c $(LATE_CPUS) scripts/scan_shift.sh $(FLOW_DIR)/final.v $(FLOW_DIR)/scan_chains.txt $(CHECKS_DIR)/scan_shift

slvt-share: finish
	@tclsh flow/scripts/check_vt.tcl $(FLOW_DIR)/final.v $(SLVT_LIMIT)

# Give GRID_IR_REPORT a sign-off report.json to list each rail's IR drop
# beside the track shares
grid-tracks: finish
	@GRID_DATABASE=$(FLOW_DIR)/final.odb GRID_REPORT=$(CHECKS_DIR)/grid_tracks.txt \
		$(if $(GRID_IR_REPORT),GRID_IR_REPORT=$(GRID_IR_REPORT)) \
		$(LATE_OPENROAD) scripts/grid_tracks.tcl 2>&1 | grep "^grid_tracks\|^layer\|^M[67] \|^Static\|^V[DS][DS] "

gds-layers: finish
	@taskset -c $(LATE_CPUS) klayout -zz -rd gds=$(FLOW_DIR)/final.gds -rd derived=$(PLATFORM_DIR)/KLayout/asap7_m7.lyt \
		-rd kit=$(KIT_DIR)/KLayout/asap7.lyt -r scripts/gds_layers.py

recycle-loop: handoff-manifest
	@mkdir -p $(CHECKS_DIR)
	@LOOP_DATABASE=$(FLOW_DIR)/final.odb LOOP_SPEF=$(HANDOFF_DIR)/floe_gso_SS.spef \
		LOOP_REPORT=$(CHECKS_DIR)/recycle_loop.txt \
		$(LATE_OPENROAD) scripts/recycle_loop.tcl 2>&1 | grep "^recycle_loop"

layout-figures: handoff-manifest
	@mkdir -p $(CHECKS_DIR)
	@for corner in SS FF; do \
		FIGURES_DATABASE=$(FLOW_DIR)/final.odb FIGURES_CORNER=$$corner \
		FIGURES_SPEF=$(HANDOFF_DIR)/floe_gso_$$corner.spef FIGURES_REPORT=$(CHECKS_DIR)/layout_figures_$$corner.txt \
		$(LATE_OPENROAD) scripts/layout_figures.tcl 2>&1 | grep "^layout_figures\|^clock\|^utilization" || exit 1; done

late-checks: scan-shift slvt-share grid-tracks gds-layers recycle-loop layout-figures

# Routing demand of the global route in 5 um tiles, with the spare groups
# outlined on the picture and their tiles ranked against the core's
CONGESTION_DIR := $(FLOW_DIR)/reports
.PHONY: congestion-map
congestion-map: route_global
	@CONGESTION_DATABASE=$(FLOW_DIR)/5_1_grt.odb CONGESTION_TILES=$(CONGESTION_DIR)/congestion_tiles.csv \
		CONGESTION_GROUPS=$(CONGESTION_DIR)/congestion_groups.csv \
		$(LATE_OPENROAD) scripts/congestion_map.tcl 2>&1 | grep "^congestion_map"
	@python3 scripts/congestion_map.py $(CONGESTION_DIR)/congestion_tiles.csv $(CONGESTION_DIR)/congestion_groups.csv \
		$(CONGESTION_DIR)/congestion_map.png $(CONGESTION_DIR)/congestion_map.txt
