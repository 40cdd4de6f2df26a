design = "build/eco/llr_range/design.json"
patience = 4

# Release 1.5: release 1.3's final database with spare gates, flops and their tie cells in free sites and the tie
# nets routed alone (spare/, mk/spare.mk), then release 1.4's fill stage on it: decaps in place of the wider
# fillers, metal fill (fill/fill.tcl) and Activ fill in the GDS's top cell (fill/activ.py). The RTL and cases are
# release 1.3's; the spares have no function, their inputs being tied and their outputs unconnected. Shared by the
# release configuration (carthage_dil_spare.toml) and the density run (carthage_dil_spare_density.toml).
[files]
synth = "build/eco/llr_range/flow/results/1_2_yosys.v"
odb = "build/spare_fill/flow/results/6_final.odb"
gds = "build/spare_fill/flow/results/6_final.gds"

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
# Against release 1.3's final database. The spares and ties are new cells in sites that were fillers; the fillers
# and decaps are class CORE SPACER, which [frozen] does not count, so the placement item needs no exception. The
# spare flops' clock pins are tied, not on the tree, so release 1.3's tree stays whole; the clock tree item still
# counts each added flop as a change, so the spare flops are listed under except. The netlist item is not kept,
# since the spares and ties are new cells and nets.
[frozen]
start = "build/eco/llr_range/flow/results/6_final.odb"
keep = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["spare_*_dff"]
reason = "the 31 spare flops are new cells whose clock pins are tied low, not on the tree; the clock_tree item counts every added flop as a change to the tree all the same (run r23), while the tree's buffers, places, nets and sinks stay release 1.3's"

# SPARE TARGETS
# From spare/plan.json before the run (doc/plan.rst, Spare cells): 29 clusters of kind A (4 spares, 2 ties), 29 of
# kind B (6 spares, 2 ties), 2 of kind AB (7 spares, 3 ties) and 2 of kind C (3 spares, 2 ties), so 310 spares and
# 126 ties; no start cell removed, resized or moved; the 126 tie nets and the fill, which [frozen] counts as one net
# (run r21), rerouted, and no other net.
[[goal]]
figure = "cells_added"
max = 436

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
max = 127

# FAULTS
# The base's saturation at -16, planted in the patched copy, must fail the patched bench, as for release 1.3.
[[fault]]
name = "llr_minus_16"
patch = "tests/cases/llr_minus_16.patch"
fails = "bench"
