# SPARE CELLS (RELEASE 1.5)
# The spare stage works on release 1.3's final database ($(ECO_RESULTS)/6_final.odb) in $(SPARE_FLOW): spare gates,
# flops and their tie cells in sites that release 1.3 left as fillers (spare/spare.tcl), the tie nets routed alone in
# a scratch design in which every other net is fixed special wiring (spare/route.tcl), their wiring copied into the
# database (spare/splice.tcl), and the wiring of every net of release 1.3 compared before and after
# (spare/wires.tcl, spare/compare_wires.py). Release 1.5 is release 1.4's fill stage on that database, in
# $(SPFILL_FLOW), with the same fill/fill.tcl, fill/rules.json and fill/activ.py. The netlist, RTL and cases are
# release 1.3's. The spare stage runs at SPARE_THREADS, so that it can run beside release 1.4's fill stage.
SPARE_DIR = spare
SPARE_BUILD = $(BUILD)/spare
SPARE_FLOW = $(SPARE_BUILD)/flow
SPARE_RESULTS = $(SPARE_FLOW)/results
SPARE_STAMPS = $(SPARE_FLOW)/stamps
SPARE_THREADS = 4
ORFS_SPARE = $(call orfs_at,$(SPARE_FLOW),$(addprefix $(ECO_SRC)/,$(RTL_FILES))) NUM_CORES=$(SPARE_THREADS)
SPFILL_BUILD = $(BUILD)/spare_fill
SPFILL_FLOW = $(SPFILL_BUILD)/flow
SPFILL_RESULTS = $(SPFILL_FLOW)/results
SPFILL_STAMPS = $(SPFILL_FLOW)/stamps
ORFS_SPFILL = $(call orfs_at,$(SPFILL_FLOW),$(addprefix $(ECO_SRC)/,$(RTL_FILES))) NUM_CORES=$(SPARE_THREADS)
SPARE_SIGNOFF_CONFIG = signoff/carthage_dil_spare.toml
SPARE_DENSITY_CONFIG = signoff/carthage_dil_spare_density.toml
SPARE_VIEWS = views/spare
SPARE_INVENTORY = $(SPARE_DIR)/inventory.csv

.PHONY: spare-route spare-final spare-wires spare-wires-final spare-wires-bad spare-views spare-update-views \
	spare-checks spare-hashes spare-inventory spare-update-inventory spare-tools-test

spare-route: $(SPARE_STAMPS)/route.sha
spare-final: $(SPFILL_STAMPS)/final.sha

# SPARE STAGE
SPARE_ROUTE_INPUTS = $(CONFIG) $(SPARE_DIR)/plan.json $(SPARE_DIR)/spare.tcl $(SPARE_DIR)/held.tcl $(SPARE_DIR)/route.tcl \
	$(SPARE_DIR)/splice.tcl $(SPARE_DIR)/wires.tcl $(SPARE_DIR)/compare_wires.py
# $(call spare_stage,STAMPS,RESULTS,START RESULTS,START STAMP,ORFS COMMAND,AFTER,PLAN): the spare stage on START
# RESULTS/6_final.odb with PLAN (spare/plan.json if not given), then the command AFTER (with its leading &&) if given.
# Releases 1.7 and 1.8 call it too.
spare_stage = $(call stage_at,$(1),route,$(4) $(SPARE_ROUTE_INPUTS) $(7),\
		mkdir -p $(2) && cp $(3)/6_final.odb $(2)/spare_start.odb && cp $(3)/6_final.sdc $(2)/spare_start.sdc && \
		$(5) run RUN_SCRIPT=$(abspath $(SPARE_DIR)/spare.tcl) RUN_LOG_NAME_STEM=spare \
			SPARE_PLAN=$(abspath $(or $(7),$(SPARE_DIR)/plan.json)) SPARE_DIR=$(abspath $(SPARE_DIR)) && \
		$(5) run RUN_SCRIPT=$(abspath $(SPARE_DIR)/route.tcl) RUN_LOG_NAME_STEM=spare_route HELD_NAME=spare && \
		$(5) run RUN_SCRIPT=$(abspath $(SPARE_DIR)/splice.tcl) RUN_LOG_NAME_STEM=spare_splice HELD_NAME=spare \
			HELD_START=spare_placed HELD_OUT=5_route SPARE_DIR=$(abspath $(SPARE_DIR)) $(6))
$(SPARE_STAMPS)/route.sha: $(ECO_STAMPS)/final.sha FORCE
	@$(call spare_stage,$(SPARE_STAMPS),$(SPARE_RESULTS),$(ECO_RESULTS),$(ECO_STAMPS)/final.sha,$(ORFS_SPARE),\
		&& $(MAKE) --no-print-directory spare-wires)

