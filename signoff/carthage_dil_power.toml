include = ["signoff/carthage_dil.limits.toml", "signoff/release_1_7.toml"]

# FROZEN
# Release 1.7 takes release 1.6's place in the chip: the same ports, pins, pin order and outline.
[frozen]
start = "build/eco/gap/flow/results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]

# POWER TARGET
# 10% below release 1.6's 43.78 mW (run r28) on the same workload (doc/plan.rst, Power).
[[goal]]
figure = "power_mw"
max = 39.4

# FAULTS
# Release 1.6's faults must still fail release 1.6's bench on release 1.7's copy.
[[fault]]
name = "llr_minus_16"
patch = "tests/cases/llr_minus_16_gap.patch"
fails = "bench"

[[fault]]
name = "gap_stuck_0"
patch = "tests/cases/gap_stuck_0.patch"
fails = "bench"

[[fault]]
name = "gap_never_cleared"
patch = "tests/cases/gap_never_cleared.patch"
fails = "bench"

# HAND-OFF VIEWS
# Built by make power-views from release 1.7's final database; make power-update-views copies them into views/power.
[[rebuilt]]
committed = "views/power/lef/*.lef"
built = "build/power_fill/views/lef/*.lef"

[[rebuilt]]
committed = "views/power/lib/*.lib"
built = "build/power_fill/views/lib/*.lib"
