# GAP ECO (RELEASE 1.6)
# East TUSER bit 2 (gap) marks the first frame after an overlap drop (doc/plan.rst, ECO: gap flag). The patches in
# eco/gap are applied on top of release 1.3's (eco/llr_range) to a copy of rtl/, model/, tb/, tests/ and design.json
# in $(GAP_SRC), which is synthesized on its own: sign-off's equivalence check compares the ECO database with that
# netlist. The ECO stage works on release 1.5's final database ($(SPFILL_RESULTS)/6_final.odb) by metal and via
# changes alone: the logic is made of spare cells (eco/gap/eco.tcl).
GAP_NAME = gap
GAP_DIR = eco/$(GAP_NAME)
GAP_BUILD = $(BUILD)/eco/$(GAP_NAME)
GAP_SRC = $(GAP_BUILD)/src
GAP_FLOW = $(GAP_BUILD)/flow
GAP_RESULTS = $(GAP_FLOW)/results
GAP_STAMPS = $(GAP_FLOW)/stamps
GAP_DESIGN = $(GAP_BUILD)/design.json
GAP_CONFIG = signoff/carthage_dil_gap.toml
GAP_DENSITY_CONFIG = signoff/carthage_dil_gap_density.toml
GAP_VIEWS = views/$(GAP_NAME)
GAP_PATCHES = $(ECO_PATCHES) $(wildcard $(addprefix $(GAP_DIR)/,rtl.patch model.patch tb.patch cases.patch))
GAP_THREADS = 4
ORFS_GAP = $(call orfs_at,$(GAP_FLOW),$(addprefix $(GAP_SRC)/,$(RTL_FILES))) NUM_CORES=$(GAP_THREADS)

.PHONY: gap-source gap-synth

gap-source: $(GAP_STAMPS)/source.sha
gap-synth: $(GAP_STAMPS)/synth.sha

# PATCHED COPY
# Release 1.3's patches first, then release 1.6's, each in its order.
$(GAP_STAMPS)/source.sha: FORCE
	@$(call patched_copy,$(GAP_STAMPS),$(GAP_SRC),$(GAP_PATCHES),$(GAP_DESIGN))

# SYNTHESIS OF THE PATCHED RTL
# Sign-off's equivalence check reads this netlist, and doc/plan.rst (ECO: gap flag) reads the logic that it gives the
# gap flag. The database gets the change from eco/gap/eco.tcl, in spare cells.
$(GAP_STAMPS)/synth.sha: $(GAP_STAMPS)/source.sha FORCE
	@$(call stage_at,$(GAP_STAMPS),synth,$(GAP_STAMPS)/source.sha constraints/func.sdc constraints/flow.sdc $(CONFIG),\
		$(ORFS_GAP) do-yosys-canonicalize do-yosys do-1_synth)

# ECO STAGE
# The edit (eco/gap/eco.tcl), then the changed nets routed alone with every other net held, as the spare stage's tie
# nets were (spare/route.tcl), in up to GAP_ROUNDS rounds: where the detailed router leaves markers with held
# neighbours, the next round frees those too (spare/free_nets.py). The wiring is then copied into the edited database
# (spare/splice.tcl) and the cleared fill fitted again (eco/gap/refill.tcl).
GAP_ROUNDS = 3
# Metal fill within this distance of the box around each routed net's pins is removed before routing, as in the
# rehearsal: about two of the global router's cells.
GAP_CLEAR_UM = 15
GAP_FREE = $(abspath $(GAP_RESULTS))/gap_free.txt
GAP_ROUTE_INPUTS = $(CONFIG) $(GAP_DIR)/mapping.json $(GAP_DIR)/eco.tcl $(GAP_DIR)/refill.tcl $(SPARE_DIR)/held.tcl \
	$(SPARE_DIR)/route.tcl $(SPARE_DIR)/splice.tcl $(SPARE_DIR)/free_nets.py $(FILL_DIR)/rules.json
gap-route: $(GAP_STAMPS)/route.sha
$(GAP_STAMPS)/route.sha: $(SPFILL_STAMPS)/final.sha FORCE
	@$(call stage_at,$(GAP_STAMPS),route,$(SPFILL_STAMPS)/final.sha $(GAP_ROUTE_INPUTS),$(MAKE) --no-print-directory gap-route-run)

