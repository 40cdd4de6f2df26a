include = "signoff/carthage_dil.limits.toml"
design = "build/eco/llr_range/design.json"
patience = 4

# Release 1.3: the LLR range ECO (eco/llr_range) on release 1.2's final database. make eco-source writes the patched
# copy of the RTL, model, bench and cases into build/eco/llr_range/src and its design description beside it.
[files]
synth = "build/eco/llr_range/flow/results/1_2_yosys.v"
odb = "build/eco/llr_range/flow/results/6_final.odb"
gds = "build/eco/llr_range/flow/results/6_final.gds"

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
# The ECO adds two gates a lane and moves, resizes or removes no cell of release 1.2. The fillers that the gates now
# cover (eco/llr_range/fill.tcl puts every other filler back where it was) are not counted by the placement item,
# so the table has no exception.
[frozen]
start = "build/flow/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ECO TARGETS
# The bounds that the patch gives (doc/plan.rst, ECO: LLR range): ten gates and at most a diode for each changed net,
# no start cell moved, resized or removed, the 35 nets whose pins change and at most one neighbour for each of them.
[[goal]]
figure = "cells_added"
max = 45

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
max = 70

# FAULTS
# The base's saturation at -16, planted in the patched copy, must fail the patched bench.
[[fault]]
name = "llr_minus_16"
patch = "tests/cases/llr_minus_16.patch"
fails = "bench"

# HAND-OFF VIEWS
# Built by make eco-views from the ECO's final database; make eco-update-views copies them into views/llr_range.
[[rebuilt]]
committed = "views/llr_range/lef/*.lef"
built = "build/eco/llr_range/views/lef/*.lef"

[[rebuilt]]
committed = "views/llr_range/lib/*.lib"
built = "build/eco/llr_range/views/lib/*.lib"
