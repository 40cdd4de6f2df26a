include = ["signoff/carthage_dil.limits.toml", "signoff/release_1_8.toml"]

# FROZEN
# Release 1.8 takes release 1.6's place in the chip: the same ports, pins, pin order and outline. The start is written
# by make labels-frozen-start from release 1.6's committed LEF (views/gap/lef) and the flow's die and core.
[frozen]
start = "build/eco/labels/frozen_start.def"
keep = ["ports", "pins", "pin_order", "outline"]

# FAULTS
# Each repair of release 1.8 undone in the patched copy must fail the patched bench, and so must release 1.6's faults.
[[fault]]
name = "labels_1_6"
patch = "tests/cases/labels_1_6.patch"
fails = "bench"

[[fault]]
name = "west_reset_lag"
patch = "tests/cases/west_reset_lag.patch"
fails = "bench"

[[fault]]
name = "llr_minus_16"
patch = "tests/cases/llr_minus_16_labels.patch"
fails = "bench"

[[fault]]
name = "gap_stuck_0"
patch = "tests/cases/gap_stuck_0_labels.patch"
fails = "bench"

[[fault]]
name = "gap_never_cleared"
patch = "tests/cases/gap_never_cleared_labels.patch"
fails = "bench"

# HAND-OFF VIEWS
# Built by make labels-views from release 1.8's final database; make labels-update-views copies them into views/labels.
[[rebuilt]]
committed = "views/labels/lef/*.lef"
built = "build/labels_fill/views/lef/*.lef"

[[rebuilt]]
committed = "views/labels/lib/*.lib"
built = "build/labels_fill/views/lib/*.lib"
