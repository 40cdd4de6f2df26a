BUILD ?= build
FLOW_BUILD = $(BUILD)/flow
STAMPS = $(FLOW_BUILD)/stamps
RESULTS = $(FLOW_BUILD)/results
# THREAD COUNTS
# A stage's database can depend on the thread count that built it, so the counts are fixed here and `make` with no
# arguments is the released build: FLOW_THREADS for every flow stage (ORFS's NUM_CORES, which the ECO stages' own
# extraction sessions take too), CHECK_THREADS for our own checks, which write no database. The views and their checks
# run on one thread (mk/views.mk, mk/abstract.mk). A NUM_CORES given to make is not used.
FLOW_THREADS = 8
CHECK_THREADS = 8

RTL_FILES ?= rtl/dil_pkg.sv $(filter-out rtl/dil_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONFIG = flow/config.mk

# $(call orfs_at,WORK FOLDER,RTL FILES): ORFS's make on a work folder of our own. It runs its targets one after
# the other (-j 1) even under a parallel make: with make signoff's -j 2, ORFS's GDS merge of release 1.5 started
# before its final stage had written 6_final.def (run r24).
orfs_at = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath $(CONFIG)) \
	VERILOG_FILES="$(abspath $(2))" \
	WORK_HOME=$(abspath $(1)) \
	RESULTS_DIR=$(abspath $(1)/results) \
	LOG_DIR=$(abspath $(1))/logs \
	REPORTS_DIR=$(abspath $(1))/reports \
	OBJECTS_DIR=$(abspath $(1))/objects \
	NUM_CORES=$(FLOW_THREADS)
ORFS = $(call orfs_at,$(FLOW_BUILD),$(RTL_FILES))

# STAGE INPUTS
SYNTH_INPUTS = $(RTL_FILES) constraints/func.sdc constraints/flow.sdc $(CONFIG)
FLOORPLAN_INPUTS = $(CONFIG) flow/make_tracks.tcl flow/routing_layers.tcl flow/scan_replace.tcl \
	flow/macro_place.tcl flow/pins.tcl flow/carthage_dil.pins flow/tapcell.tcl flow/pdn.tcl
GLOBAL_PLACE_INPUTS = $(CONFIG) flow/scan_stitch.tcl flow/tie_merge.tcl
PLACE_INPUTS = $(CONFIG)
CTS_INPUTS = $(CONFIG) constraints/func.sdc constraints/flow.sdc flow/cts_dividers.tcl flow/post_cts.tcl flow/clock_targets.tcl \
	flow/reset_tree.tcl flow/clock_fanout.tcl flow/clock_slew.tcl
ROUTE_INPUTS = $(CONFIG) flow/global_route.tcl flow/antennas.tcl
CLOCK_TRIM_INPUTS = $(CONFIG) flow/eco_clock.tcl flow/clock_trim.tcl flow/clock_targets.tcl flow/eco_procs.tcl \
	flow/eco_extract.tcl flow/final_names.tcl mk/corners.mk
ECO_INPUTS = $(CONFIG) flow/eco.tcl flow/antenna_rounds.tcl flow/eco_procs.tcl flow/eco_extract.tcl mk/corners.mk
FINAL_INPUTS = $(CONFIG) flow/pre_final.tcl flow/final_supply.tcl flow/final_names.tcl

# A stage runs again only when the content of its inputs, or the stamp of the stage before it, has changed. ORFS's own
# make goes by file dates, so its do- targets are called directly.
# $(call stage_at,STAMP FOLDER,NAME,INPUTS,COMMAND)
stage_at = mkdir -p $(1); \
	hash=$$(cat $(3) | sha256sum | cut -c1-64); \
	if [ "$$hash" = "$$(cat $(1)/$(2).sha 2>/dev/null)" ]; then \
		echo "$(2) is up to date"; \
	else \
		rm -f $(1)/$(2).sha && $(4) && echo $$hash > $(1)/$(2).sha; \
	fi
# $(call stage,NAME,INPUTS,ORFS TARGETS)
stage = $(call stage_at,$(STAMPS),$(1),$(2),$(ORFS) $(3))

.DEFAULT_GOAL := final

