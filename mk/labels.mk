# STANDARD LABELS AND WEST RESET (RELEASE 1.8)
# Release 1.6's function with 16APSK and 32APSK demapped on EN 302 307-1's labels and the west port held in reset from
# the edge at which the clk_core logic behind it enters reset. The patches in eco/labels are applied after release
# 1.6's to a copy in $(LABELS_SRC) (rtl, model, tb, tests, design.json), which is laid out from synthesis with the base
# flow's configuration (flow/config.mk) in $(LABELS_FLOW), then given release 1.5's spare stage in $(LBSPARE_FLOW) and
# release 1.4's fill stage in $(LBFILL_FLOW), whose final database and GDS are release 1.8.
LABELS_NAME = labels
LABELS_DIR = eco/$(LABELS_NAME)
LABELS_SRC = $(BUILD)/eco/$(LABELS_NAME)/src
LABELS_DESIGN = $(BUILD)/eco/$(LABELS_NAME)/design.json
LABELS_SOURCE_STAMPS = $(BUILD)/eco/$(LABELS_NAME)/stamps
LABELS_PATCHES = $(GAP_PATCHES) $(wildcard $(addprefix $(LABELS_DIR)/,rtl.patch model.patch tb.patch cases.patch))
LABELS_BUILD = $(BUILD)/$(LABELS_NAME)
LABELS_FLOW = $(LABELS_BUILD)/flow
LABELS_RESULTS = $(LABELS_FLOW)/results
LABELS_STAMPS = $(LABELS_FLOW)/stamps
LABELS_SIGNOFF_CONFIG = signoff/carthage_dil_labels.toml
LABELS_DENSITY_CONFIG = signoff/carthage_dil_labels_density.toml
LABELS_VIEWS = views/$(LABELS_NAME)
LABELS_RTL = $(addprefix $(LABELS_SRC)/,$(RTL_FILES))
ORFS_LABELS = $(call orfs_at,$(LABELS_FLOW),$(LABELS_RTL))
LBSPARE_BUILD = $(BUILD)/labels_spare
LBSPARE_FLOW = $(LBSPARE_BUILD)/flow
LBSPARE_RESULTS = $(LBSPARE_FLOW)/results
LBSPARE_STAMPS = $(LBSPARE_FLOW)/stamps
ORFS_LBSPARE = $(call orfs_at,$(LBSPARE_FLOW),$(LABELS_RTL))
LBFILL_BUILD = $(BUILD)/labels_fill
LBFILL_FLOW = $(LBFILL_BUILD)/flow
LBFILL_RESULTS = $(LBFILL_FLOW)/results
LBFILL_STAMPS = $(LBFILL_FLOW)/stamps
ORFS_LBFILL = $(call orfs_at,$(LBFILL_FLOW),$(LABELS_RTL))

.PHONY: labels-source labels-synth labels-global-place labels-place labels-cts labels-route labels-final labels-spare \
	labels-release labels-views labels-update-views labels-checks labels-hashes labels-inventory labels-update-inventory

labels-source: $(LABELS_SOURCE_STAMPS)/source.sha
labels-synth: $(LABELS_STAMPS)/synth.sha
labels-global-place: $(LABELS_STAMPS)/global_place.sha
labels-place: $(LABELS_STAMPS)/place.sha
labels-cts: $(LABELS_STAMPS)/cts.sha
labels-route: $(LABELS_STAMPS)/route.sha
labels-final: $(LABELS_STAMPS)/final.sha
labels-spare: $(LBSPARE_STAMPS)/route.sha
labels-release: $(LBFILL_STAMPS)/final.sha

# PATCHED COPY
# Release 1.3's patches, then release 1.6's, then release 1.8's, each in its order.
$(LABELS_SOURCE_STAMPS)/source.sha: FORCE
	@$(call patched_copy,$(LABELS_SOURCE_STAMPS),$(LABELS_SRC),$(LABELS_PATCHES),$(LABELS_DESIGN))

# FROZEN START
# Release 1.6's die, core rows and pins, from its committed LEF and the flow's die and core, for the [frozen] table of
# carthage_dil_labels.toml: release 1.8 takes release 1.6's place in the chip.
LABELS_FROZEN_START = $(BUILD)/eco/$(LABELS_NAME)/frozen_start.def
.PHONY: labels-frozen-start
labels-frozen-start: $(LABELS_FROZEN_START)
$(LABELS_FROZEN_START): views/gap/lef/carthage_dil.lef $(CONFIG) scripts/frozen_start.py
	mkdir -p $(@D)
	python3 scripts/frozen_start.py --lef views/gap/lef/carthage_dil.lef --config $(CONFIG) --out $@

# FLOW
# The base flow's stages, configuration and inputs, on the patched RTL itself, not the copy's stamp, since that
# changes with every file under tests/.
LABELS_SYNTH_INPUTS = $(LABELS_RTL) constraints/func.sdc constraints/flow.sdc $(CONFIG)
$(eval $(call flow_stages,$(LABELS_STAMPS),$(LABELS_RESULTS),$(ORFS_LABELS),$(LABELS_SYNTH_INPUTS),\
	$(LABELS_SOURCE_STAMPS)/source.sha,,))

