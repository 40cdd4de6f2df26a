# ROUTED CLOCK TREE CHECK
# The final database with extracted parasitics at the slow and the fast corner. Both corners run even when the first
# fails, so that one call leaves both logs.
CLOCK_ROUTED_ODB ?= $(RESULTS)/6_final.odb
CLOCK_SPEF_DIR ?= $(BUILD)/views/spef
CLOCK_LOGS = $(BUILD)/clock

.PHONY: clock-report-routed
clock-report-routed: views-spef
	mkdir -p $(CLOCK_LOGS)
	@status=0; \
	for corner in slow fast; do \
		log=$(CLOCK_LOGS)/$$corner.log; \
		CLOCK_ODB=$(CLOCK_ROUTED_ODB) CLOCK_CORNER=$$corner CLOCK_SPEF=$(CLOCK_SPEF_DIR)/carthage_dil_$$corner.spef \
			openroad -exit -no_init -threads $(CHECK_THREADS) scripts/clock_report.tcl > $$log 2>&1 || status=1; \
		cat $$log; \
	done; \
	exit $$status
