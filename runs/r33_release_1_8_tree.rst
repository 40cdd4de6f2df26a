r33: release 1.8 laid out again from the tree stage
===================================================

Run r32's release 1.8 passed sign-off, but its own clock report on the
tree-stage database found 1 of 6,765 clk_core pins under the plan's window
of 2.45 to 3.05 ns, by less than 0.5 ps, so ``make signoff`` failed. This
run mends the tree stage and lays release 1.8 out again from it, with the
same synthesis (1_synth d28735091978e12b638a, as in r32), on the
development build at 8 threads.

Cause and change
----------------

A probe on r32's tree database (a copy of scripts/clock_report.tcl that
prints the earliest clk_core pins, and each clock gate's earliest and latest
pin) showed that the fifteen earliest pins (2.4495 to 2.4565 ns) all belong
to the gated branches of u_modcod_table's entry gates 31 and 28, and that
the branch of entry gate 30 follows at 2.467 ns. The
tree builder balances gated branches against free ones coarsely, and the
hook's trim (flow/post_cts.tcl) only moved the root chain, for the mean,
and the late taps.

The trim now also measures each of the 87 clk_core clock gates' branches,
and a gate whose earliest clock pin lies less than 0.02 ns above the window
gets an sg13g2_buf_4 ahead of its clock input, placed at the gate
(doc/plan.rst, Clock tree). The tree stage's log::

    clock trim before repair, round 2: clk_core mean 2.693 ns, 16 of 78 taps out of 2.88 to 3.05 ns, registers 2.834 to 3.014 ns, 3 of 87 gated branches under 2.470 ns (earliest 2.443 ns)
    clock trim before repair, round 3: clk_core mean 2.695 ns, 0 of 78 taps out of 2.88 to 3.05 ns, registers 2.880 to 3.014 ns, 0 of 87 gated branches under 2.470 ns (earliest 2.489 ns)
    clock trim after repair, round 2: clk_core mean 2.702 ns, 0 of 78 taps out of 2.88 to 3.05 ns, registers 2.889 to 3.034 ns, 0 of 87 gated branches under 2.470 ns (earliest 2.496 ns)

The clock report on the new tree database::

    PASS clk_core_insertion       mean 2.702 ns (target 2.70 +- 0.10), min 2.496, max 3.034 over 6765 pins
    PASS clk_core_skew            0.538 ns (limit 0.60)
    PASS clk_core_window          0 of 6765 pins outside 2.45 to 3.05 ns