.PHONY: gap-route gap-route-run
gap-route-run:
	mkdir -p $(GAP_RESULTS)
	cp $(SPFILL_RESULTS)/6_final.odb $(GAP_RESULTS)/gap_start.odb
	cp $(SPFILL_RESULTS)/6_final.sdc $(GAP_RESULTS)/gap_start.sdc
	rm -f $(GAP_FREE); touch $(GAP_FREE)
	routed=0; for round in $$(seq 1 $(GAP_ROUNDS)); do \
		echo "gap-route: round $$round"; \
		$(ORFS_GAP) run RUN_SCRIPT=$(abspath $(GAP_DIR)/eco.tcl) RUN_LOG_NAME_STEM=gap_eco \
			SPARE_DIR=$(abspath $(SPARE_DIR)) GAP_MAPPING=$(abspath $(GAP_DIR)/mapping.json) \
			GAP_FREE_FILE=$(GAP_FREE) GAP_CLEAR_UM=$(GAP_CLEAR_UM) || exit 1; \
		rm -f $(GAP_FLOW)/reports/gap_route_drc.rpt; \
		if $(ORFS_GAP) run RUN_SCRIPT=$(abspath $(SPARE_DIR)/route.tcl) RUN_LOG_NAME_STEM=gap_route HELD_NAME=gap; then \
			routed=1; break; fi; \
		test -f $(GAP_FLOW)/reports/gap_route_drc.rpt || exit 1; \
		cp $(GAP_FLOW)/reports/gap_route_drc.rpt $(GAP_FLOW)/reports/gap_route_drc_round$$round.rpt; \
		python3 $(SPARE_DIR)/free_nets.py --markers $(GAP_FLOW)/reports/gap_route_drc.rpt \
			--routed $(GAP_RESULTS)/gap_nets.txt --free $(GAP_FREE) || exit 1; \
	done; \
	if [ $$routed != 1 ]; then echo "gap-route: markers left after $(GAP_ROUNDS) rounds"; exit 1; fi
	$(ORFS_GAP) run RUN_SCRIPT=$(abspath $(SPARE_DIR)/splice.tcl) RUN_LOG_NAME_STEM=gap_splice \
		HELD_NAME=gap HELD_START=gap_edited HELD_OUT=gap_routed SPARE_DIR=$(abspath $(SPARE_DIR))
	$(ORFS_GAP) run RUN_SCRIPT=$(abspath $(GAP_DIR)/refill.tcl) RUN_LOG_NAME_STEM=gap_refill \
		FILL_RULES=$(abspath $(FILL_DIR)/rules.json)

# ORFS's final stage, then release 1.4's Activ fill on its GDS, as for releases 1.4 and 1.5.
gap-final: $(GAP_STAMPS)/final.sha $(GAP_STAMPS)/synth.sha
$(GAP_STAMPS)/final.sha: $(GAP_STAMPS)/route.sha FORCE
	@$(call fill_final,$(GAP_STAMPS),$(GAP_RESULTS),$(ORFS_GAP))
.PHONY: gap-final

# TIMING OF THE NEW PATHS
# eco/gap/timing.tcl at the slow corner (setup) and the fast corner (hold) on the ECO stage's database, each in a
# session of its own, before ORFS's final stage.
.PHONY: gap-timing
gap-timing: $(GAP_STAMPS)/route.sha
	$(ORFS_GAP) run RUN_SCRIPT=$(abspath $(GAP_DIR)/timing.tcl) RUN_LOG_NAME_STEM=gap_timing_slow CORNERS=slow
	$(ORFS_GAP) run RUN_SCRIPT=$(abspath $(GAP_DIR)/timing.tcl) RUN_LOG_NAME_STEM=gap_timing_fast CORNERS=fast
	cat $(GAP_FLOW)/reports/gap_timing_slow.rpt $(GAP_FLOW)/reports/gap_timing_fast.rpt

# CLOCK COST ON THE LEAVES THAT GAINED A FLOP
# eco/gap/leaf_cost.tcl on release 1.5's and release 1.6's final databases with each one's views' SPEF, at the slow
# and fast corners: each sink's clock arrival and slew before and after, and the largest change of each leaf.
GAP_LEAVES = clknet_leaf_168_clk_regs u_packer/late_tap_net7720
GAP_LEAF_RUN = $(GAP_BUILD)/leaf_cost
leaf_cost = LEAF_LIBS="$(LIBERTY_$(3))" LEAF_ODB=$(1)/flow/results/6_final.odb LEAF_SPEF=$(1)/views/spef/carthage_dil_$(3).spef \
	LEAF_SDC=constraints/func.sdc LEAF_NETS="$(GAP_LEAVES)" LEAF_OUT=$(GAP_LEAF_RUN)/$(2)_$(3).tsv \
	openroad -exit -no_init -threads 1 $(GAP_DIR)/leaf_cost.tcl > $(GAP_LEAF_RUN)/$(2)_$(3).log 2>&1 || \
	{ tail -n 20 $(GAP_LEAF_RUN)/$(2)_$(3).log; exit 1; }
