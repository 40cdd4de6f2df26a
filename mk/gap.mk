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
	@$(call stage_at,$(GAP_STAMPS),source,$(GAP_PATCHES) $(ECO_COPIED) scripts/eco_design.py,\
		rm -rf $(GAP_SRC) && mkdir -p $(GAP_SRC) && cp -r rtl model tb tests design.json $(GAP_SRC)/ && \
		for patch in $(GAP_PATCHES); do \
			echo "applying $$patch" && patch -p1 -s -f --no-backup-if-mismatch -d $(GAP_SRC) -i $(CURDIR)/$$patch || exit 1; \
		done && \
		python3 scripts/eco_design.py --copy $(GAP_SRC) --out $(GAP_DESIGN))

# SYNTHESIS OF THE PATCHED RTL
# Sign-off's equivalence check reads this netlist, and doc/plan.rst (ECO: gap flag) reads the logic that it gives the
# gap flag. The database gets the change from eco/gap/eco.tcl, in spare cells.
$(GAP_STAMPS)/synth.sha: $(GAP_STAMPS)/source.sha FORCE
	@$(call stage_at,$(GAP_STAMPS),synth,$(GAP_STAMPS)/source.sha constraints/func.sdc constraints/flow.sdc $(CONFIG),\
		$(ORFS_GAP) do-yosys-canonicalize do-yosys do-1_synth)
