include = ["signoff/carthage_dil.limits.toml", "signoff/release_1_6.toml"]

# FROZEN
# A metal-only change: the same cells in the same places as release 1.5, fillers and decaps too (base_layers).
[frozen]
start = "build/spare_fill/flow/results/6_final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]

# ECO TARGETS
# From the spare mapping before the run (doc/plan.rst, ECO: gap flag).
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

# 27 nets whose pins change (7 new, 12 existing, 6 spare tie nets, and 2 ties left with one pin, whose wires go),
# the fill, which [frozen] counts as one net, and at most one freed neighbour for each changed net.
[[goal]]
figure = "nets_rerouted"
max = 55

# FAULTS
# The gap flag stuck at 0, as in release 1.5, and a gap flag that is never cleared, planted in the patched copy,
# must each fail the patched bench.
[[fault]]
name = "gap_stuck_0"
patch = "tests/cases/gap_stuck_0.patch"
fails = "bench"

[[fault]]
name = "gap_never_cleared"
patch = "tests/cases/gap_never_cleared.patch"
fails = "bench"

# HAND-OFF VIEWS
# Built by make gap-views from release 1.6's final database; make gap-update-views copies them into views/gap.
[[rebuilt]]
committed = "views/gap/lef/*.lef"
built = "build/eco/gap/views/lef/*.lef"

[[rebuilt]]
committed = "views/gap/lib/*.lib"
built = "build/eco/gap/views/lib/*.lib"
