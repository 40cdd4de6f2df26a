# POWER RECOVERY (RELEASE 1.7)
# Release 1.6's function rebuilt from synthesis at lower power: the patched copy of release 1.6 ($(GAP_SRC), written
# by make gap-source) through the whole flow with flow/config_power.mk in $(POWER_FLOW), then the spare stage of
# release 1.5 in $(PWSPARE_FLOW) and the fill stage of release 1.4 in $(PWFILL_FLOW), whose final database and GDS are
# release 1.7. The bench, model and cases are release 1.6's, so the design description is the gap's.
POWER_BUILD = $(BUILD)/power
POWER_FLOW = $(POWER_BUILD)/flow
POWER_RESULTS = $(POWER_FLOW)/results
POWER_STAMPS = $(POWER_FLOW)/stamps
POWER_FLOW_CONFIG = flow/config_power.mk
POWER_SIGNOFF_CONFIG = signoff/carthage_dil_power.toml
POWER_DENSITY_CONFIG = signoff/carthage_dil_power_density.toml
POWER_VIEWS = views/power
POWER_SOURCE_STAMP = $(BUILD)/eco/gap/flow/stamps/source.sha
POWER_RTL = $(addprefix $(BUILD)/eco/gap/src/,$(RTL_FILES))
ORFS_POWER = $(call orfs_at,$(POWER_FLOW),$(POWER_RTL)) DESIGN_CONFIG=$(abspath $(POWER_FLOW_CONFIG))
PWSPARE_BUILD = $(BUILD)/power_spare
PWSPARE_FLOW = $(PWSPARE_BUILD)/flow
PWSPARE_RESULTS = $(PWSPARE_FLOW)/results
PWSPARE_STAMPS = $(PWSPARE_FLOW)/stamps
ORFS_PWSPARE = $(call orfs_at,$(PWSPARE_FLOW),$(POWER_RTL)) NUM_CORES=$(SPARE_THREADS)
PWFILL_BUILD = $(BUILD)/power_fill
PWFILL_FLOW = $(PWFILL_BUILD)/flow
PWFILL_RESULTS = $(PWFILL_FLOW)/results
PWFILL_STAMPS = $(PWFILL_FLOW)/stamps
ORFS_PWFILL = $(call orfs_at,$(PWFILL_FLOW),$(POWER_RTL)) NUM_CORES=$(SPARE_THREADS)

.PHONY: power-synth power-global-place power-place power-cts power-route power-final power-spare power-release power-views \
	power-update-views power-checks power-hashes power-table power-table-test

power-synth: $(POWER_STAMPS)/synth.sha
power-global-place: $(POWER_STAMPS)/global_place.sha
power-place: $(POWER_STAMPS)/place.sha
power-cts: $(POWER_STAMPS)/cts.sha
power-route: $(POWER_STAMPS)/route.sha
power-final: $(POWER_STAMPS)/final.sha
power-spare: $(PWSPARE_STAMPS)/route.sha
power-release: $(PWFILL_STAMPS)/final.sha

# FLOW
# The stages of the base flow, each with the same inputs and the power configuration.
# $(call power_stage,NAME,INPUTS,ORFS TARGETS)
power_stage = $(call stage_at,$(POWER_STAMPS),$(1),$(2) $(POWER_FLOW_CONFIG),$(ORFS_POWER) $(3))
# The patched RTL itself, not the copy's stamp, since that changes with every file under tests/.
POWER_SYNTH_INPUTS = $(POWER_RTL) constraints/func.sdc constraints/flow.sdc $(CONFIG)

