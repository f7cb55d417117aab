# Floe-GSO synthesis stability check

STABILITY_DIR := $(BUILD)/stability
STABILITY_STAMPS := $(STABILITY_DIR)/stamps
STABILITY_PATCHES := tests/stability
STABILITY_LIBERTY = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_*.lib* \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Synthesize a copy of rtl/ with one patch applied. FLAT removes every
# keep_hierarchy attribute first, so the copy is synthesized as one flat
# module, as releases 1.0 and 1.1 were. The copy is made again on every run,
# and the stage runner skips the synthesis while its content is unchanged.
# $(call stability_synth,NAME,PATCH,FLAT)
define stability_synth
.PHONY: stability-$(1)
stability-$(1): platform
	@rm -rf $(STABILITY_DIR)/$(1)/rtl
	@mkdir -p $(STABILITY_DIR)/$(1)
	@cp -r rtl $(STABILITY_DIR)/$(1)/
	$(if $(2),@patch -s -p1 -F 0 -d $(STABILITY_DIR)/$(1) < $(STABILITY_PATCHES)/$(2).patch)
	$(if $(3),@sed -i '/^(\* keep_hierarchy \*)/d' $(STABILITY_DIR)/$(1)/rtl/*.v)
	$(if $(3),@! grep -l 'keep_hierarchy' $(STABILITY_DIR)/$(1)/rtl/*.v)
	@$(STAGE) stability_$(1) $(STABILITY_STAMPS)/$(1)_lanes$(READ_LANES).stamp $(STABILITY_DIR)/$(1)/floe_gso.v -- \
		$(STAMPS)/platform.stamp flow/config.mk flow/scripts/synth.sh constraints/func.sdc \
		$(STABILITY_DIR)/$(1)/rtl/*.v "READ_LANES=$(READ_LANES)" "DONT_USE_CELLS=$(DONT_USE_CELLS)" -- \
		env RTL_DIR=$(STABILITY_DIR)/$(1)/rtl flow/scripts/synth.sh $(STABILITY_DIR)/$(1)/orfs $(STABILITY_DIR)/$(1)/floe_gso.v
endef

$(eval $(call stability_synth,reg_block_constant,reg_block_constant,))
$(eval $(call stability_synth,space_manager_gate,space_manager_gate,))
$(eval $(call stability_synth,flat,,flat))
$(eval $(call stability_synth,flat_reg_block_constant,reg_block_constant,flat))

# Compare a variant with its base, log and list in the stability folder, and
# add its row to the report. A failed comparison sets status.
# $(call stability_compare,NAME,BASE,VARIANT,OPTIONS)
define stability_compare
echo "synth-stability: comparing $(1), log in $(STABILITY_DIR)/$(1).log"; \
python3 scripts/cone_compare.py $(4) --label $(1) --row $(STABILITY_DIR)/report.txt \
	--list $(STABILITY_DIR)/$(1).list $(2) $(3) $(STABILITY_LIBERTY) > $(STABILITY_DIR)/$(1).log 2>&1 || status=1; \
grep -h "^cone_compare: \(PASS\|FAIL\|REPORT\)" $(STABILITY_DIR)/$(1).log || tail -n 5 $(STABILITY_DIR)/$(1).log
endef

# Each variant against its base. Cut at the kept units' edges, a variant
# must differ only in the unit that its patch changed; the space manager is
# mapped with the top level, so its unit is the top. Whole cones, which run
# on through the changed unit's combinational outputs, are counted beside
# them, and the flat pair gives the count that the kept units bring down.
.PHONY: synth-stability
synth-stability: synth stability-reg_block_constant stability-space_manager_gate stability-flat stability-flat_reg_block_constant
	@rm -f $(STABILITY_DIR)/report.txt
	@status=0; \
	$(call stability_compare,reg_block_constant,$(NETLIST),$(STABILITY_DIR)/reg_block_constant/floe_gso.v,--unit-cones --changed u_reg_block); \
	$(call stability_compare,space_manager_gate,$(NETLIST),$(STABILITY_DIR)/space_manager_gate/floe_gso.v,--unit-cones --changed top); \
	$(call stability_compare,reg_block_constant_whole,$(NETLIST),$(STABILITY_DIR)/reg_block_constant/floe_gso.v,--report-only); \
	$(call stability_compare,space_manager_gate_whole,$(NETLIST),$(STABILITY_DIR)/space_manager_gate/floe_gso.v,--report-only); \
	$(call stability_compare,flat_reg_block_constant,$(STABILITY_DIR)/flat/floe_gso.v,$(STABILITY_DIR)/flat_reg_block_constant/floe_gso.v,--report-only); \
	cat $(STABILITY_DIR)/report.txt; \
	exit $$status

# The comparison on inputs that it must refuse
.PHONY: cone-compare-test
cone-compare-test: synth stability-space_manager_gate
	@scripts/test_cone_compare.sh $(NETLIST) $(STABILITY_DIR)/space_manager_gate/floe_gso.v \
		$(STABILITY_DIR)/test $(STABILITY_LIBERTY)
