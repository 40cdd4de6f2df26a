# LATENCY TABLE
# Per-frame latency of the acceptance frame types on the RTL and on the final netlist. The netlist is not built
# here, so a missing one fails the target. Another netlist: make latency-table LATENCY_NETLIST=path/6_final.v
LATENCY_NETLIST ?= $(RESULTS)/6_final.v
LATENCY_JOBS ?= 3
LATENCY_DESIGN ?= design.json

.PHONY: latency-table
latency-table:
	python3 scripts/latency_table.py --netlist $(LATENCY_NETLIST) --design $(LATENCY_DESIGN) --out $(BUILD)/latency --jobs $(LATENCY_JOBS)