$(POWER_STAMPS)/synth.sha: $(POWER_SOURCE_STAMP) FORCE
	@$(call power_stage,synth,$(POWER_SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth)

$(POWER_STAMPS)/floorplan.sha: $(POWER_STAMPS)/synth.sha FORCE
	@$(call power_stage,floorplan,$(POWER_STAMPS)/synth.sha $(FLOORPLAN_INPUTS),do-floorplan)

$(POWER_STAMPS)/global_place.sha: $(POWER_STAMPS)/floorplan.sha FORCE
	@$(call power_stage,global_place,$(POWER_STAMPS)/floorplan.sha $(GLOBAL_PLACE_INPUTS),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

$(POWER_STAMPS)/place.sha: $(POWER_STAMPS)/global_place.sha FORCE
	@$(call power_stage,place,$(POWER_STAMPS)/global_place.sha $(PLACE_INPUTS),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

$(POWER_STAMPS)/cts.sha: $(POWER_STAMPS)/place.sha FORCE
	@$(call power_stage,cts,$(POWER_STAMPS)/place.sha $(CTS_INPUTS) flow/clock_leaves.tcl,do-cts && \
		CLOCK_SLEW_ODB=$(POWER_RESULTS)/4_cts.odb openroad -exit -no_init -threads $(FLOW_THREADS) flow/clock_slew.tcl)

$(POWER_STAMPS)/route.sha: $(POWER_STAMPS)/cts.sha FORCE
	@$(call power_stage,route,$(POWER_STAMPS)/cts.sha $(ROUTE_INPUTS),do-5_1_grt do-5_2_route && \
		cp $(POWER_RESULTS)/5_2_route.odb $(POWER_RESULTS)/5_2_route_drt.odb)

$(POWER_STAMPS)/clock_trim.sha: $(POWER_STAMPS)/route.sha FORCE
	@$(call power_stage,clock_trim,$(POWER_STAMPS)/route.sha $(CLOCK_TRIM_INPUTS),\
		run RUN_SCRIPT=$(abspath flow/eco_clock.tcl) RUN_LOG_NAME_STEM=5_2_eco_clock CORNERS=slow)

$(POWER_STAMPS)/eco.sha: $(POWER_STAMPS)/clock_trim.sha FORCE
	@$(call power_stage,eco,$(POWER_STAMPS)/clock_trim.sha $(ECO_INPUTS),\
		run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_2_eco && $(ORFS_POWER) do-5_3_fillcell do-5_route do-5_route.sdc)

$(POWER_STAMPS)/final.sha: $(POWER_STAMPS)/eco.sha FORCE
	@$(call power_stage,final,$(POWER_STAMPS)/eco.sha $(FINAL_INPUTS),do-finish do-gds)

# SPARES
# Release 1.5's spare stage on the routed database, with its plan.
$(PWSPARE_STAMPS)/route.sha: $(POWER_STAMPS)/final.sha FORCE
	@$(call stage_at,$(PWSPARE_STAMPS),route,$(POWER_STAMPS)/final.sha $(SPARE_ROUTE_INPUTS),\
		mkdir -p $(PWSPARE_RESULTS) && cp $(POWER_RESULTS)/6_final.odb $(PWSPARE_RESULTS)/spare_start.odb && \
		cp $(POWER_RESULTS)/6_final.sdc $(PWSPARE_RESULTS)/spare_start.sdc && \
		$(ORFS_PWSPARE) run RUN_SCRIPT=$(abspath $(SPARE_DIR)/spare.tcl) RUN_LOG_NAME_STEM=spare \
			SPARE_PLAN=$(abspath $(SPARE_DIR)/plan.json) SPARE_DIR=$(abspath $(SPARE_DIR)) && \
		$(ORFS_PWSPARE) run RUN_SCRIPT=$(abspath $(SPARE_DIR)/route.tcl) RUN_LOG_NAME_STEM=spare_route HELD_NAME=spare && \
		$(ORFS_PWSPARE) run RUN_SCRIPT=$(abspath $(SPARE_DIR)/splice.tcl) RUN_LOG_NAME_STEM=spare_splice HELD_NAME=spare \
			HELD_START=spare_placed HELD_OUT=5_route SPARE_DIR=$(abspath $(SPARE_DIR)))

# FILL, FINAL STAGE AND ACTIV FILL
$(PWFILL_STAMPS)/route.sha: $(PWSPARE_STAMPS)/route.sha FORCE
	@$(call fill_route,$(PWFILL_STAMPS),$(PWFILL_RESULTS),$(PWSPARE_RESULTS)/5_route,$(PWSPARE_STAMPS)/route.sha,$(ORFS_PWFILL))

$(PWFILL_STAMPS)/final.sha: $(PWFILL_STAMPS)/route.sha FORCE
	@$(call fill_final,$(PWFILL_STAMPS),$(PWFILL_RESULTS),$(ORFS_PWFILL))

# VIEWS AND OWN CHECKS ON RELEASE 1.7
# As for release 1.6, with the tree check on release 1.7's own clock-tree database and the spare inventory.
POWER_MAKE = $(MAKE) --no-print-directory BUILD=$(PWFILL_BUILD) VIEWS_AFTER=
POWER_CHECK_STEPS = views clock-report-routed fill-timing "fourstate FOURSTATE_DESIGN=$(GAP_DESIGN)" \
	"latency-table LATENCY_DESIGN=$(GAP_DESIGN)" \
	"check-floorplan CHECK_ODB=$(PWFILL_RESULTS)/6_final.odb CHECK_LEGAL=1" "scan-shift SCAN_ODB=$(PWFILL_RESULTS)/6_final.odb"
POWER_OWN_STEPS = "clock-report CLOCK_ODB=$(POWER_RESULTS)/4_cts.odb" power-inventory

power-views: power-release
	$(POWER_MAKE) views

power-update-views: power-release
	$(POWER_MAKE) update-views VIEWS_COMMITTED=$(POWER_VIEWS)

power-checks: power-release
	@failed=""; \
	$(call signoff_steps,$(POWER_MAKE),$(POWER_CHECK_STEPS), (power)); \
	$(call signoff_steps,$(MAKE) --no-print-directory,$(POWER_OWN_STEPS), (power)); \
	if [ -n "$$failed" ]; then echo "make power-checks: failed:$$failed"; exit 1; fi; echo "make power-checks: every step passed"

# SPARE INVENTORY
# spare/inventory_1_7.csv: every spare and tie of release 1.7's final database, committed and compared as for 1.5.
POWER_INVENTORY = $(SPARE_DIR)/inventory_1_7.csv
POWER_INVENTORY_HEADER = \# Generated by spare\/inventory.tcl (make power-update-inventory) from release 1.7's final database. Do not edit.
.PHONY: power-inventory power-update-inventory
power-inventory:
	mkdir -p $(PWFILL_BUILD)
	INVENTORY_ODB=$(PWFILL_RESULTS)/6_final.odb INVENTORY_OUT=$(PWFILL_BUILD)/inventory.csv \
		openroad -exit -no_init -threads 1 $(SPARE_DIR)/inventory.tcl
	sed -i "1s/.*/$(POWER_INVENTORY_HEADER)/" $(PWFILL_BUILD)/inventory.csv
	diff -q $(POWER_INVENTORY) $(PWFILL_BUILD)/inventory.csv

power-update-inventory:
	mkdir -p $(PWFILL_BUILD)
	INVENTORY_ODB=$(PWFILL_RESULTS)/6_final.odb INVENTORY_OUT=$(PWFILL_BUILD)/inventory.csv \
		openroad -exit -no_init -threads 1 $(SPARE_DIR)/inventory.tcl
	sed -i "1s/.*/$(POWER_INVENTORY_HEADER)/" $(PWFILL_BUILD)/inventory.csv
	cp $(PWFILL_BUILD)/inventory.csv $(POWER_INVENTORY)

# STAGE HASHES
power-hashes:
	scripts/stage_hashes.sh $(POWER_RESULTS) $(POWER_FLOW)/logs $(POWER_FLOW)/hashes.txt
	STAGE_LIST="spare_start:spare spare_placed:spare spare_scratch_routed:spare_route 5_route:spare_splice" \
		scripts/stage_hashes.sh $(PWSPARE_RESULTS) $(PWSPARE_FLOW)/logs $(PWSPARE_FLOW)/hashes.txt
	STAGE_LIST="fill_start:fill 5_route:fill 6_1_fill 6_final:6_report" \
		scripts/stage_hashes.sh $(PWFILL_RESULTS) $(PWFILL_FLOW)/logs $(PWFILL_FLOW)/hashes.txt
	sha1sum $(PWFILL_RESULTS)/6_final.gds | cut -c1-20 | sed 's/$$/ 6_final.gds/' | tee -a $(PWFILL_FLOW)/hashes.txt

# POWER BY GROUP
# scripts/power_table.tcl and .py on a signoff run's database, parasitics and workload activity (POWER_RUN, the run's
# folder under build/signoff), against the run's own power_mw.
POWER_RUN ?= $(BUILD)/signoff/carthage_dil_power
POWER_TABLE_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib
power-table:
	POWER_LIBS="$(POWER_TABLE_LIBS)" POWER_ODB=$(POWER_RUN)/layout/final.odb \
		POWER_SPEF=$(POWER_RUN)/parasitics/typ_1p20V_25C.spef POWER_ACTIVITY=$(POWER_RUN)/activity/activity.tcl \
		POWER_OUT=$(POWER_RUN)/power_table openroad -exit -no_init -threads $(CHECK_THREADS) scripts/power_table.tcl \
		> $(POWER_RUN)/power_table.log 2>&1 || { tail -n 20 $(POWER_RUN)/power_table.log; exit 1; }
	python3 scripts/power_table.py --tables $(POWER_RUN)/power_table --cycles "$$(awk '/^SIGNOFF clock clk_core/ {print $$5}' $(POWER_RUN)/activity/run.log)" \
		--signoff-mw $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
			$(POWER_RUN)/report.json) > $(POWER_RUN)/power_table.txt; \
		status=$$?; cat $(POWER_RUN)/power_table.txt; exit $$status

# The sums on a committed case (tests/cases/power_table, 0.31941 mW): they must pass against that figure and fail
# against one 1% away.
power-table-test:
	python3 scripts/power_table.py --tables tests/cases/power_table --cycles 1000 --frames 1 --signoff-mw 0.31941 > /dev/null
	if python3 scripts/power_table.py --tables tests/cases/power_table --cycles 1000 --frames 1 --signoff-mw 0.3226 \
		> /dev/null 2>&1; then echo "power-table-test: a total 1% off passed"; exit 1; fi
	@echo "power-table-test: passed"