.PHONY: gap-leaf-cost
gap-leaf-cost:
	mkdir -p $(GAP_LEAF_RUN)
	$(foreach corner,slow fast,$(call leaf_cost,$(SPFILL_BUILD),release_1_5,$(corner)) && \
		$(call leaf_cost,$(GAP_BUILD),release_1_6,$(corner)) && \
		python3 $(GAP_DIR)/leaf_cost.py --before $(GAP_LEAF_RUN)/release_1_5_$(corner).tsv \
			--after $(GAP_LEAF_RUN)/release_1_6_$(corner).tsv --corner $(corner) &&) true

# WIRING BEFORE AND AFTER
# Every net of release 1.5's final database must keep its wiring in release 1.6's, but the nets that the ECO stage
# names in gap_changed.txt (those whose pins changed and the neighbours it freed); the new nets must be routed. The
# metal fill is not a net and is not compared.
GAP_WIRES = $(GAP_FLOW)/wires
.PHONY: gap-wires
gap-wires: gap-final
	mkdir -p $(GAP_WIRES)
	$(call spare_wires,$(SPFILL_RESULTS)/6_final.odb,$(GAP_WIRES)/before.txt)
	$(call spare_wires,$(GAP_RESULTS)/6_final.odb,$(GAP_WIRES)/after.txt)
	python3 $(GAP_DIR)/compare_changed.py --before $(GAP_WIRES)/before.txt --after $(GAP_WIRES)/after.txt \
		--changed $(GAP_RESULTS)/gap_changed.txt --new $(GAP_DIR)/mapping.json

# INVENTORY AFTER THE ECO
# spare/inventory_1_6.csv: every spare and tie of release 1.6's final database, the used spares with their nets. It
# is committed; make gap-inventory checks that the committed copy equals the built one and that spare/nearest.py
# no longer offers a used spare; make gap-update-inventory copies it.
GAP_INVENTORY = $(SPARE_DIR)/inventory_1_6.csv
GAP_USED = $(shell python3 -c 'import json, sys; print(" ".join(entry["spare"] for entry in json.load(open(sys.argv[1]))["spares"]))' $(GAP_DIR)/mapping.json)
gap_inventory = INVENTORY_ODB=$(GAP_RESULTS)/6_final.odb INVENTORY_OUT=$(GAP_BUILD)/inventory.csv INVENTORY_RELEASE=1.6 \
	openroad -exit -no_init -threads 1 $(SPARE_DIR)/inventory.tcl
