# BASE LAYER XOR (RELEASE 1.6 AGAINST 1.5)
# Release 1.6 is a metal-only ECO, so its GDS may differ from release 1.5's only on Metal1 to Metal5, TopMetal1, Via1
# to Via4 and TopVia1. scripts/gds_xor.py XORs the flattened top cells layer by layer and names each layer from the
# kit's KLayout layer properties. The GDS files are not built here, so a missing one fails the target. Other files:
# make gds-xor XOR_NEW=path.gds XOR_OLD=path.gds XOR_REPORT=path.txt
XOR_NEW ?= $(GAP_RESULTS)/6_final.gds
XOR_OLD ?= $(SPFILL_RESULTS)/6_final.gds
XOR_DIR = $(BUILD)/gds_xor
XOR_REPORT ?= $(XOR_DIR)/gap_against_spare.txt
XOR_LAYERS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
XOR_THREADS = 4
XOR_TIMEOUT = 3600

# $(call gds_xor,NEW GDS,OLD GDS,REPORT)
gds_xor = mkdir -p $(dir $(3)) && rm -f $(3) && \
	timeout $(XOR_TIMEOUT) $(PYTHON_EXE) scripts/gds_xor.py --new $(1) --old $(2) --top carthage_dil \
		--layers $(XOR_LAYERS) --threads $(XOR_THREADS) --report $(3)

.PHONY: gds-xor gds-xor-bad

gds-xor:
	$(call gds_xor,$(XOR_NEW),$(XOR_OLD),$(XOR_REPORT))

# The check on a bad input: release 1.5 against release 1.4, whose Activ, GatPoly and Cont differ where the spare
# cells stand. The target passes only when the check fails on base layers with Activ among them (status 1). Any
# other status, such as a missing file, a crash or the time-out, fails it.
XOR_BAD_REPORT = $(XOR_DIR)/spare_against_fill.txt
gds-xor-bad:
	@status=0; $(call gds_xor,$(SPFILL_RESULTS)/6_final.gds,$(FILL_RESULTS)/6_final.gds,$(XOR_BAD_REPORT)) || status=$$?; \
	if [ $$status -eq 1 ] && grep '^verdict: FAIL' $(XOR_BAD_REPORT) | grep -q 'Activ\.drawing (1/0)'; then \
		echo "gds-xor-bad: the check failed on base layers, as it must"; \
	else \
		echo "gds-xor-bad: the check ended with status $$status, not with a failure on Activ"; exit 1; \
	fi
