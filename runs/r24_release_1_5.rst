r24: release 1.5 from a clean clone, and ``make signoff`` of all four releases
================================================================================

Run r23 developed the spare stage and built release 1.5 in the development
checkout (build A). This run built all four releases in a clean clone
(build B) on the same machine, at the Makefile's thread counts
(FLOW_THREADS = 8, SPARE_THREADS = 4), and ran ``make signoff``.

How build B ran
---------------

* The clone of b29b18f, with an empty build folder, first built the
  databases. It ran ``make final``, ``make eco-final``, and then ``make -j 2
  -O fill-final spare-final`` by hand, 20:31 to 21:45. Build A's
  development runs, signoff checks and a drc run shared the machine.
* ``git pull`` brought it to 8b519c4 before the spare stage ran. The only
  build input that changed was spare/splice.tcl, which now sets its thread
  count.
* Release 1.5's final stage failed in that step. ORFS's GDS merge started
  before its final stage had written 6_final.def, because the parallel
  make's -j 2 reached ORFS's own make.
* ``make signoff`` at 801d1d4 then did nothing in its database step. Its
  pattern rule for the side-by-side database targets never applied, since
  make applies no implicit rule to a phony target. It went on to the views
  and was stopped.
* The Makefile now runs ORFS's make with -j 1 (801d1d4), and the database
  step is a static pattern rule (76b428a).
* ``git pull`` to 76b428a. ``make signoff`` with no arguments ran from
  21:50 to 23:02 (1 hour 12 minutes, the machine shared with build A and a CI run). Its database step found releases 1.2 to 1.4 and release
  1.5's fill session up to date, and ran release 1.5's final stage and GDS
  again (21:50 to 21:55). Then came the six jobs, four at a time.

So the clone's databases came from its own empty build folder, but in
three invocations, not one ``make signoff``. Between them, the commits
changed the Makefile and spare/splice.tcl and committed records and
views. The splice session's change adds a thread-count line to its log and
leaves its database as build A's (below).

Hashes
------

Builds A and B gave the same hashes at every stage (``make hashes``,
``eco-hashes``, ``fill-hashes`` and ``spare-hashes``):

* release 1.2: r18's at all 19 stages, 6_final 696526bea1fbeb8c799e;
* release 1.3: r20's, 6_final 03f4686e920ebc11a052;
* release 1.4: r22's, 6_final ea9a54147915fe58349e, GDS
  7c905b217c020ed875fb.

Release 1.5, in both builds::

    03f4686e920ebc11a052 spare_start 4
    29da641b40ba18eacd90 spare_placed 4
    55d4495c3a995caa660b spare_scratch_routed 4
    091cc6b6558ff488b23d 5_route 4
    091cc6b6558ff488b23d fill_start 4
    cd852acdc65693b7f2c8 5_route 4
    cd852acdc65693b7f2c8 6_1_fill 4
    cd852acdc65693b7f2c8 6_final 4
    82dfa200bebd19af6f44 6_final.gds

Stage times in build B
----------------------

Releases 1.4 and 1.5 were built side by side, with build A's runs on the
machine too:

======================================  ==================  ==================
Stage                                   Release 1.4         Release 1.5
======================================  ==================  ==================
spare session (spare/spare.tcl)         none                2 min 5 s
scratch route of the 186 tie nets       none                2 min 36 s
splice and router's checker             none                1 min 10 s
wiring comparison (two dumps)           none                about 30 s
fill session (fill/fill.tcl)            3 min 15 s          5 min 25 s
ORFS final stage, GDS, Activ fill       4 min 34 s          4 min 34 s
======================================  ==================  ==================

``make signoff``
----------------

The summary lines (build/signoff/status and the release runs), from the
run at 76b428a::

    SIGNOFF PASS carthage_dil: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS carthage_dil_eco: 33 passed; not applicable: levels
    SIGNOFF PASS carthage_dil_fill: 33 passed; not applicable: levels
    SIGNOFF PASS carthage_dil_spare: 33 passed; not applicable: levels
    SIGNOFF OPEN carthage_dil_density (not signed off): 31 passed; open: drc; not applicable: rebuilt, levels
    SIGNOFF OPEN carthage_dil_spare_density (not signed off): 31 passed; open: drc; not applicable: rebuilt, levels
    make signoff-1.5: failed: clock-report-routed (release 1.5) check-floorplan (release 1.5) scan-shift (release 1.5)

The lock check ran and passed in each, since the lock's source stood beside
the clone. Every own step passed on releases 1.2, 1.3 and 1.4. On release
1.5 three own steps failed:

* clock-report-routed: "FAIL clocked_sinks 7029 sinks, 62 without a
  propagated rising clock". These are the spare flops, whose clock pins are
  tied by plan.
* check-floorplan: "FAIL utilization cells 864215 um2 over core less macros
  1650834 um2: 52.35% (limit 52.0%)" and "FAIL scan_coverage 62 scan flops
  outside the chains".
* scan-shift: "SCAN SHIFT FAIL: 6768 of 6830 scan flops on the chains".

The scan and clock faults are the plan's own choices (doc/plan.rst, Spare
flops), which the checks did not know. The three scripts now count a spare
flop apart, on a line of its own, while its clock (and for the scan checks
its scan data and enable) is still on its cluster's tie nets. Any other
unclocked or unchained flop still fails (commit 6694c96).

On build A's release 1.5 database, whose hash build B repeats, the changed
checks gave:

* clock report at both corners: "PASS clocked_sinks 6967 sinks, 0 without
  a propagated rising clock" and "NOTE spare_flops 62 spare flops with
  their clock pin tied, off the tree by plan", then CLOCK TREE PASS;