.PHONY: gap-inventory gap-update-inventory
gap-inventory: gap-final
	$(gap_inventory)
	diff -q $(GAP_INVENTORY) $(GAP_BUILD)/inventory.csv
	@for spare in $(GAP_USED); do \
		kind=$${spare##*_}; cluster=$$(echo $$spare | cut -d_ -f2); \
		line=$$(grep "^$$spare," $(GAP_INVENTORY)); \
		x=$$(echo "$$line" | cut -d, -f7); y=$$(echo "$$line" | cut -d, -f8); \
		offered=$$(python3 $(SPARE_DIR)/nearest.py $$kind $$x $$y --inventory $(GAP_INVENTORY) --count 400 | cut -d' ' -f1); \
		if [ -z "$$offered" ] || echo "$$offered" | grep -qx "$$spare"; then \
			echo "gap-inventory: nearest.py still offers $$spare, or offers nothing"; exit 1; fi; \
		echo "gap-inventory: $$spare used; nearest.py offers $$(echo "$$offered" | head -1) instead"; \
	done

gap-update-inventory: gap-final
	$(gap_inventory)
	cp $(GAP_BUILD)/inventory.csv $(GAP_INVENTORY)

# VIEWS AND OWN CHECKS ON RELEASE 1.6
# As for release 1.5, with the patched copy's design description, and the ECO's own steps: the wiring comparison,
# the GDS comparison with release 1.5 and its failing case, the inventory, the clock cost, the new paths' timing and
# the LEF, which must equal release 1.5's.
GAP_MAKE = $(MAKE) --no-print-directory BUILD=$(GAP_BUILD) VIEWS_AFTER=
GAP_CHECK_STEPS = views clock-report-routed fill-timing "fourstate FOURSTATE_DESIGN=$(GAP_DESIGN)" \
	"latency-table LATENCY_DESIGN=$(GAP_DESIGN)" \
	"check-floorplan CHECK_ODB=$(GAP_RESULTS)/6_final.odb CHECK_LEGAL=1" "scan-shift SCAN_ODB=$(GAP_RESULTS)/6_final.odb"
GAP_OWN_STEPS = gap-wires gds-xor gds-xor-bad gap-inventory gap-leaf-cost gap-timing gap-lef
.PHONY: gap-views gap-update-views gap-checks gap-lef gap-hashes

gap-views: gap-final
	$(GAP_MAKE) views

gap-update-views: gap-final
	$(GAP_MAKE) update-views VIEWS_COMMITTED=$(GAP_VIEWS)

gap-lef:
	cmp $(GAP_VIEWS)/lef/carthage_dil.lef $(SPARE_VIEWS)/lef/carthage_dil.lef
	@echo "gap-lef: release 1.6's LEF equals release 1.5's"

gap-checks: gap-final
	@failed=""; \
	$(call signoff_steps,$(GAP_MAKE),$(GAP_CHECK_STEPS), (gap)); \
	$(call signoff_steps,$(MAKE) --no-print-directory,$(GAP_OWN_STEPS), (gap)); \
	if [ -n "$$failed" ]; then echo "make gap-checks: failed:$$failed"; exit 1; fi; echo "make gap-checks: every step passed"

# STAGE HASHES
# $(GAP_FLOW)/hashes.txt: the synthesis, the start copy, the edit, the scratch routing, the splice, the fill, ORFS's
# final stage and the GDS with the Activ fill.
gap-hashes:
	STAGE_LIST="1_synth gap_start:gap_eco gap_edited:gap_eco gap_scratch_routed:gap_route gap_routed:gap_splice \
		5_route:gap_refill 6_1_fill 6_final:6_report" \
		scripts/stage_hashes.sh $(GAP_RESULTS) $(GAP_FLOW)/logs $(GAP_FLOW)/hashes.txt
	sha1sum $(GAP_RESULTS)/6_final.gds | cut -c1-20 | sed 's/$$/ 6_final.gds/' | tee -a $(GAP_FLOW)/hashes.txt

# PICTURE OF THE ECO
# $(GAP_BUILD)/pictures/eco_nets.png: the changed nets over the cell outlines, from x 1,880 to 2,640 um.
.PHONY: gap-picture
gap-picture: gap-final
	mkdir -p $(GAP_BUILD)/pictures
	PICTURE_ODB=$(GAP_RESULTS)/6_final.odb PICTURE_NETS=$(GAP_RESULTS)/gap_changed.txt \
		PICTURE_DEF=$(GAP_BUILD)/pictures/eco_nets.def openroad -exit -no_init -threads 1 $(GAP_DIR)/picture_nets.tcl
	PICTURE_BOX="1880,985,2640,1135" PICTURE_LAYERS=OUTLINE,Metal2,Metal3,Metal4,Metal5 PICTURE_WIDTH=1400 \
		PICTURE_HEIGHT=300 $(PYTHON_EXE) scripts/layout_picture.py $(GAP_BUILD)/pictures/eco_nets.def \
		$(GAP_BUILD)/pictures/eco_nets.png

# TOOL TESTS
# The wiring comparison and the leaf cost on committed inputs, for CI (tests/cases/gap/README.txt).
CASES_GAP = tests/cases/gap
.PHONY: gap-tools-test
gap-tools-test:
	python3 $(GAP_DIR)/compare_changed.py --before $(CASES_GAP)/before.txt --after $(CASES_GAP)/after.txt \
		--changed $(CASES_GAP)/changed.txt --new $(GAP_DIR)/mapping.json
	if python3 $(GAP_DIR)/compare_changed.py --before $(CASES_GAP)/before.txt --after $(CASES_GAP)/after_unlisted.txt \
		--changed $(CASES_GAP)/changed.txt --new $(GAP_DIR)/mapping.json; then \
		echo "gap-tools-test: the comparison passed a moved held net"; exit 1; fi
	python3 $(GAP_DIR)/leaf_cost.py --before $(CASES_GAP)/leaf_before.tsv --after $(CASES_GAP)/leaf_after.tsv --corner slow
	if python3 $(GAP_DIR)/leaf_cost.py --before $(CASES_GAP)/leaf_before.tsv --after $(CASES_GAP)/leaf_after_lost.tsv \
		--corner slow; then echo "gap-tools-test: the leaf cost passed a lost sink"; exit 1; fi
	@echo "gap-tools-test: passed"
