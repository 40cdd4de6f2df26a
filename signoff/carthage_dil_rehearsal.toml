include = "signoff/carthage_dil.limits.toml"
design = "build/eco/llr_range/design.json"
patience = 4

# Trial, not a release: the metal-only rehearsal on a scratch copy of release 1.5 (make spare-rehearsal, spare/
# rehearsal.tcl). One spare gate takes two existing signals on its inputs and drives a net that nothing reads, by
# metal and via changes alone. Run with --only frozen,equiv: [frozen] keeps base_layers against release 1.5's final
# database, and equiv proves the function unchanged against release 1.3's synthesised netlist.
[files]
synth = "build/eco/llr_range/flow/results/1_2_yosys.v"
odb = "build/spare_rehearsal/flow/results/rehearsal.odb"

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
# base_layers: the same cells in the same places, fillers and decaps too. ports, pins, pin_order and outline as for
# the releases.
[frozen]
start = "build/spare_fill/flow/results/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
