# FILL (RELEASE 1.4)
# The fill stage works on release 1.3's final database ($(ECO_RESULTS)/6_final.odb) in $(FILL_FLOW): decaps in
# place of the wider fillers and metal fill in the database (fill/fill.tcl), then ORFS's final stage and GDS, then
# Activ fill in the GDS's top cell (fill/activ.py). The netlist, RTL and cases are release 1.3's, so the design
# description is the ECO's. The own checks and the views run on it as on the base, with BUILD=$(FILL_BUILD).
FILL_DIR = fill
FILL_BUILD = $(BUILD)/fill
FILL_FLOW = $(FILL_BUILD)/flow
FILL_RESULTS = $(FILL_FLOW)/results
FILL_STAMPS = $(FILL_FLOW)/stamps
FILL_SIGNOFF_CONFIG = signoff/carthage_dil_fill.toml
DENSITY_CONFIG = signoff/carthage_dil_density.toml
FILL_VIEWS = views/fill
ORFS_FILL = $(call orfs_at,$(FILL_FLOW),$(addprefix $(ECO_SRC)/,$(RTL_FILES)))

.PHONY: fill-route fill-final fill-timing fill-views fill-update-views fill-checks fill-hashes

fill-route: $(FILL_STAMPS)/route.sha
fill-final: $(FILL_STAMPS)/final.sha

# FILL STAGE
# $(call fill_route,STAMPS,RESULTS,START,START STAMP,ORFS COMMAND): the fill session on START.odb and START.sdc,
# copied into RESULTS, whose database goes to RESULTS/5_route.odb. Release 1.5 (mk/spare.mk) calls it too.
FILL_ROUTE_INPUTS = $(CONFIG) $(FILL_DIR)/fill.tcl $(FILL_DIR)/rules.json
fill_route = $(call stage_at,$(1),route,$(4) $(FILL_ROUTE_INPUTS),\
		mkdir -p $(2) && cp $(3).odb $(2)/fill_start.odb && cp $(3).sdc $(2)/fill_start.sdc && \
		$(5) run RUN_SCRIPT=$(abspath $(FILL_DIR)/fill.tcl) RUN_LOG_NAME_STEM=fill \
			FILL_RULES=$(abspath $(FILL_DIR)/rules.json))
$(FILL_STAMPS)/route.sha: $(ECO_STAMPS)/final.sha FORCE
	@$(call fill_route,$(FILL_STAMPS),$(FILL_RESULTS),$(ECO_RESULTS)/6_final,$(ECO_STAMPS)/final.sha,$(ORFS_FILL))

# ORFS's final stage, then the Activ fill on its GDS. ORFS's own stream stays as 6_1_merged.gds.
# $(call fill_final,STAMPS,RESULTS,ORFS COMMAND)
FILL_FINAL_INPUTS = $(FINAL_INPUTS) $(FILL_DIR)/activ.py
fill_final = $(call stage_at,$(1),final,$(1)/route.sha $(FILL_FINAL_INPUTS),\
		$(3) do-finish do-gds && \
		$(PYTHON_EXE) $(FILL_DIR)/activ.py --gds $(2)/6_1_merged.gds --top carthage_dil --out $(2)/6_final.gds)
$(FILL_STAMPS)/final.sha: $(FILL_STAMPS)/route.sha FORCE
	@$(call fill_final,$(FILL_STAMPS),$(FILL_RESULTS),$(ORFS_FILL))

# VIEWS AND OWN CHECKS ON THE FILLED DATABASE
# The same as the ECO's, with fill-timing, the worst paths at each corner and mode with the fill in the extraction.
FILL_MAKE = $(MAKE) --no-print-directory BUILD=$(FILL_BUILD) VIEWS_AFTER=
FILL_CHECK_STEPS = views clock-report-routed fill-timing "fourstate FOURSTATE_DESIGN=$(ECO_DESIGN)" \
	"latency-table LATENCY_DESIGN=$(ECO_DESIGN)" \
	"check-floorplan CHECK_ODB=$(FILL_RESULTS)/6_final.odb CHECK_LEGAL=1" "scan-shift SCAN_ODB=$(FILL_RESULTS)/6_final.odb"

fill-views: fill-final
	$(FILL_MAKE) views

fill-update-views: fill-final
	$(FILL_MAKE) update-views VIEWS_COMMITTED=$(FILL_VIEWS)

fill-checks: fill-final
	@$(call run_checks,$(FILL_MAKE),$(FILL_CHECK_STEPS), (fill),fill-checks)

# STAGE HASHES
# $(FILL_FLOW)/hashes.txt: the start copy, the fill session's database and the final stage's, with their thread
# counts, and the GDS with the Activ fill.
fill-hashes:
	STAGE_LIST="fill_start:fill 5_route:fill 6_1_fill 6_final:6_report" \
		scripts/stage_hashes.sh $(FILL_RESULTS) $(FILL_FLOW)/logs $(FILL_FLOW)/hashes.txt
	sha1sum $(FILL_RESULTS)/6_final.gds | cut -c1-20 | sed 's/$$/ 6_final.gds/' | tee -a $(FILL_FLOW)/hashes.txt

# TIMING WITH THE FILL
# fill/timing.tcl for each mode at both corners on the views' SPEF, which holds the fill as grounded metal
# (scripts/abstract/extract.tcl). Every session runs even when one before it fails.
FILL_TIMING_RUN = $(BUILD)/fill_timing
fill_timing_run = FILL_TIMING_LIBS="$(LIBERTY_$(2))" FILL_TIMING_ODB=$(VIEWS_ODB) \
	FILL_TIMING_SPEF=$(VIEWS)/spef/carthage_dil_$(2).spef FILL_TIMING_SDC=constraints/$(1).sdc \
	FILL_TIMING_MODE=$(1) FILL_TIMING_CORNER=$(2) openroad -exit -no_init -threads $(CHECK_THREADS) $(FILL_DIR)/timing.tcl \
	> $(FILL_TIMING_RUN)/$(1)_$(2).log 2>&1 || status=1; grep -h '^fill timing:\|^FILL TIMING' $(FILL_TIMING_RUN)/$(1)_$(2).log;

fill-timing: views-spef
	mkdir -p $(FILL_TIMING_RUN)
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast,$(call fill_timing_run,$(mode),$(corner)))) \
	exit $$status
