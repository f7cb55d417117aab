# Floe-GSO spare cells: map, picture and checks
#
# Included by the top-level Makefile after flow/late.mk, whose variables
# (LATE_OPENROAD, LATE_CPUS, HANDOFF_DIR, CHECKS_DIR, HANDOFF_COMMIT) it uses.

.PHONY: spare-map spare-image spare-map-test

# Map of every spare for the hand-off, checked against the database that
# placed the groups
spare-map: finish
	@mkdir -p $(HANDOFF_DIR) $(CHECKS_DIR)
	@SPARE_DATABASE=$(FLOW_DIR)/final.odb SPARE_START=$(FLOW_DIR)/spares.odb SPARE_COMMIT="$(HANDOFF_COMMIT)" \
		SPARE_MAP=$(HANDOFF_DIR)/floe_gso_spares.txt SPARE_REPORT=$(CHECKS_DIR)/spare_map.txt \
		$(LATE_OPENROAD) scripts/spare_map.tcl 2>&1 | grep "^spare_map"

# Picture of the groups over the final placement
SPARE_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
spare-image: finish
	@taskset -c $(LATE_CPUS) klayout -zz -rd definition=$(FLOW_DIR)/final.def -rd lefs="$(SPARE_LEFS)" \
		-rd out=doc/images/spares.png -r scripts/spare_image.py

# The map's checks on databases spoiled on purpose
spare-map-test: finish
	@taskset -c $(LATE_CPUS) scripts/test_spare_map.sh $(FLOW_DIR)/final.odb $(FLOW_DIR)/spares.odb $(CHECKS_DIR)/spare_map_test
