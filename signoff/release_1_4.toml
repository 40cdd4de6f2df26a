design = "build/eco/llr_range/design.json"
patience = 4

# Release 1.4: release 1.3's final database with decaps in place of the wider fillers and metal fill
# (fill/fill.tcl), and Activ fill in the GDS's top cell (fill/activ.py). The netlist, RTL and cases are release
# 1.3's. Shared by the release configuration (carthage_dil_fill.toml) and the density run (carthage_dil_density.toml).
[files]
synth = "build/eco/llr_range/flow/results/1_2_yosys.v"
odb = "build/fill/flow/results/6_final.odb"
gds = "build/fill/flow/results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# CROSSINGS
# As in the base configuration: shift mode is not searched, and the reset synchronizers pass the ports straight
# through there.
[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["rst_core_n", "rst_div2_n", "rst_div4_n"]
reason = "asynchronous reset ports, sampled by a two-stage synchronizer in each domain that acts on them"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# LOCK-UP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches that flow/scan_stitch.tcl puts where a scan chain passes to another clock net; each is open while its launching clock is low and feeds only the next flop's scan input"

# FROZEN
# The fill stage puts decaps where fillers were and moves, resizes or removes no other cell. [frozen] counts decaps
# as it counts fillers (class CORE SPACER), so they need no exception. Metal fill is not a cell and reroutes no net.
[frozen]
start = "build/eco/llr_range/flow/results/6_final.odb"
keep = ["netlist", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]

# FILL TARGETS
# From release 1.3's database (doc/plan.rst, Fill): no cell added, removed, resized or moved that [frozen] counts.
# [frozen] counts the fill shapes together as one rerouted net: the same database with its fill removed gives 0
# (run r21). No signal or supply net's wires change.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1

# FAULTS
# The base's saturation at -16, planted in the patched copy, must fail the patched bench, as for release 1.3.
[[fault]]
name = "llr_minus_16"
patch = "tests/cases/llr_minus_16.patch"
fails = "bench"
