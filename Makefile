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
# THE FLOW'S STAGES
# One set of stage rules for each layout from synthesis: the base flow here, releases 1.7 and 1.8 in mk/power.mk and
# mk/labels.mk. The tree is held to 130 ps of clock-pin slew at the typical corner before routing starts
# (flow/clock_slew.tcl). The router's database is kept as 5_2_route_drt.odb. The clock trim works on it at the slow
# corner alone (flow/eco_clock.tcl, 5_2_route_trim.odb); the ECO stage then mends that with both corners loaded
# (flow/eco.tcl) and writes 5_2_route.odb, which ORFS's fill step then reads.
# $(call flow_stages,STAMPS,RESULTS,ORFS COMMAND,SYNTH INPUTS,SYNTH PREREQUISITE,INPUTS OF EVERY STAGE,MORE CTS INPUTS)
define flow_stages
$(1)/synth.sha: $(5) FORCE
	@$$(call stage_at,$(1),synth,$(4) $(6),$(3) do-yosys-canonicalize do-yosys do-1_synth)

$(1)/floorplan.sha: $(1)/synth.sha FORCE
	@$$(call stage_at,$(1),floorplan,$(1)/synth.sha $$(FLOORPLAN_INPUTS) $(6),$(3) do-floorplan)

$(1)/global_place.sha: $(1)/floorplan.sha FORCE
	@$$(call stage_at,$(1),global_place,$(1)/floorplan.sha $$(GLOBAL_PLACE_INPUTS) $(6),\
		$(3) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

$(1)/place.sha: $(1)/global_place.sha FORCE
	@$$(call stage_at,$(1),place,$(1)/global_place.sha $$(PLACE_INPUTS) $(6),\
		$(3) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

$(1)/cts.sha: $(1)/place.sha FORCE
	@$$(call stage_at,$(1),cts,$(1)/place.sha $$(CTS_INPUTS) $(7) $(6),$(3) do-cts && \
		CLOCK_SLEW_ODB=$(2)/4_cts.odb openroad -exit -no_init -threads $$(FLOW_THREADS) flow/clock_slew.tcl)

$(1)/route.sha: $(1)/cts.sha FORCE
	@$$(call stage_at,$(1),route,$(1)/cts.sha $$(ROUTE_INPUTS) $(6),$(3) do-5_1_grt do-5_2_route && \
		cp $(2)/5_2_route.odb $(2)/5_2_route_drt.odb)

$(1)/clock_trim.sha: $(1)/route.sha FORCE
	@$$(call stage_at,$(1),clock_trim,$(1)/route.sha $$(CLOCK_TRIM_INPUTS) $(6),\
		$(3) run RUN_SCRIPT=$$(abspath flow/eco_clock.tcl) RUN_LOG_NAME_STEM=5_2_eco_clock CORNERS=slow)

$(1)/eco.sha: $(1)/clock_trim.sha FORCE
	@$$(call stage_at,$(1),eco,$(1)/clock_trim.sha $$(ECO_INPUTS) $(6),\
		$(3) run RUN_SCRIPT=$$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_2_eco && $(3) do-5_3_fillcell do-5_route do-5_route.sdc)

$(1)/final.sha: $(1)/eco.sha FORCE
	@$$(call stage_at,$(1),final,$(1)/eco.sha $$(FINAL_INPUTS) $(6),$(3) do-finish do-gds)
endef

# With no arguments, make builds release 1.8's final database and GDS (mk/labels.mk).
.DEFAULT_GOAL := labels-release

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

$(eval $(call flow_stages,$(STAMPS),$(RESULTS),$(ORFS),$(SYNTH_INPUTS),,,))

# CI
# Release 1.8's patched copy: its model tests, sign-off's lock, design, bench, coverage, mutants and faults, the tool
# tests, the four-state run, then its flow through global placement with the floorplan check, signoff's early checks
# and the scan shift on the placed database. The earlier releases' stages are not run here (doc/releases.rst).
SIGNOFF_CONFIG = signoff/carthage_dil.toml
CHECK_ODB ?= $(RESULTS)/3_3_place_gp.odb
CHECK_LEGAL ?= 0

flow-ci: global_place
	$(MAKE) --no-print-directory check-floorplan

check-floorplan:
	CHECK_ODB=$(CHECK_ODB) CHECK_LEGAL=$(CHECK_LEGAL) CHECK_CONFIG=$(CONFIG) openroad -exit -no_init -threads $(CHECK_THREADS) scripts/check_floorplan.tcl

ci:
	$(MAKE) --no-print-directory labels-source
	python3 -m pytest -q -p no:cacheprovider $(LABELS_SRC)/model/test_model.py
	signoff run $(LABELS_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,faults --out $(BUILD)/signoff/ci_labels
	signoff run $(LABELS_DENSITY_CONFIG) --only lock --out $(BUILD)/signoff/ci_labels_density
	$(MAKE) --no-print-directory spare-tools-test
	$(MAKE) --no-print-directory power-table-test
	$(MAKE) --no-print-directory fourstate FOURSTATE_DESIGN=$(LABELS_DESIGN)
	$(MAKE) --no-print-directory labels-global-place labels-frozen-start
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(LABELS_RESULTS)/3_3_place_gp.odb
	signoff run $(LABELS_SIGNOFF_CONFIG) --early $(LABELS_RESULTS)/3_3_place_gp.odb --out $(BUILD)/signoff/ci_labels_early
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(LABELS_RESULTS)/3_3_place_gp.odb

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
# make signoff builds release 1.8 (mk/labels.mk) and the start of its [frozen] table, then side by side its views, own
# checks and release run, and its density run. A step runs even when another has failed, and the target fails at the
# end if any did. The release run must end SIGNOFF PASS, and the density run SIGNOFF OPEN or PASS, since its pending
# row is the chip's TopMetal2. With no arguments the release run takes --release. The record is written by a run of
# its own, since signoff takes --record and --release only in separate runs: make signoff SIGNOFF_ARGS="--record"
SIGNOFF_JOBS = 4
SIGNOFF_ARGS ?= --release
# The density run has open rows (the chip's TopMetal2), which a release run does not allow.
DENSITY_ARGS ?=
SIGNOFF_STATUS = $(BUILD)/signoff/status
SIGNOFF_STEPS = views clock-report clock-report-routed fourstate latency-table \
	"check-floorplan CHECK_ODB=$(RESULTS)/6_final.odb CHECK_LEGAL=1" "scan-shift SCAN_ODB=$(RESULTS)/6_final.odb"
SIGNOFF_RELEASES = signoff-1.8 signoff-density-1.8
# Releases 1.2 to 1.7, which make signoff-earlier builds and signs off as make signoff did before release 1.8
EARLIER_RELEASES = signoff-1.2 signoff-1.3 signoff-1.4 signoff-1.5 signoff-1.6 signoff-1.7 signoff-density \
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

.PHONY: signoff $(SIGNOFF_RELEASES)
signoff:
	@rm -rf $(SIGNOFF_STATUS); mkdir -p $(SIGNOFF_STATUS); failed=""; \
	echo "== make labels-release labels-frozen-start"; \
	$(MAKE) --no-print-directory labels-release labels-frozen-start || failed=" labels-release"; \
	echo "$$failed" > $(SIGNOFF_STATUS)/databases; \
	$(MAKE) --no-print-directory -k -j 2 -O $(SIGNOFF_RELEASES); \
	failed=""; \
	for name in databases $(SIGNOFF_RELEASES); do \
		[ -f $(SIGNOFF_STATUS)/$$name ] || failed="$$failed $$name(no status)"; \
		for step in $$(cat $(SIGNOFF_STATUS)/$$name 2>/dev/null); do failed="$$failed $$step"; done; \
	done; \
	echo "make signoff: density carthage_dil_labels_density: $$(python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
		print(report["verdict"] + ", failing:", " ".join(sorted(check + ":" + item["name"] \
			for check, result in report["checks"].items() for item in result.get("items", []) \
			if item.get("status") == "fail")) or "nothing")' \
		$(BUILD)/signoff/carthage_dil_labels_density/report.json 2>/dev/null || echo no verdict)"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-1.8:
	@failed=""; \
	$(call signoff_steps,$(LABELS_MAKE),$(LABELS_CHECK_STEPS), (release 1.8)); \
	$(call signoff_steps,$(MAKE) --no-print-directory,$(LABELS_OWN_STEPS), (release 1.8)); \
	echo "== signoff run (release 1.8)"; \
	$(call signoff_verdict,$(LABELS_SIGNOFF_CONFIG),carthage_dil_labels,PASS,$(SIGNOFF_ARGS)); \
	$(call signoff_status,signoff-1.8)

signoff-density-1.8:
	@failed=""; \
	echo "== signoff run (density of release 1.8)"; \
	$(call signoff_verdict,$(LABELS_DENSITY_CONFIG),carthage_dil_labels_density,OPEN PASS,$(DENSITY_ARGS)); \
	$(call signoff_status,signoff-density-1.8)

# EARLIER RELEASES
# Outside make signoff and CI. Releases 1.2 to 1.6 were last built and signed off this way at a6a406e (run r29).
.PHONY: signoff-earlier $(EARLIER_RELEASES) $(DATABASE_STEPS) database-gap-final
signoff-earlier:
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
	$(MAKE) --no-print-directory -k -j 4 -O $(EARLIER_RELEASES); \
	failed=""; \
	for name in databases $(EARLIER_RELEASES); do \
		[ -f $(SIGNOFF_STATUS)/$$name ] || failed="$$failed $$name(no status)"; \
		for step in $$(cat $(SIGNOFF_STATUS)/$$name 2>/dev/null); do failed="$$failed $$step"; done; \
	done; \
	for name in carthage_dil_density carthage_dil_spare_density carthage_dil_gap_density carthage_dil_power_density; do \
		echo "make signoff-earlier: density $$name: $$(python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
			print(report["verdict"] + ", failing:", " ".join(sorted(check + ":" + item["name"] \
				for check, result in report["checks"].items() for item in result.get("items", []) \
				if item.get("status") == "fail")) or "nothing")' \
			$(BUILD)/signoff/$$name/report.json 2>/dev/null || echo no verdict)"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff-earlier: failed:$$failed"; exit 1; fi; \
	echo "make signoff-earlier: every step passed"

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
# Each stage's database hash with its thread count, for the run record (scripts/stage_hashes.sh): release 1.8's with
# make hashes, releases 1.2 to 1.7's with make hashes-earlier.
.PHONY: hashes hashes-earlier
hashes: labels-hashes

hashes-earlier:
	scripts/stage_hashes.sh $(RESULTS) $(FLOW_BUILD)/logs $(FLOW_BUILD)/hashes.txt
	$(MAKE) --no-print-directory eco-hashes fill-hashes spare-hashes gap-hashes power-hashes

# A script of one's own in ORFS's environment, for a look at a stage's database: make flow-run SCRIPT=path.tcl
.PHONY: flow-run
flow-run:
	$(ORFS) run RUN_SCRIPT=$(abspath $(SCRIPT)) RUN_LOG_NAME_STEM=flow_run
