r22: release 1.4, built three times, and ``make signoff`` of all three releases
===============================================================================

Run r21 built the fill stage (fill/, mk/fill.mk) on copies of release 1.3's
database. This run built releases 1.2, 1.3 and 1.4 from synthesis, at the
Makefile's fixed 8 threads, in three builds:

* build A: the development checkout at ca31325, ``make final``,
  ``make eco-final`` and then ``make fill-final`` at 7cc142d;
* build B: a clean clone of ca31325 with an empty build folder, brought to
  65dfb12 with ``git pull`` (which changes no stage input), ``make final``
  (2 hours 48 minutes with other runs on the machine), ``make eco-final``
  (23 minutes) and ``make fill-final`` (17 minutes);
* build C: a clean clone of 65dfb12 on a newly set-up machine, with an empty
  build folder, ``make signoff`` with no arguments, from 11:25 to 13:09 with
  nothing else on the machine: release 1.2's final stage done at 12:13 (48
  minutes), the ECO's at 12:20, the fill stage's at 12:29, and the four
  signoff jobs side by side until 13:09 (1 hour 44 minutes in all).

Builds A and B ran on a machine that has since been replaced, and their logs
went with it; their hashes below were read from ``make hashes``,
``make eco-hashes`` and ``make fill-hashes`` in each before it went. Build
C's logs and reports are the ones that the figures of this record and of
the README quote.

Hashes
------

All three builds gave the same hashes: release 1.2 at all 19 stages (r18's,
6_final 696526bea1fbeb8c799e), release 1.3 at its five (r20's, 5_route and
6_final 03f4686e920ebc11a052), and release 1.4's, from build C's
``make fill-hashes``::

    03f4686e920ebc11a052 fill_start 8
    ea9a54147915fe58349e 5_route 8
    ea9a54147915fe58349e 6_1_fill 8
    ea9a54147915fe58349e 6_final 8
    7c905b217c020ed875fb 6_final.gds

The GDS hash is of the file with the Activ fill (fill/activ.py writes no
date or time), so unlike ORFS's own GDS it repeats byte for byte. r21's
second development build (dev2), which ran the fill stage at 4 threads in
its edit session, gave the same database too.

The fill stage in build C
-------------------------

``fill/fill.tcl`` (from fill.log)::

    start: 114553 instances, 44877 nets, 0 fill shapes
    Via1 landings: 152792
    fillers replaced: 45190, decaps placed: 82543, four-site slots kept as fillers: 0
    clock nets: 1950, keep-out shapes: 54824
    fill shapes by layer: Metal2 42846 Metal3 32936 Metal4 54887 Metal5 152043 TopMetal1 18413
    start cells removed other than fillers: 0:
    start cells moved or changed: 0:
    routing markers with the fill as obstructions: 0

fill/activ.py::

    activ fill: free 220946 um2, allowed 182856 um2, 12433 tiles, 69106 um2

Times: the fill session 2 minutes 52 seconds (12:22:52 to 12:25:44, most of
it the router's checker), ORFS's final stage and GDS merge 3 minutes, the
Activ fill 15 seconds: 6 minutes 9 seconds from the start copy to the
filled GDS. r21's sessions took 17 to 20 minutes on a loaded machine.

``make signoff``
----------------

The summary lines::

    SIGNOFF OPEN carthage_dil_density (not signed off): 30 passed; open: drc; not applicable: lock, rebuilt, levels
    SIGNOFF PASS carthage_dil: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS carthage_dil_eco: 32 passed; not applicable: lock, levels
    SIGNOFF PASS carthage_dil_fill: 32 passed; not applicable: lock, frozen, levels
    make signoff: every step passed

The lock check was not applicable in these runs, since the locked limits'
source was not beside the clone. After the run it was made available, and
``signoff run CONFIG --only lock`` passed for all four configurations
(``1 passed``). Every own step passed on all three databases: views with
check-lef and the SDC and abstract checks, both clock reports on 1.2, the
routed clock report on 1.3 and 1.4, fill-timing on 1.4, fourstate,
latency-table, check-floorplan with legality and scan-shift.

Release 1.4's release run (carthage_dil_fill), the items that bear on the
fill:

* frozen: 0 changes to netlist, placement, clock_tree, ports, pins,
  pin_order and outline against release 1.3's final database;
* goals: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0
  (bounds 0), nets_rerouted 1 (bound 1: the fill, which the check counts as
  one net; r21 showed 0 on the same database with the fill taken out);
* drc: 590 rules, 0 markers, 0 shapes of the database missing from the GDS,
  1,224 s (release 1.3's run: 1,027 s);
* lvs: pass with the fill floating (0 opens, 0 shorts), 1,000 s;
* antenna: 0 nets; routing: 0 violations, 0 shorts, 0 opens;
* ir: 0.0824% VDD (0.989 mV), 0.0718% VSS; release 1.3: 0.0804% VDD;
* power 43.771 mW (1.3: 43.738 mW), the difference all in leakage (0.0546
  against 0.0220 mW), the decaps';
* setup, hold, clock arrivals, wire capacitance and wire length equal
  release 1.3's to the last digit, since sign-off's extraction does not see
  the fill (run r21, Extraction).

The density configuration's run (carthage_dil_density, decks.density =
true, extra rules off): drc open on one item only, ``rule/TM2.c`` (global
TopMetal2 density 0% against 25%), which signoff/pending lists; every other
density rule passed, 1,262 s for the drc check. The kit's density table
from that run (density.log), with release 1.3's from the same deck run by
hand on build C's ECO GDS (``klayout -b -r density.drc`` with the command
line that sign-off wrote, 666 s):

