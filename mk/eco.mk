# LLR RANGE ECO (RELEASE 1.3)
# The patches in eco/llr_range are applied to a copy of rtl/, model/, tb/, tests/ and design.json in
# $(ECO_BUILD)/src, which is synthesized on its own for sign-off's equivalence check. The ECO stage works on release
# 1.2's final database ($(RESULTS)/6_final.odb) in $(ECO_FLOW), and ORFS's final stage then writes its 6_final.odb
# and GDS there. The own checks and the views run on it as on the base, with BUILD=$(ECO_BUILD).
ECO_NAME = llr_range
ECO_DIR = eco/$(ECO_NAME)
ECO_BUILD = $(BUILD)/eco/$(ECO_NAME)
ECO_SRC = $(ECO_BUILD)/src
ECO_FLOW = $(ECO_BUILD)/flow
ECO_RESULTS = $(ECO_FLOW)/results
ECO_STAMPS = $(ECO_FLOW)/stamps
ECO_DESIGN = $(ECO_BUILD)/design.json
ECO_CONFIG = signoff/carthage_dil_eco.toml
ECO_VIEWS = views/$(ECO_NAME)
ECO_PATCHES = $(ECO_DIR)/rtl.patch $(ECO_DIR)/model.patch $(ECO_DIR)/tb.patch $(ECO_DIR)/cases.patch
ECO_COPIED = design.json $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv)) $(shell find tests -type f | LC_ALL=C sort)
ORFS_ECO = $(call orfs_at,$(ECO_FLOW),$(addprefix $(ECO_SRC)/,$(RTL_FILES)))

.PHONY: eco-source eco-synth eco-route eco-final eco-views eco-update-views eco-checks eco-hashes

eco-source: $(ECO_STAMPS)/source.sha
eco-synth: $(ECO_STAMPS)/synth.sha
eco-route: $(ECO_STAMPS)/route.sha
eco-final: $(ECO_STAMPS)/final.sha $(ECO_STAMPS)/synth.sha

# PATCHED COPY
# $(call patched_copy,STAMPS,COPY,PATCHES,DESIGN DESCRIPTION): rtl, model, tb, tests and design.json copied, the patches
# applied in their order, and the copy's design description written. Releases 1.6 and 1.8 call it too.
patched_copy = $(call stage_at,$(1),source,$(3) $(ECO_COPIED) scripts/eco_design.py,\
		rm -rf $(2) && mkdir -p $(2) && cp -r rtl model tb tests design.json $(2)/ && \
		for patch in $(3); do \
			echo "applying $$patch" && patch -p1 -s -f --no-backup-if-mismatch -d $(2) -i $(CURDIR)/$$patch || exit 1; \
		done && \
		python3 scripts/eco_design.py --copy $(2) --out $(4))
$(ECO_STAMPS)/source.sha: FORCE
	@$(call patched_copy,$(ECO_STAMPS),$(ECO_SRC),$(ECO_PATCHES),$(ECO_DESIGN))

# SYNTHESIS OF THE PATCHED RTL
# Only sign-off's equivalence check reads this netlist. The database gets its change from eco/llr_range/eco.tcl.
$(ECO_STAMPS)/synth.sha: $(ECO_STAMPS)/source.sha FORCE
	@$(call stage_at,$(ECO_STAMPS),synth,$(ECO_STAMPS)/source.sha constraints/func.sdc constraints/flow.sdc $(CONFIG),\
		$(ORFS_ECO) do-yosys-canonicalize do-yosys do-1_synth)

# ECO STAGE
# The edit, routing, antenna and fill session, then one timing session at each corner on extracted parasitics: the
# slow corner for setup and the fast one for hold, each with only its own Liberty loaded.
ECO_ROUTE_INPUTS = $(CONFIG) $(ECO_DIR)/eco.tcl $(ECO_DIR)/fill.tcl $(ECO_DIR)/timing.tcl flow/eco_procs.tcl flow/eco_extract.tcl \
	flow/antenna_rounds.tcl mk/corners.mk
$(ECO_STAMPS)/route.sha: $(STAMPS)/final.sha FORCE
	@$(call stage_at,$(ECO_STAMPS),route,$(STAMPS)/final.sha $(ECO_ROUTE_INPUTS),\
		mkdir -p $(ECO_RESULTS) && cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb && \
		cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc && \
		ECO_SCRIPT_DIR=$(abspath $(ECO_DIR)) $(ORFS_ECO) run RUN_SCRIPT=$(abspath $(ECO_DIR)/eco.tcl) RUN_LOG_NAME_STEM=eco_llr_range && \
		$(ORFS_ECO) run RUN_SCRIPT=$(abspath $(ECO_DIR)/timing.tcl) RUN_LOG_NAME_STEM=eco_timing_slow CORNERS=slow && \
		$(ORFS_ECO) run RUN_SCRIPT=$(abspath $(ECO_DIR)/timing.tcl) RUN_LOG_NAME_STEM=eco_timing_fast CORNERS=fast)

$(ECO_STAMPS)/final.sha: $(ECO_STAMPS)/route.sha FORCE
	@$(call stage_at,$(ECO_STAMPS),final,$(ECO_STAMPS)/route.sha $(FINAL_INPUTS),$(ORFS_ECO) do-finish do-gds)

# VIEWS AND OWN CHECKS ON THE ECO DATABASE
# The base's targets, run with the ECO's build folder. The clock-tree database check (clock-report) is the base's
# alone, since the ECO keeps release 1.2's tree.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) VIEWS_AFTER=
ECO_CHECK_STEPS = views clock-report-routed "fourstate FOURSTATE_DESIGN=$(ECO_DESIGN)" \
	"latency-table LATENCY_DESIGN=$(ECO_DESIGN)" \
	"check-floorplan CHECK_ODB=$(ECO_RESULTS)/6_final.odb CHECK_LEGAL=1" "scan-shift SCAN_ODB=$(ECO_RESULTS)/6_final.odb"

eco-views: eco-final
	$(ECO_MAKE) views

eco-update-views: eco-final
	$(ECO_MAKE) update-views VIEWS_COMMITTED=$(ECO_VIEWS)

eco-checks: eco-final
	@$(call run_checks,$(ECO_MAKE),$(ECO_CHECK_STEPS), (ECO),eco-checks)

# STAGE HASHES
# $(ECO_FLOW)/hashes.txt: the start copy, the edit session's database and the final stage's, with their thread counts.
eco-hashes:
	STAGE_LIST="1_synth eco_start:eco_llr_range 5_route:eco_llr_range 6_1_fill 6_final:6_report" \
		scripts/stage_hashes.sh $(ECO_RESULTS) $(ECO_FLOW)/logs $(ECO_FLOW)/hashes.txt
