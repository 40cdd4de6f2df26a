design = "build/eco/labels/design.json"
patience = 4

# Release 1.8: release 1.6's function with EN 302 307-1's 16APSK and 32APSK labels and the west port's reset taken
# from the clk_core synchronizer too. make labels-source writes the patched copy (release 1.3's patches, release 1.6's,
# then eco/labels) into build/eco/labels/src, which is laid out from synthesis with flow/config.mk and given release
# 1.5's spare stage and release 1.4's fill (mk/labels.mk). Shared by the release configuration
# (carthage_dil_labels.toml) and the density run (carthage_dil_labels_density.toml).
[files]
synth = "build/labels/flow/results/1_2_yosys.v"
odb = "build/labels_fill/flow/results/6_final.odb"
gds = "build/labels_fill/flow/results/6_final.gds"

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