* scan shift: "SCAN SHIFT PASS: 8 chains of 846 to 846 flops";
* floorplan check: "FAIL utilization ... 52.35% (limit 52.0%)" and "NOTE
  spare_flops 62 spare flops with tied clock, scan data and scan enable,
  outside the chains by plan". It still fails, on utilization alone.

The utilization is a conflict between the specification's 52%, fixed with
the outline at RTL freeze, and spares at about 1.5% of the logic
(doc/plan.rst, Spare cells, Area). It is open. Build B's ``make signoff``
was not run again after the scripts changed.

Release 1.5's release run (carthage_dil_spare), against release 1.4's
(carthage_dil_fill) in the same ``make signoff``:

* frozen: 0 changes to placement, clock_tree, ports, pins, pin_order and
  outline against release 1.3, with the 62 spare flops excepted from
  clock_tree ("0 frozen.except names that match no change");
* goals: cells_added 806 (bound 806), cells_removed 0, cells_resized 0,
  cells_moved 0, nets_rerouted 187 (bound 187: the 186 tie nets and the
  fill);
* equiv: 6,768 registers' next states, clocks and resets, 128 outputs and
  1,728 macro inputs proved equal to release 1.3's synthesised netlist. The
  spares, which have no function, are not compared;
* lvs: pass with the spares in place and their outputs floating, comparing
  151,246 instances, 45,683 nets and 211 ports (release 1.4: 151,906 and
  44,877). 1,781 decap slots gave way to spares, and the tie nets were
  added;
* drc: 590 rules, 0 markers, 1,369 s (release 1.4: 1,356 s). The drc run
  of its own with the kit's extra rules (run r23, build A, the same GDS
  hash): 862 rules, 0 markers, 1,847 s;
* antenna 0 nets; routing 0 violations, 0 shorts, 0 of 45,061 signal nets
  open;
* ir: VDD 0.0824% (0.989 mV, as release 1.4), VSS 0.0708% (1.4: 0.0718%);
* power 43.776 mW against 43.771 mW. Leakage is 54.1 uW against 54.6 uW:
  the spares leak 0.18 uW, and the 1,781 decaps that they replaced leaked
  more. Switching rose by 5.6 uW;
* slack: setup +0.44048 ns (1.4: +0.44061), hold +0.0342 ns (1.4:
  +0.0345); clocks, electrical, rebuilt (views/spare equal to the built
  views) and record all passed.

Timing and the clock tree with the fill and the spares in the views'
extraction, ``make fill-timing`` and the own clock report:

=======================  ===========  ===========
Worst slack              Release 1.4  Release 1.5
=======================  ===========  ===========
func slow setup          +0.3943 ns   +0.3943 ns
func fast hold           +0.0327 ns   +0.0322 ns
shift slow setup         +7.4968 ns   +7.4974 ns
shift fast hold          +0.0327 ns   +0.0322 ns
=======================  ===========  ===========

===============================  ===========  ===========  ==============
Figure                           Release 1.4  Release 1.5  Target
===============================  ===========  ===========  ==============
clk_core insertion, slow         2.730 ns     2.729 ns     2.70 +- 0.10
clk_div2 insertion, slow         3.184 ns     3.184 ns     3.20 +- 0.10
clk_div4 insertion, slow         3.228 ns     3.232 ns     3.20 +- 0.10
clk_core skew, slow / fast       0.531/0.214  0.531/0.214  0.60
clk_div2 skew, slow / fast       0.129/0.065  0.128/0.065  0.60
clk_div4 skew, slow / fast       0.068/0.020  0.072/0.021  0.60
clk_div2 crossing, slow / fast   -0.317/-0.145  -0.317/-0.145  0.50
clk_div4 crossing, slow / fast   +0.353/+0.126  +0.357/+0.127  0.50
===============================  ===========  ===========  ==============

No clock net's wiring changed (the wiring comparison on the final
database). The moves of up to 4 ps come from the fill, which now stands
differently beside the spares, and from the tie nets, which the views'
extraction sees.

Density
-------

Both density runs are open on one item only, rule/TM2.c (TopMetal2's
global density, 0% against 25%, the chip's layer). signoff/pending lists it
under each configuration. The drc check took 1,609 s (1.4) and 1,577 s
(1.5). The kit's table from each run's density.log:

==========  ===========  ===========  ============
Layer       Release 1.4  Release 1.5  Bound
==========  ===========  ===========  ============
Activ       35.62%       35.63%       35 to 55%
GatPoly     20.84%       20.78%       at least 15%
Metal1      37.46%       37.44%       35 to 60%
Metal2      35.61%       35.57%       35 to 60%
Metal3      37.70%       37.70%       35 to 60%
Metal4      43.16%       43.16%       35 to 60%
Metal5      40.77%       40.77%       35 to 60%
TopMetal1   43.13%       43.13%       25 to 70%
TopMetal2    0.00%        0.00%       25 to 70% (the chip's)
==========  ===========  ===========  ============

Activ holds with the spares in place (+0.01 points). Metal2 loses 0.04
points to the tie nets' keep-off of the fill, and passes by 0.57 points.
The fill was not changed.

Layout
------

runs/r23_final.png is build A's release 1.5 (``make picture
PICTURE_STAGE=6_final BUILD=build/spare_fill``). It has the same database
hash as build B's. runs/r23_cluster_r1c09.png shows a 45 x 40 um box
around cluster r1c09 (PICTURE_BOX), with cell outlines, Metal2, Metal3 and
the fill shapes.

CI
--

.ci/run in a clean clone of 76b428a, with an empty HOME and only PATH,
PDK_ROOT, PDK, FLOW_HOME and PYTHON_EXE set, at nice 19 beside build B's
sign-off: passed in 8 minutes 24 seconds.