# HAND-OFF VIEWS AND THEIR CHECKS
include $(sort $(wildcard mk/*.mk))
.PHONY: synth floorplan global_place place cts route clock_trim eco final flow-ci check-floorplan ci picture FORCE

synth: $(STAMPS)/synth.sha
floorplan: $(STAMPS)/floorplan.sha
global_place: $(STAMPS)/global_place.sha
place: $(STAMPS)/place.sha
cts: $(STAMPS)/cts.sha
route: $(STAMPS)/route.sha
clock_trim: $(STAMPS)/clock_trim.sha
eco: $(STAMPS)/eco.sha
final: $(STAMPS)/final.sha

$(STAMPS)/synth.sha: FORCE
	@$(call stage,synth,$(SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth)

$(STAMPS)/floorplan.sha: $(STAMPS)/synth.sha FORCE
	@$(call stage,floorplan,$(STAMPS)/synth.sha $(FLOORPLAN_INPUTS),do-floorplan)

$(STAMPS)/global_place.sha: $(STAMPS)/floorplan.sha FORCE
	@$(call stage,global_place,$(STAMPS)/floorplan.sha $(GLOBAL_PLACE_INPUTS),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

$(STAMPS)/place.sha: $(STAMPS)/global_place.sha FORCE
	@$(call stage,place,$(STAMPS)/global_place.sha $(PLACE_INPUTS),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

# The tree is held to 130 ps of clock-pin slew at the typical corner before routing starts (flow/clock_slew.tcl).
$(STAMPS)/cts.sha: $(STAMPS)/place.sha FORCE
	@$(call stage,cts,$(STAMPS)/place.sha $(CTS_INPUTS),do-cts && CLOCK_SLEW_ODB=$(RESULTS)/4_cts.odb openroad -exit -no_init -threads $(FLOW_THREADS) flow/clock_slew.tcl)

# The router's database is kept as 5_2_route_drt.odb. The clock trim works on it at the slow corner alone
# (flow/eco_clock.tcl, 5_2_route_trim.odb); the ECO stage then mends that with both corners loaded (flow/eco.tcl)
# and writes 5_2_route.odb, which ORFS's fill step then reads.
$(STAMPS)/route.sha: $(STAMPS)/cts.sha FORCE
	@$(call stage,route,$(STAMPS)/cts.sha $(ROUTE_INPUTS),do-5_1_grt do-5_2_route && cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_drt.odb)

$(STAMPS)/clock_trim.sha: $(STAMPS)/route.sha FORCE
	@$(call stage,clock_trim,$(STAMPS)/route.sha $(CLOCK_TRIM_INPUTS),run RUN_SCRIPT=$(abspath flow/eco_clock.tcl) RUN_LOG_NAME_STEM=5_2_eco_clock CORNERS=slow)

$(STAMPS)/eco.sha: $(STAMPS)/clock_trim.sha FORCE
	@$(call stage,eco,$(STAMPS)/clock_trim.sha $(ECO_INPUTS),run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_2_eco && $(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc)

$(STAMPS)/final.sha: $(STAMPS)/eco.sha FORCE
	@$(call stage,final,$(STAMPS)/eco.sha $(FINAL_INPUTS),do-finish do-gds)

# CI
# The flow through global placement, then the floorplan and scan targets and signoff's early checks on the placed
# database.
SIGNOFF_CONFIG = signoff/carthage_dil.toml
CHECK_ODB ?= $(RESULTS)/3_3_place_gp.odb
CHECK_LEGAL ?= 0

flow-ci: global_place
	$(MAKE) --no-print-directory check-floorplan

check-floorplan:
	CHECK_ODB=$(CHECK_ODB) CHECK_LEGAL=$(CHECK_LEGAL) CHECK_CONFIG=$(CONFIG) openroad -exit -no_init -threads $(CHECK_THREADS) scripts/check_floorplan.tcl

ci:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci
	$(MAKE) --no-print-directory eco-source
	python3 -m pytest -q -p no:cacheprovider $(ECO_SRC)/model/test_model.py
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,faults --out $(BUILD)/signoff/ci_eco
	signoff run $(FILL_SIGNOFF_CONFIG) --only lock --out $(BUILD)/signoff/ci_fill
	signoff run $(DENSITY_CONFIG) --only lock --out $(BUILD)/signoff/ci_density
	signoff run $(SPARE_SIGNOFF_CONFIG) --only lock --out $(BUILD)/signoff/ci_spare
	signoff run $(SPARE_DENSITY_CONFIG) --only lock --out $(BUILD)/signoff/ci_spare_density
	$(MAKE) --no-print-directory gap-source
	python3 -m pytest -q -p no:cacheprovider $(GAP_SRC)/model/test_model.py
	signoff run $(GAP_CONFIG) --only lock,design,bench,mutants,faults --out $(BUILD)/signoff/ci_gap
	signoff run $(GAP_DENSITY_CONFIG) --only lock --out $(BUILD)/signoff/ci_gap_density
	signoff run $(POWER_SIGNOFF_CONFIG) --only lock,design,bench,mutants,faults --out $(BUILD)/signoff/ci_power
	signoff run $(POWER_DENSITY_CONFIG) --only lock --out $(BUILD)/signoff/ci_power_density
	$(MAKE) --no-print-directory gap-tools-test
	$(MAKE) --no-print-directory spare-tools-test
	$(MAKE) --no-print-directory power-table-test
	$(MAKE) --no-print-directory fourstate
	$(MAKE) --no-print-directory flow-ci
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory power-global-place
	signoff run $(POWER_SIGNOFF_CONFIG) --early $(POWER_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory scan-shift

# PICTURES
# $(BUILD)/pictures/STAGE.png from a stage's database, e.g. make picture PICTURE_STAGE=3_place
PICTURE_STAGE ?= 3_place
picture:
	mkdir -p $(BUILD)/pictures
	echo 'read_db $(RESULTS)/$(PICTURE_STAGE).odb; write_def $(BUILD)/pictures/$(PICTURE_STAGE).def' > $(BUILD)/pictures/write_def.tcl
	openroad -exit -no_init $(BUILD)/pictures/write_def.tcl
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/pictures/$(PICTURE_STAGE).def $(BUILD)/pictures/$(PICTURE_STAGE).png

# SCAN SHIFT AND FOUR-STATE CHECKS
# scan-shift reads the placed database unless SCAN_ODB names another, such as $(RESULTS)/6_final.odb.
SCAN_ODB ?= $(RESULTS)/3_3_place_gp.odb

.PHONY: scan-shift fourstate

scan-shift:
	python3 scripts/scan_shift.py --odb $(SCAN_ODB) --out $(BUILD)/scan_shift

FOURSTATE_DESIGN ?= design.json
fourstate:
	scripts/fourstate.sh --design $(FOURSTATE_DESIGN) --out $(BUILD)/fourstate

# SIGN-OFF
# First the databases: release 1.2 (the flow above), then release 1.3 (the LLR range ECO on it, mk/eco.mk), then
# side by side release 1.4 (the fill stage on 1.3, mk/fill.mk, at FLOW_THREADS) and release 1.5 (spares and the
# same fill on 1.3, mk/spare.mk, at SPARE_THREADS). Then, side by side, each release's views, own checks and signoff
# run, and the density runs on the GDS of releases 1.4 and 1.5. A step runs even when another has failed, and the
# target fails at the end if any did. Each release run must end SIGNOFF PASS, and each density run SIGNOFF OPEN or
# PASS, since its pending rows are the chip's layers. With no arguments the four release runs take --release; the
# runs share the machine at SIGNOFF_JOBS each, four at a time. The record is written by runs of their own, since
# signoff takes --record and --release only in separate runs: make signoff SIGNOFF_ARGS="--record"
SIGNOFF_JOBS = 4
SIGNOFF_ARGS ?= --release
# The density run has open rows (the chip's TopMetal2), which a release run does not allow.
DENSITY_ARGS ?=
SIGNOFF_STATUS = $(BUILD)/signoff/status
SIGNOFF_STEPS = views clock-report clock-report-routed fourstate latency-table \
	"check-floorplan CHECK_ODB=$(RESULTS)/6_final.odb CHECK_LEGAL=1" "scan-shift SCAN_ODB=$(RESULTS)/6_final.odb"
SIGNOFF_RELEASES = signoff-1.2 signoff-1.3 signoff-1.4 signoff-1.5 signoff-1.6 signoff-1.7 signoff-density \
	signoff-density-1.5 signoff-density-1.6 signoff-density-1.7

# $(call signoff_verdict,CONFIG,NAME,ACCEPTED VERDICTS,ARGUMENTS): a signoff run whose verdict is not accepted is a
# failure
signoff_verdict = signoff run $(1) -j $(SIGNOFF_JOBS) $(4) --out $(BUILD)/signoff/$(2); \
	verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' \
		$(BUILD)/signoff/$(2)/report.json 2>/dev/null || echo none); \
	echo "$(2): verdict $$verdict"; \
	case " $(3) " in *" $$verdict "*) ;; *) failed="$$failed signoff-$(2)";; esac

# $(call signoff_steps,MAKE COMMAND,STEPS,LABEL): each step in turn, its failure kept in $$failed
signoff_steps = for step in $(2); do \
		echo "== make $$step$(3)"; \
		$(1) $$step || failed="$$failed $${step%% *}$(3)"; \
	done

# $(call run_checks,MAKE COMMAND,STEPS,LABEL,TARGET): the steps, then a failure if any failed
run_checks = failed=""; $(call signoff_steps,$(1),$(2),$(3)); \
	if [ -n "$$failed" ]; then echo "make $(4): failed:$$failed"; exit 1; fi; echo "make $(4): every step passed"

# $(call signoff_status,NAME): the failures of one release, for the summary
signoff_status = mkdir -p $(SIGNOFF_STATUS); echo "$$failed" > $(SIGNOFF_STATUS)/$(1); \
	if [ -n "$$failed" ]; then echo "make $(1): failed:$$failed"; exit 1; fi; echo "make $(1): every step passed"

.PHONY: signoff signoff-databases $(SIGNOFF_RELEASES) $(DATABASE_STEPS) database-gap-final
signoff:
	@rm -rf $(SIGNOFF_STATUS); mkdir -p $(SIGNOFF_STATUS); failed=""; \
	for step in final eco-final; do \
		echo "== make $$step"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	echo "== make fill-final, and spare-final then gap-final, side by side, then power-release"; \
	$(MAKE) --no-print-directory -j 2 -O database-fill-final database-gap-final; \
	$(MAKE) --no-print-directory database-power-release; \
	for step in fill-final spare-final gap-final power-release; do \
		[ "$$(cat $(SIGNOFF_STATUS)/database-$$step 2>/dev/null)" = passed ] || failed="$$failed $$step"; \
	done; \
	echo "$$failed" > $(SIGNOFF_STATUS)/databases; \
	$(MAKE) --no-print-directory -k -j 4 -O $(SIGNOFF_RELEASES); \
	failed=""; \
	for name in databases $(SIGNOFF_RELEASES); do \
		[ -f $(SIGNOFF_STATUS)/$$name ] || failed="$$failed $$name(no status)"; \
		for step in $$(cat $(SIGNOFF_STATUS)/$$name 2>/dev/null); do failed="$$failed $$step"; done; \
	done; \
	for name in carthage_dil_density carthage_dil_spare_density carthage_dil_gap_density carthage_dil_power_density; do \
		echo "make signoff: density $$name: $$(python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
			print(report["verdict"] + ", failing:", " ".join(sorted(check + ":" + item["name"] \
				for check, result in report["checks"].items() for item in result.get("items", []) \
				if item.get("status") == "fail")) or "nothing")' \
			$(BUILD)/signoff/$$name/report.json 2>/dev/null || echo no verdict)"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-1.2:
	@failed=""; \
	$(call signoff_steps,$(MAKE) --no-print-directory,$(SIGNOFF_STEPS),); \
	echo "== signoff run (release 1.2)"; \
	$(call signoff_verdict,$(SIGNOFF_CONFIG),carthage_dil,PASS,$(SIGNOFF_ARGS)); \
	$(call signoff_status,signoff-1.2)

signoff-1.3:
	@failed=""; \
	$(call signoff_steps,$(ECO_MAKE),$(ECO_CHECK_STEPS), (release 1.3)); \
	echo "== signoff run (release 1.3)"; \
	$(call signoff_verdict,$(ECO_CONFIG),carthage_dil_eco,PASS,$(SIGNOFF_ARGS)); \
	$(call signoff_status,signoff-1.3)

signoff-1.4:
	@failed=""; \
	$(call signoff_steps,$(FILL_MAKE),$(FILL_CHECK_STEPS), (release 1.4)); \
	echo "== signoff run (release 1.4)"; \
	$(call signoff_verdict,$(FILL_SIGNOFF_CONFIG),carthage_dil_fill,PASS,$(SIGNOFF_ARGS)); \
	$(call signoff_status,signoff-1.4)

signoff-1.5:
	@failed=""; \
	$(call signoff_steps,$(SPARE_MAKE),$(SPARE_CHECK_STEPS), (release 1.5)); \
	$(call signoff_steps,$(MAKE) --no-print-directory,$(SPARE_OWN_STEPS), (release 1.5)); \
	echo "== signoff run (release 1.5)"; \
	$(call signoff_verdict,$(SPARE_SIGNOFF_CONFIG),carthage_dil_spare,PASS,$(SIGNOFF_ARGS)); \
	$(call signoff_status,signoff-1.5)

signoff-1.6:
	@failed=""; \
	$(call signoff_steps,$(GAP_MAKE),$(GAP_CHECK_STEPS), (release 1.6)); \
	$(call signoff_steps,$(MAKE) --no-print-directory,$(GAP_OWN_STEPS), (release 1.6)); \
	echo "== signoff run (release 1.6)"; \
	$(call signoff_verdict,$(GAP_CONFIG),carthage_dil_gap,PASS,$(SIGNOFF_ARGS)); \
	$(call signoff_status,signoff-1.6)

signoff-1.7:
	@failed=""; \
	$(call signoff_steps,$(POWER_MAKE),$(POWER_CHECK_STEPS), (release 1.7)); \
	$(call signoff_steps,$(MAKE) --no-print-directory,$(POWER_OWN_STEPS), (release 1.7)); \
	echo "== signoff run (release 1.7)"; \
	$(call signoff_verdict,$(POWER_SIGNOFF_CONFIG),carthage_dil_power,PASS,$(SIGNOFF_ARGS)); \
	$(call signoff_status,signoff-1.7)

signoff-density-1.7:
	@failed=""; \
	echo "== signoff run (density of release 1.7)"; \
	$(call signoff_verdict,$(POWER_DENSITY_CONFIG),carthage_dil_power_density,OPEN PASS,$(DENSITY_ARGS)); \
	$(call signoff_status,signoff-density-1.7)

signoff-density-1.6:
	@failed=""; \
	echo "== signoff run (density of release 1.6)"; \
	$(call signoff_verdict,$(GAP_DENSITY_CONFIG),carthage_dil_gap_density,OPEN PASS,$(DENSITY_ARGS)); \
	$(call signoff_status,signoff-density-1.6)

signoff-density-1.5:
	@failed=""; \
	echo "== signoff run (density of release 1.5)"; \
	$(call signoff_verdict,$(SPARE_DENSITY_CONFIG),carthage_dil_spare_density,OPEN PASS,$(DENSITY_ARGS)); \
	$(call signoff_status,signoff-density-1.5)

# A database target of the side-by-side step, with its outcome in the status folder. A static pattern rule, since
# make applies no implicit rule to a phony target (the plain pattern rule did nothing, run r24). Release 1.6 starts
# from release 1.5, so the two are built one after the other in one step.
DATABASE_STEPS = database-fill-final database-spare-final database-power-release
$(DATABASE_STEPS): database-%:
	@$(MAKE) --no-print-directory $* && echo passed > $(SIGNOFF_STATUS)/database-$* || echo failed > $(SIGNOFF_STATUS)/database-$*

database-gap-final: database-spare-final
	@$(MAKE) --no-print-directory gap-final && echo passed > $(SIGNOFF_STATUS)/database-gap-final || \
		echo failed > $(SIGNOFF_STATUS)/database-gap-final

signoff-density:
	@failed=""; \
	echo "== signoff run (density of release 1.4)"; \
	$(call signoff_verdict,$(DENSITY_CONFIG),carthage_dil_density,OPEN PASS,$(DENSITY_ARGS)); \
	$(call signoff_status,signoff-density)

# CLOCK TREE CHECK
# Insertion delay, skew and crossing skew against the plan, on the clock-tree database unless CLOCK_ODB names another.
CLOCK_ODB ?= $(RESULTS)/4_cts.odb
.PHONY: clock-report
clock-report:
	CLOCK_ODB=$(CLOCK_ODB) openroad -exit -no_init -threads $(CHECK_THREADS) scripts/clock_report.tcl

# STAGE HASHES
# build/flow/hashes.txt: each stage's database hash with its thread count, for the run record
# (scripts/stage_hashes.sh), then those of releases 1.3 to 1.7 in their own folders.
.PHONY: hashes
hashes:
	scripts/stage_hashes.sh $(RESULTS) $(FLOW_BUILD)/logs $(FLOW_BUILD)/hashes.txt
	$(MAKE) --no-print-directory eco-hashes fill-hashes spare-hashes gap-hashes power-hashes

# A script of one's own in ORFS's environment, for a look at a stage's database: make flow-run SCRIPT=path.tcl
.PHONY: flow-run
flow-run:
	$(ORFS) run RUN_SCRIPT=$(abspath $(SCRIPT)) RUN_LOG_NAME_STEM=flow_run
