include = "signoff/carthage_dil.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_2_yosys.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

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
# Shift mode only shifts the chains and is not searched, so it needs no entry (an entry for it would match no
# crossing). In shift the reset synchronizers pass the ports straight through, and the tester holds them inactive.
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

# HAND-OFF VIEWS
# Built by make views from the final database; make update-views copies them into views/.
[[rebuilt]]
committed = "views/lef/*.lef"
built = "build/views/lef/*.lef"

[[rebuilt]]
committed = "views/lib/*.lib"
built = "build/views/lib/*.lib"
