r20: release 1.2 rebuilt from its tag, and release 1.3
======================================================

A clean clone of main at commit 9e328c1 (tag v1.2), with an empty build
folder, built release 1.2 with ``make`` (synthesis to GDS) in 2 hours 5
minutes at the Makefile's fixed 8 threads, with other runs on the machine.
It was then brought to commit cbd02d4 with ``git pull``, which changes no
input of release 1.2's stages (every stage said it was up to date), and ran
``make signoff`` with no arguments: release 1.2's views, own checks and
release run, then the LLR range ECO (doc/plan.rst, ECO: LLR range) built on
that database, its own checks and its configuration's release run.

Release 1.2 from its tag
------------------------

``make hashes`` gave r18's hash at all 19 stages, with 8 threads in every
stage's log (6_final 696526bea1fbeb8c799e). Up to this run no build had
started from v1.2 itself: r18's builds began at dfcf55a and took the ECO
stage's inputs from b1509e4.

ECO build
---------

``make signoff`` ran, after release 1.2's steps, ``make eco-final``:
``eco-source`` applied the four patches, the ECO stage ran on the rebuilt
6_final.odb, then ORFS's final stage and GDS, then the synthesis of the
patched RTL. The edit session took 12 minutes, the two timing sessions 2
and the final stage 4. The stage's report::

    start: 114549 instances, 44867 nets
    fillers taken out for the edit: 69597
    rerouted nets: 35
    antenna check 1: 0 nets over the rule, 0 nets (0 pins) over 80% of it
    antenna nets at the end: 0
    routing markers: 0
    fillers restored in place: 69578; replaced: 19: FILLER_230_3454 ... FILLER_252_3480
    fillers added in the uncovered sites: 13
    start cells moved or changed: 0
    cells added: 23 (10 gates, 13 fillers)

    slow corner: worst setup slack 0.441 ns, total 0.000 ns, llr_data D pins 4.570 ns; slew 1757, capacitance 0, fanout 68
    fast corner: worst hold slack 0.035 ns, total 0.000 ns, llr_data D pins 0.282 ns; slew 0, capacitance 0, fanout 68

``make eco-hashes``::

    298d4d274e29ef23fa89 1_synth 8
    696526bea1fbeb8c799e eco_start 8
    03f4686e920ebc11a052 5_route 8
    03f4686e920ebc11a052 6_1_fill 8
    03f4686e920ebc11a052 6_final 8

These are the hashes of the development build's ECO (run r19, whose edit
session logged no thread count), so the record and views of r19 stand for
this database. The two GDS files have the same size, and their 1,284
differing bytes all lie in the date fields of the library and structure
headers (BGNLIB, BGNSTR).

The own checks on the ECO's database (``make eco-checks``), all passed:

* views: the hand-off SDC checks (func worst setup 0.5015 ns and hold
  0.1597 ns, as with the mode's own SDC), check-lef, check-abstract (no
  failing group; worst scan_in setup gap 0.085 ns against 0.229, as in
  release 1.2). The built LEF and Liberty equal the committed ones in
  views/llr_range (sign-off's rebuilt).
* clock-report-routed: every line of release 1.2's report (r18, build B) at
  both corners, but the SRAM clock pins' earliest arrival at the slow
  corner, 2.534 against 2.533 ns. CLOCK TREE PASS at both corners.
* fourstate on the patched RTL, the latency table on the patched RTL and
  the ECO's netlist (24 cycles on every acceptance frame type),
  check-floorplan (51.61%) and scan-shift (8 chains of 846 flops).

Sign-off
--------

Release 1.2's release run (``signoff run signoff/carthage_dil.toml -j 8
--release``)::

    SIGNOFF PASS carthage_dil: 31 passed; not applicable: frozen, levels, faults

with every figure within 2% of r18's record (record 17 of 17) and the
committed views equal to the built ones (rebuilt 7 of 7).

The ECO's release run (``signoff run signoff/carthage_dil_eco.toml -j 8
--release``), with every figure within 2% of r19's record::

    PASS  frozen       6 of 6 items passed, 440 s
    PASS  goals        8 of 8 items passed
            cells_added 10 (at most 45), cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 42 (at most 70)
    PASS  faults       1 of 1 items passed
            llr_minus_16 caught by bench:run/test=workload: BENCH FAIL 1426 mismatches
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          10 of 10 items passed (114553 instances, 44877 nets and 211 ports)
    PASS  drc          3 of 3 items passed (590 KLayout rules)
    SIGNOFF PASS carthage_dil_eco: 33 passed; not applicable: levels
    make signoff: every step passed

[frozen] found no change in ports, pins, pin order, outline, clock tree or
placement. A drc run without the release bars (``--only drc``) on run r19's
GDS of the same database ran the kit's 862 rules with its extra rules and
passed (77 minutes).

The patched bench fails on the base RTL and passes on the patched RTL: the
fault llr_minus_16 gives the patched copy release 1.2's demapper, and its
workload run failed with 1,426 mismatches (r19 lists the other runs), while
the bench check passed 15 of 15 items on the patched RTL.

Before and after
----------------

======================================  ====================  ====================
Figure                                  Release 1.2 (r18)     Release 1.3 (r20)
======================================  ====================  ====================
setup slack, func slow                  +0.441 ns             +0.441 ns
setup slack, shift slow                 +7.896 ns             +7.896 ns
hold slack, fast (both modes)           +0.035 ns             +0.035 ns
clock slew, worst at typ                127.1 ps              127.1 ps
cell area                               851,950 um2 (51.61%)  852,059 um2 (51.61%)
wire length                             3,203,050 um          3,203,980 um
power (workload, typ)                   43.73 mW              43.74 mW
IR drop VDD / VSS                       0.080% / 0.070%       0.080% / 0.070%
DRC (release run, 590 rules)            0 markers             0 markers
LVS                                     10 of 10              10 of 10
antenna                                 0 nets                0 nets
synthesized cells (reference netlist)   36,360                36,449
======================================  ====================  ====================

Not run
-------

* The kit's density deck on release 1.3's GDS. Release 1.2's GDS fails it
  (README), and the ECO adds no fill.
* A second clean build of the ECO from an empty folder: the development
  build's ECO (run r19, on a copy of r18's database) and this run's are the
  two builds compared above.