# WIRING BEFORE AND AFTER
# $(call spare_wires,DATABASE,DUMP): the wiring of every net of a database, one line a net (spare/wires.tcl)
spare_wires = WIRES_ODB=$(1) WIRES_OUT=$(2) openroad -exit -no_init -threads 1 $(SPARE_DIR)/wires.tcl
SPARE_WIRES = $(SPARE_FLOW)/wires
spare-wires:
	mkdir -p $(SPARE_WIRES)
	$(call spare_wires,$(SPARE_RESULTS)/spare_start.odb,$(SPARE_WIRES)/before.txt)
	$(call spare_wires,$(SPARE_RESULTS)/5_route.odb,$(SPARE_WIRES)/after.txt)
	python3 $(SPARE_DIR)/compare_wires.py --before $(SPARE_WIRES)/before.txt --after $(SPARE_WIRES)/after.txt \
		--new $(SPARE_RESULTS)/spare_nets.txt

# The same on release 1.5's final database, after the fill and ORFS's final stage.
spare-wires-final: spare-final
	mkdir -p $(SPARE_WIRES)
	$(call spare_wires,$(SPFILL_RESULTS)/6_final.odb,$(SPARE_WIRES)/final.txt)
	python3 $(SPARE_DIR)/compare_wires.py --before $(SPARE_WIRES)/before.txt --after $(SPARE_WIRES)/final.txt \
		--new $(SPARE_RESULTS)/spare_nets.txt

# The comparison on a bad input: the dump after the stage with one coordinate of one net of release 1.3 changed.
# It must fail.
spare-wires-bad:
	python3 -c 'import sys; lines = open(sys.argv[1]).read().split("\n"); \
		index = next(i for i, line in enumerate(lines) if "\tpath " in line and not line.startswith("spare_")); \
		name, wiring = lines[index].split("\t", 1); words = wiring.split(" "); \
		point = words.index("point"); words[point + 1] = str(int(words[point + 1]) + 10); \
		lines[index] = name + "\t" + " ".join(words); open(sys.argv[2], "w").write("\n".join(lines)); \
		print("bad input: net", name, "moved by 10 database units")' $(SPARE_WIRES)/after.txt $(SPARE_WIRES)/bad.txt
	if python3 $(SPARE_DIR)/compare_wires.py --before $(SPARE_WIRES)/before.txt --after $(SPARE_WIRES)/bad.txt \
		--new $(SPARE_RESULTS)/spare_nets.txt; then echo "spare-wires-bad: the comparison passed a bad input"; exit 1; \
	else echo "spare-wires-bad: the comparison failed on the bad input, as it must"; fi

# The comparison and the finder on committed inputs, for CI: the comparison must pass tests/cases/spare/after.txt
# and fail after_neighbour_moved.txt; the finder must name a spare from spare/inventory.csv and refuse a kind that
# has none; free_nets.py must free the neighbour of markers_neighbour.rpt and fail on markers_fill_only.rpt.
CASES_SPARE = tests/cases/spare
spare-tools-test:
	python3 $(SPARE_DIR)/compare_wires.py --before $(CASES_SPARE)/before.txt --after $(CASES_SPARE)/after.txt \
		--new $(CASES_SPARE)/new_nets.txt
	if python3 $(SPARE_DIR)/compare_wires.py --before $(CASES_SPARE)/before.txt \
		--after $(CASES_SPARE)/after_neighbour_moved.txt --new $(CASES_SPARE)/new_nets.txt; then \
		echo "spare-tools-test: the comparison passed a moved neighbour"; exit 1; fi
	python3 $(SPARE_DIR)/nearest.py nand2 1300 900 --count 2
	mkdir -p $(BUILD); rm -f $(BUILD)/free_nets_test.txt
	python3 $(SPARE_DIR)/free_nets.py --markers $(CASES_SPARE)/markers_neighbour.rpt \
		--routed $(CASES_SPARE)/markers_routed.txt --free $(BUILD)/free_nets_test.txt
	grep -qxF 'u_demapper/half_minimum\[47\]' $(BUILD)/free_nets_test.txt
	if python3 $(SPARE_DIR)/free_nets.py --markers $(CASES_SPARE)/markers_fill_only.rpt \
		--routed $(CASES_SPARE)/markers_routed.txt --free $(BUILD)/free_nets_test.txt; then \
		echo "spare-tools-test: free_nets.py freed the metal fill"; exit 1; fi
	if python3 $(SPARE_DIR)/nearest.py nand5 1300 900; then echo "spare-tools-test: the finder named a kind that has no spare"; exit 1; fi
	@echo "spare-tools-test: passed"