# SPARES
# Release 1.5's spare stage on the routed database, with its plan and one more cluster (spare/plan_1_8.json).
$(LBSPARE_STAMPS)/route.sha: $(LABELS_STAMPS)/final.sha FORCE
	@$(call spare_stage,$(LBSPARE_STAMPS),$(LBSPARE_RESULTS),$(LABELS_RESULTS),$(LABELS_STAMPS)/final.sha,$(ORFS_LBSPARE),,\
		$(SPARE_DIR)/plan_1_8.json)

# FILL, FINAL STAGE AND ACTIV FILL
$(LBFILL_STAMPS)/route.sha: $(LBSPARE_STAMPS)/route.sha FORCE
	@$(call fill_route,$(LBFILL_STAMPS),$(LBFILL_RESULTS),$(LBSPARE_RESULTS)/5_route,$(LBSPARE_STAMPS)/route.sha,$(ORFS_LBFILL))

$(LBFILL_STAMPS)/final.sha: $(LBFILL_STAMPS)/route.sha FORCE
	@$(call fill_final,$(LBFILL_STAMPS),$(LBFILL_RESULTS),$(ORFS_LBFILL))

# VIEWS AND OWN CHECKS ON RELEASE 1.8
# The views, the routed clock report, the fill timing, the four-state and latency checks on release 1.8's design
# description, the floorplan and scan checks on its final database; then the tree check on its own clock-tree database
# and the spare inventory.
LABELS_MAKE = $(MAKE) --no-print-directory BUILD=$(LBFILL_BUILD) VIEWS_AFTER=
LABELS_CHECK_STEPS = views clock-report-routed fill-timing "fourstate FOURSTATE_DESIGN=$(LABELS_DESIGN)" \
	"latency-table LATENCY_DESIGN=$(LABELS_DESIGN)" \
	"check-floorplan CHECK_ODB=$(LBFILL_RESULTS)/6_final.odb CHECK_LEGAL=1" "scan-shift SCAN_ODB=$(LBFILL_RESULTS)/6_final.odb"
LABELS_OWN_STEPS = "clock-report CLOCK_ODB=$(LABELS_RESULTS)/4_cts.odb" labels-inventory

labels-views: labels-release
	$(LABELS_MAKE) views

labels-update-views: labels-release
	$(LABELS_MAKE) update-views VIEWS_COMMITTED=$(LABELS_VIEWS)

labels-checks: labels-release
	@failed=""; \
	$(call signoff_steps,$(LABELS_MAKE),$(LABELS_CHECK_STEPS), (release 1.8)); \
	$(call signoff_steps,$(MAKE) --no-print-directory,$(LABELS_OWN_STEPS), (release 1.8)); \
	if [ -n "$$failed" ]; then echo "make labels-checks: failed:$$failed"; exit 1; fi; echo "make labels-checks: every step passed"

# SPARE INVENTORY
# spare/inventory_1_8.csv: every spare and tie of release 1.8's final database, committed and compared as for 1.5.
LABELS_INVENTORY = $(SPARE_DIR)/inventory_1_8.csv
LABELS_INVENTORY_HEADER = \# Generated by spare\/inventory.tcl (make labels-update-inventory) from release 1.8's final database. Do not edit.
labels_inventory = mkdir -p $(LBFILL_BUILD) && \
	INVENTORY_ODB=$(LBFILL_RESULTS)/6_final.odb INVENTORY_OUT=$(LBFILL_BUILD)/inventory.csv \
		openroad -exit -no_init -threads 1 $(SPARE_DIR)/inventory.tcl && \
	sed -i "1s/.*/$(LABELS_INVENTORY_HEADER)/" $(LBFILL_BUILD)/inventory.csv
labels-inventory:
	$(labels_inventory)
	diff -q $(LABELS_INVENTORY) $(LBFILL_BUILD)/inventory.csv

labels-update-inventory:
	$(labels_inventory)
	cp $(LBFILL_BUILD)/inventory.csv $(LABELS_INVENTORY)

# STAGE HASHES
labels-hashes:
	scripts/stage_hashes.sh $(LABELS_RESULTS) $(LABELS_FLOW)/logs $(LABELS_FLOW)/hashes.txt
	STAGE_LIST="spare_start:spare spare_placed:spare spare_scratch_routed:spare_route 5_route:spare_splice" \
		scripts/stage_hashes.sh $(LBSPARE_RESULTS) $(LBSPARE_FLOW)/logs $(LBSPARE_FLOW)/hashes.txt
	STAGE_LIST="fill_start:fill 5_route:fill 6_1_fill 6_final:6_report" \
		scripts/stage_hashes.sh $(LBFILL_RESULTS) $(LBFILL_FLOW)/logs $(LBFILL_FLOW)/hashes.txt
	sha1sum $(LBFILL_RESULTS)/6_final.gds | cut -c1-20 | sed 's/$$/ 6_final.gds/' | tee -a $(LBFILL_FLOW)/hashes.txt