The first routed ECO stage then stopped in its clock pin step ("invalid
command name NULL"). Six clk_div2 clock pins read over 0.18 ns at the slow
corner, against three in r32, and the step looked each pin up in the
database by its name without escapes, which fails for bracketed names, since
the database keeps the escapes. The step now takes each pin from the
timer's own object (sta::sta_to_db_pin, flow/eco.tcl), and the stage ran
through::

    clock pins over 0.18 ns at the slow corner: 6
    4 clock pins of clknet_4_14__leaf_clk_div2 moved to clock_pin_twin_1, a twin of clkbuf_4_14__f_clk_div2, at 593.717 1094.31 um
    2 clock pins of clknet_4_15__leaf_clk_div2 moved to clock_pin_twin_2, a twin of clkbuf_4_15__f_clk_div2, at 783.589 1113.017 um

The ECO stage's scan order step moved u_div2_own_sync/stage2 behind stage1
again, as in r32. The spare stage placed 313 spares and 128 ties
(spare/inventory_1_8.csv renewed), and the fill ran as before.

``make labels-hashes``:

==============================  ====================
Stage                           Hash
==============================  ====================
1_synth                         d28735091978e12b638a
4_1_cts                         afeea7043928607e8697
5_2_route_drt                   bac67f0530840215068b
5_2_route (after the ECO)       2c07e1366e2a5b4438fc
6_final (flow)                  d08b219a22d6d8bc01b9
5_route (spares)                592e67cec20f42bdb930
6_final (fill)                  4581a200050945736878
6_final.gds                     28e79f6cf3cf39fb97ba
==============================  ====================

Build E, a clean clone at 25ef9a7 with its own build folder, ran ``make
labels-release`` from synthesis in 77 minutes beside the checks of the
development build. Every stage hash and the GDS came out the same, except
the global route database 5_1_grt (1b94bd84b0d81d80ffe5 in build E against
004c396de1dfb07e49fd); the detailed route database made from it, and every
stage after, are equal. The cause of the 5_1_grt difference was not
studied. In the development build that stage ran once, before the ECO
stage's first stop.

Sign-off and own checks
-----------------------

``make signoff`` at 25ef9a7 ran every own step and passed each, the
tree-stage clock report among them, and failed only on sign-off's record
check in both runs (excepted_endpoints 13,446 against the recorded 13,442).
A run with ``--record`` of each configuration (build/signoff/rec_labels,
build/signoff/rec_density) renewed the rows of runs/signoff.csv, on the
final database this time. The record run of carthage_dil_labels ended::

    SIGNOFF PASS carthage_dil_labels: 32 passed; not applicable: levels, record

=======================================  ===================  ===================
Figure                                   r32                  r33
=======================================  ===================  ===================
Setup, func slow                         +0.735 ns            +0.714 ns
Setup, shift slow                        +8.831 ns            +8.644 ns
Hold, fast                               +0.0323 ns           +0.0277 ns
Setup, func slow, with the fill          +0.3351 ns           +0.0839 ns
Hold, fast, with the fill                +0.0045 ns           +0.0011 ns
Clock slew, worst, typical corner        110.0 ps             104.3 ps
clk_core, tree database                  2.450 to 3.034 ns    2.496 to 3.034 ns
clk_core, routed, slow                   mean 2.694 ns        mean 2.693 ns, 2.481 to 3.050 ns
clk_core skew, routed, slow and fast     0.569, 0.296 ns      0.569, 0.239 ns
clk_div2, routed, slow                   mean 3.194 ns        mean 3.202 ns, 3.176 to 3.373 ns
clk_div4, routed, slow                   mean 3.236 ns        mean 3.243 ns
Crossing skew, slow                      -0.329, -0.316 ns    -0.385, -0.338 ns
Crossing skew, fast                      -0.117, -0.107 ns    +0.166, -0.112 ns
Power, typical, workload                 43.79 mW             43.82 mW
IR drop                                  0.090%               0.088% (1.06 mV)
Cell area                                855,348 um2          855,455 um2
Utilization                              51.81%               51.82%
Abstract, worst scan_in setup gap        0.087 ns             0.092 ns (limit 0.229)
=======================================  ===================  ===================

The worst path with the fill in the extraction (fill-timing, func slow) runs
from u_demapper/align[116] to g_metric[4].twice_u[14] through fanout
buffers of size 1 that drive up to 0.15 pF with edges up to 0.95 ns; it
reads +0.714 ns in sign-off's extraction and +0.084 ns with the fill. The
fill's coupling on those long, weakly driven nets is what costs the
difference. It was read, not mended: every figure above passes, and
resizing those buffers means another ECO and another sign-off.

``make signoff`` at 2fc622c, with the renewed rows, then passed in full
(about 36 minutes on the built database, with CI's clean clone beside it)::

    SIGNOFF OPEN carthage_dil_labels_density (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS carthage_dil_labels: 33 passed; not applicable: levels
    make signoff: density carthage_dil_labels_density: OPEN, failing: drc:rule/TM2.c
    make signoff: every step passed

The release run took --release; the density run's one open item is the
TM2.c row of signoff/pending. The other own steps of ``make signoff`` passed: views (check-lef with the
LEF byte-identical to release 1.6's, check-abstract with 0 failing groups),
the routed clock report at both corners, fill-timing, the four-state run,
the latency table (24 cycles on RTL and netlist), the floorplan check, the
scan shift (8 chains of 845 to 846 flops) and the inventory.

Strict antenna deck
-------------------

The stricter copy of the kit's antenna deck that 'signoff help closing'
gives (a driver joined only through a higher metal does not protect a gate)
ran on the GDS of r32 and of r33, each in about 17 minutes. Both reports
hold its 31 rule categories and no marker.

CI
--

.ci/run in a clean clone at 2fc622c, with an empty HOME, passed in 7.0
minutes.

Not run or not checked
----------------------

* The kit's extra DRC rules were not run on this database.
* The fill-timing path above was read, not mended.
* The 5_1_grt hash difference between the two builds was not studied.