# FILL ON THE SPARED DATABASE, THEN ORFS'S FINAL STAGE AND THE ACTIV FILL
$(SPFILL_STAMPS)/route.sha: $(SPARE_STAMPS)/route.sha FORCE
	@$(call fill_route,$(SPFILL_STAMPS),$(SPFILL_RESULTS),$(SPARE_RESULTS)/5_route,$(SPARE_STAMPS)/route.sha,$(ORFS_SPFILL))

$(SPFILL_STAMPS)/final.sha: $(SPFILL_STAMPS)/route.sha FORCE
	@$(call fill_final,$(SPFILL_STAMPS),$(SPFILL_RESULTS),$(ORFS_SPFILL))

# INVENTORY
# spare/inventory.csv: every spare and tie of release 1.5's final database (spare/inventory.tcl). It is committed;
# make spare-inventory checks that the committed copy equals the built one, and make spare-update-inventory copies it.
spare-inventory: spare-final
	mkdir -p $(SPARE_BUILD)
	INVENTORY_ODB=$(SPFILL_RESULTS)/6_final.odb INVENTORY_OUT=$(SPARE_BUILD)/inventory.csv \
		openroad -exit -no_init -threads 1 $(SPARE_DIR)/inventory.tcl
	diff -q $(SPARE_INVENTORY) $(SPARE_BUILD)/inventory.csv

spare-update-inventory:
	mkdir -p $(SPARE_BUILD)
	INVENTORY_ODB=$(SPFILL_RESULTS)/6_final.odb INVENTORY_OUT=$(SPARE_BUILD)/inventory.csv \
		openroad -exit -no_init -threads 1 $(SPARE_DIR)/inventory.tcl
	cp $(SPARE_BUILD)/inventory.csv $(SPARE_INVENTORY)

# VIEWS AND OWN CHECKS ON RELEASE 1.5
# As for release 1.4, with the wiring comparison on the final database and the inventory.
SPARE_MAKE = $(MAKE) --no-print-directory BUILD=$(SPFILL_BUILD) VIEWS_AFTER=
SPARE_CHECK_STEPS = views clock-report-routed fill-timing "fourstate FOURSTATE_DESIGN=$(ECO_DESIGN)" \
	"latency-table LATENCY_DESIGN=$(ECO_DESIGN)" \
	"check-floorplan CHECK_ODB=$(SPFILL_RESULTS)/6_final.odb CHECK_LEGAL=1" "scan-shift SCAN_ODB=$(SPFILL_RESULTS)/6_final.odb"

spare-views: spare-final
	$(SPARE_MAKE) views

spare-update-views: spare-final
	$(SPARE_MAKE) update-views VIEWS_COMMITTED=$(SPARE_VIEWS)

# The metal-only rehearsal runs among them, so that make signoff shows it too.
SPARE_OWN_STEPS = spare-wires-final spare-inventory spare-rehearsal
spare-checks: spare-final
	@failed=""; \
	$(call signoff_steps,$(SPARE_MAKE),$(SPARE_CHECK_STEPS), (spare)); \
	$(call signoff_steps,$(MAKE) --no-print-directory,$(SPARE_OWN_STEPS), (spare)); \
	if [ -n "$$failed" ]; then echo "make spare-checks: failed:$$failed"; exit 1; fi; echo "make spare-checks: every step passed"

# STAGE HASHES
# $(SPARE_FLOW)/hashes.txt and $(SPFILL_FLOW)/hashes.txt: the start copies, the spare stage's databases, the fill
# session's and the final stage's, with their thread counts, and the GDS with the Activ fill.
spare-hashes:
	STAGE_LIST="spare_start:spare spare_placed:spare spare_scratch_routed:spare_route 5_route:spare_splice" \
		scripts/stage_hashes.sh $(SPARE_RESULTS) $(SPARE_FLOW)/logs $(SPARE_FLOW)/hashes.txt
	STAGE_LIST="fill_start:fill 5_route:fill 6_1_fill 6_final:6_report" \
		scripts/stage_hashes.sh $(SPFILL_RESULTS) $(SPFILL_FLOW)/logs $(SPFILL_FLOW)/hashes.txt
	sha1sum $(SPFILL_RESULTS)/6_final.gds | cut -c1-20 | sed 's/$$/ 6_final.gds/' | tee -a $(SPFILL_FLOW)/hashes.txt