==========  ===========  ===========  ============
Layer       Release 1.3  Release 1.4  Bound
==========  ===========  ===========  ============
Activ       32.59%       35.62%       35 to 55%
GatPoly     20.87%       20.84%       at least 15%
Metal1      32.91%       37.46%       35 to 60%
Metal2      27.48%       35.61%       35 to 60%
Metal3      31.22%       37.70%       35 to 60%
Metal4      33.11%       43.16%       35 to 60%
Metal5       8.84%       40.77%       35 to 60%
TopMetal1    5.84%       43.13%       25 to 70%
TopMetal2    0.00%        0.00%       25 to 70% (the chip's)
==========  ===========  ===========  ============

Activ and Metal2 pass by 0.6 points; r21's estimates (35.62% and 35.61%)
were met to the hundredth.

A drc run of its own on release 1.4's GDS, without ``--release`` and so
with the kit's extra rules (``signoff run signoff/carthage_dil_fill.toml
--only drc -j 8``): 862 rules, 0 markers, 1,689 s.

Timing with the fill
--------------------

``make fill-timing`` (fill/timing.tcl on the views' SPEF, which holds every
fill shape as grounded metal), and the same target on release 1.3's views
(``make BUILD=build/eco/llr_range VIEWS_AFTER= fill-timing``, run after the
sign-off, so the same script and extraction without fill):

=======================  ===========  ===========
Worst slack              Release 1.3  Release 1.4
=======================  ===========  ===========
func slow setup          +0.4055 ns   +0.3943 ns
func fast hold           +0.0308 ns   +0.0327 ns
shift slow setup         +7.8093 ns   +7.4968 ns
shift fast hold          +0.0308 ns   +0.0327 ns
=======================  ===========  ===========

Both give 0 slew and capacitance violations; 67 pins exceed the fanout
limit in both (fill/timing.tcl prints the count and does not judge it;
sign-off's electrical check, which does, passes). Hold at the fast corner
is 2 ps better with the fill; the cause was not studied.

The own clock report on the filled database (``make
clock-report-routed`` in the fill build, the views' extraction with the
fill), against release 1.3's run of the same report:

===============================  ===========  ===========  ==============
Figure                           Release 1.3  Release 1.4  Target
===============================  ===========  ===========  ==============
clk_core insertion, slow         2.719 ns     2.730 ns     2.70 +- 0.10
clk_div2 insertion, slow         3.176 ns     3.184 ns     3.20 +- 0.10
clk_div4 insertion, slow         3.214 ns     3.228 ns     3.20 +- 0.10
clk_core skew, slow / fast       0.529/0.215  0.531/0.214  0.60
clk_div2 skew, slow / fast       0.129/0.065  0.129/0.065  0.60
clk_div4 skew, slow / fast       0.063/0.018  0.068/0.020  0.60
clk_div2 crossing, slow / fast   -0.319/-0.145  -0.317/-0.145  0.50
clk_div4 crossing, slow / fast   +0.351/+0.126  +0.353/+0.126  0.50
===============================  ===========  ===========  ==============

CLOCK TREE PASS at both corners. The 2 um keep-out from clock wires, on
their own layer and the neighbouring ones (doc/plan.rst, Fill), is what
holds these: r21's first version, with the keep-out on the clock's own
layer only, failed (clk_div4 3.302 ns, 31 late taps).

Record
------

``signoff run CONFIG --record --only
bench,size,placement,routing,power,slack,constrained,exceptions`` for
carthage_dil_fill and carthage_dil_density on build C's databases rewrote
their rows in runs/signoff.csv; the figures equal r21's rows, which came
from the first fill version's database, since none of those checks sees
the fill.

Layout
------

runs/r22_final.png (``make picture PICTURE_STAGE=6_final BUILD=build/fill``):
the channel's rows are full, the decaps in the sites that release 1.3
left to fillers; at this scale the metal fill shapes cannot be told apart.

What this run did not do
------------------------

* The views' extraction holds the fill grounded, not floating, which
  overstates its capacitance; no floating-fill extraction was run.
* The density deck checks the block alone; the chip's windows cross the
  block's edge, so the chip must run it again (doc/integration.rst).
