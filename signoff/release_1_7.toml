design = "build/eco/gap/design.json"
patience = 4

# Release 1.7: release 1.6's function (the patched copy in build/eco/gap/src, with its bench, model and cases) rebuilt
# from synthesis with the clock tree's leaf drivers resized (flow/config_power.mk), then release 1.5's spare stage and
# release 1.4's fill (mk/power.mk). Shared by the release configuration (carthage_dil_power.toml) and the density run
# (carthage_dil_power_density.toml).
[files]
synth = "build/power/flow/results/1_2_yosys.v"
odb = "build/power_fill/flow/results/6_final.odb"
gds = "build/power_fill/flow/results/6_final.gds"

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