# METAL-ONLY REHEARSAL
# Not a release. On a scratch copy of release 1.5's final database, one spare gate takes two existing signals on its
# inputs and drives a new net that nothing reads (spare/rehearsal.tcl); the changed nets are routed alone as the tie
# nets were. The trial configuration signoff/carthage_dil_rehearsal.toml then holds base_layers against release 1.5
# ([frozen]) and proves the function unchanged (equiv). REHEARSAL_SPARE is the gate (spare/nearest.py's answer for
# a nand2 near the channel's centre).
REHEARSAL_FLOW = $(BUILD)/spare_rehearsal/flow
REHEARSAL_RESULTS = $(REHEARSAL_FLOW)/results
REHEARSAL_SPARE = spare_r1c09_nand2
REHEARSAL_REACH_UM = 40
ORFS_REHEARSAL = $(call orfs_at,$(REHEARSAL_FLOW),$(addprefix $(ECO_SRC)/,$(RTL_FILES))) NUM_CORES=$(SPARE_THREADS)
.PHONY: spare-rehearsal
# Routing runs in up to REHEARSAL_ROUNDS rounds: where the detailed router leaves markers with held neighbours, the
# next round edits the start copy again and routes those neighbours too (spare/free_nets.py names them; it stops the
# loop when a marker names no net that can be freed).
REHEARSAL_ROUNDS = 3
# Metal fill within this distance of the box around each routed net's pins is removed before routing (spare/
# rehearsal.tcl): about two of the global router's cells.
REHEARSAL_CLEAR_UM = 15
REHEARSAL_FREE = $(abspath $(REHEARSAL_RESULTS))/rehearsal_free.txt
spare-rehearsal: spare-final
	mkdir -p $(REHEARSAL_RESULTS)
	cp $(SPFILL_RESULTS)/6_final.odb $(REHEARSAL_RESULTS)/rehearsal_start.odb
	cp $(SPFILL_RESULTS)/6_final.sdc $(REHEARSAL_RESULTS)/rehearsal_start.sdc
	rm -f $(REHEARSAL_FREE); touch $(REHEARSAL_FREE)
	routed=0; for round in $$(seq 1 $(REHEARSAL_ROUNDS)); do \
		echo "spare-rehearsal: round $$round"; \
		$(ORFS_REHEARSAL) run RUN_SCRIPT=$(abspath $(SPARE_DIR)/rehearsal.tcl) RUN_LOG_NAME_STEM=rehearsal \
			SPARE_DIR=$(abspath $(SPARE_DIR)) REHEARSAL_SPARE=$(REHEARSAL_SPARE) \
			REHEARSAL_REACH_UM=$(REHEARSAL_REACH_UM) REHEARSAL_FREE_FILE=$(REHEARSAL_FREE) \
			REHEARSAL_CLEAR_UM=$(REHEARSAL_CLEAR_UM) || exit 1; \
		rm -f $(REHEARSAL_FLOW)/reports/rehearsal_route_drc.rpt; \
		if $(ORFS_REHEARSAL) run RUN_SCRIPT=$(abspath $(SPARE_DIR)/route.tcl) RUN_LOG_NAME_STEM=rehearsal_route \
			HELD_NAME=rehearsal; then routed=1; break; fi; \
		test -f $(REHEARSAL_FLOW)/reports/rehearsal_route_drc.rpt || exit 1; \
		cp $(REHEARSAL_FLOW)/reports/rehearsal_route_drc.rpt $(REHEARSAL_FLOW)/reports/rehearsal_route_drc_round$$round.rpt; \
		python3 $(SPARE_DIR)/free_nets.py --markers $(REHEARSAL_FLOW)/reports/rehearsal_route_drc.rpt \
			--routed $(REHEARSAL_RESULTS)/rehearsal_nets.txt --free $(REHEARSAL_FREE) || exit 1; \
	done; \
	if [ $$routed != 1 ]; then echo "spare-rehearsal: markers left after $(REHEARSAL_ROUNDS) rounds"; exit 1; fi
	$(ORFS_REHEARSAL) run RUN_SCRIPT=$(abspath $(SPARE_DIR)/splice.tcl) RUN_LOG_NAME_STEM=rehearsal_splice \
		HELD_NAME=rehearsal HELD_START=rehearsal_edited HELD_OUT=rehearsal SPARE_DIR=$(abspath $(SPARE_DIR))
	signoff run signoff/carthage_dil_rehearsal.toml --only frozen,equiv -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/rehearsal
	python3 -c 'import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; \
		states = {name: checks.get(name, {}).get("status", "missing") for name in ("frozen", "equiv")}; \
		print("spare-rehearsal:", ", ".join(f"{name} {state}" for name, state in states.items())); \
		sys.exit(0 if set(states.values()) == {"pass"} else 1)' $(BUILD)/signoff/rehearsal/report.json
