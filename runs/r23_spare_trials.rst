r23: the spare stage, its trials, and release 1.5's first build
================================================================

This run built releases 1.2 to 1.4 again on a newly set-up machine and
developed the spare stage (spare/, mk/spare.mk) on release 1.3's final
database, in the development checkout (build A), at the Makefile's thread
counts: FLOW_THREADS = 8 for releases 1.2 to 1.4, SPARE_THREADS = 4 for the
spare stage and release 1.5's fill.

Releases 1.2 to 1.4 in build A
------------------------------

``make fill-final`` from an empty build folder, 17:16 to 18:27: release
1.2's final stage at 18:06 (50 minutes), the ECO's at 18:15, the fill's at
18:27. The hashes equal r18's, r20's and r22's: 1.2 6_final
696526bea1fbeb8c799e at all 19 stages, 1.3 5_route and 6_final
03f4686e920ebc11a052, 1.4 6_final ea9a54147915fe58349e and GDS
7c905b217c020ed875fb.

Trials of the spare stage
-------------------------

Each trial ran ``make spare-route`` on build A's release 1.3 database. The
stage stops with an error when a spare finds no usable site, when a logic
cell has no spare within the reach, or when a router leaves a marker. The
trials that decided something:

1. dont_touch set as each cell was placed: the database refused to connect
   the first tie (ODB-0369). dont_touch now goes on after every connection,
   and after global_connect, which skips dont_touch cells (a later trial
   had the spares' supply pins unconnected for that reason).
2. Spread 15 um: no usable site for cluster r0c02's flop. A flop needs 35
   free sites in one row. Counting release 1.3's filler runs:
   * 2,329 such runs in all, 1,052 of them in the channel;
   * none within 15 um of r0c02, and at r2c02 the nearest lies 102 um away;
   * the free sites cover 9 to 53% of the grid's cells.
3. Spread 30 um, gates widened to 60 and 90 um where needed, flops to 90
   um: r2c02's flop still had no site. With flops allowed 110 um, 97 logic
   cells had the farthest gate of their best cluster 171 to 194 um away.
4. The reach measured as the distance to the nearest spare of each role
   (doc/plan.rst, Spare cells), with the flop reach of 250 um: 80 cells
   were beyond it, in two dense pockets. One lies at the channel's east end
   (x above 2,550 um, y 800 to 1,000 um), the other at x 250 to 450 um,
   y 950 to 1,100 um. A fourth pass that placed the ties after all gates
   gave the same figures.
5. Two clusters off the grid in the pockets, placed before the grid's: at
   (400, 1,000) and (2,580, 880), x1 found no site for its NOR2 within 90
   um once the grid's clusters had taken the space; placed first, 11 cells
   stayed beyond (up to 178.7 um). Moved to (410, 1,040) and (2,595, 900):
   every cell within the reach.
6. The scratch route with only one clear Metal2 track asked over each pin:
   76 to 79 markers through ten iterations, 71 at the end (64 shorts and
   10 spacing faults on Metal2 with held nets, at the spares' pins). The
   site check now asks that no other Metal2 come near any tied pin at all.
   That left one flop (spare_g1_dff, in the gap between the north macros)
   with no such site within 160 um; it takes the one-track rule.
7. Scratch route clean (0 markers), but the router's checker on the
   spliced design found 20, and then 16 (17 spacing and 3 shorts on
   Metal2, between tie nets and held nets). Two causes were found:
   * The held nets lost their wire patches. These are the RECT opcodes,
     such as a 0.57 um Metal2 extension below a Via1, which the wire path
     iterator leaves out. So the scratch router did not see them.
   * The wire decoder's getRect takes output arguments that neither Tcl
     nor Python can pass, and the splice stopped on it.

   spare/held.tcl now reads the rectangles from the wire's own opcode and
   data arrays (opcode 14 and its three operands) and keeps them as special
   wiring. The site check reads them too. Holding each via as its boxes
   rather than as a via did not change the markers; it stays.
8. With both: 0 markers in the scratch route and 0 on the spliced design,
   and the wiring comparison passed.

The passing spare stage
-----------------------

From build/spare/flow/reports/spare.rpt::

    start: 114553 instances (CORE 44418, BLOCK 6, CORE_ANTENNACELL 538, CORE_SPACER 69591), 44877 nets; logic cells: 44418
    clusters: 62 (57 on the grid, 5 off it)
    filler runs: 23850
    spares placed: 620, ties placed: 186, tie nets: 186, inputs tied: 1488
    spares placed beyond their cluster's spread: 100 (33 flops and 67 gates)
    spares whose pins have only one clear Metal2 track: 1: spare_g1_dff
    filler runs used: 543, fillers removed: 2968, fillers placed: 2382
    reach: worst distance from a logic cell to the nearest spare of each role, against 170.00 um:
      inv 157.02, buf 160.14, nand2 166.26, nor2 169.14, mux2 168.30, nor3/a21o 165.54,
      a21oi/o21ai 167.46, xor2/xnor2 168.48, and2/or2 166.98; logic cells beyond it: 0
    reach: worst to each kind: dff 234.18, nor3 265.98, a21oi 236.46, xor2 226.92, and2 235.44,
      a21o 300.12, xnor2 289.56, or2 298.86, o21ai 288.72
    reach: worst to a spare flop 234.18 um against 250.00 um, logic cells beyond it: 0;
      farthest gate from its cluster's centre: 85.21 um
    start cells removed other than fillers: 0
    start cells moved or changed: 0

The route and splice::

    spare route: 186 nets named, 186 nets to route
    spare route: markers after detailed routing: 0
    copy wiring: wiring of 186 nets copied, 0 of them replacing old wiring
    spare splice: routing markers on the spliced design: 0
    compare wires: 44877 nets before, 45063 after; 0 changed, 0 missing, 186 added (186 expected), 0 new nets unrouted
    COMPARE WIRES PASS

The tie nets hold 10,072 um of wire (scratch route). ``make
spare-wires-bad`` moves one point of one net of release 1.3
(u_scheduler/net3418) by 10 database units in the dump after the stage.
The comparison then fails (1 changed), as it must.

Release 1.5 in build A
----------------------

``make spare-final``: fill/fill.tcl on the spared database (fill.rpt)::

    start: 114773 instances, 45063 nets, 0 fill shapes
    Via1 landings: 154466
    fillers replaced: 44289, decaps placed: 80762, four-site slots kept as fillers: 0
    fill shapes by layer: Metal2 42418 Metal3 32829 Metal4 54885 Metal5 152043 TopMetal1 18413
    routing markers with the fill as obstructions: 0

Against release 1.4 the spares took 1,781 decap slots (80,762 against
82,543) and 428 Metal2 and 107 Metal3 fill shapes. fill/activ.py found the
same free area and drew the same 12,433 tiles. The fill session took 5
minutes 29 seconds at 4 threads, and ORFS's final stage and GDS 3 minutes
24 seconds.

Build A's hashes (``make spare-hashes``, before the splice session set its
thread count, so its line read 'threads-unknown')::

    03f4686e920ebc11a052 spare_start 4
    29da641b40ba18eacd90 spare_placed 4
    55d4495c3a995caa660b spare_scratch_routed 4
    091cc6b6558ff488b23d 5_route

Early sign-off checks on build A
--------------------------------

``signoff run signoff/carthage_dil_spare.toml --only
frozen,goals,structure,crossings,equiv,clocks``:

* equiv, structure, crossings and clocks passed. Equiv compared release
  1.3's synthesised netlist in func mode.
* frozen failed on clock_tree, with 62 changes, one for each spare flop
  ("added"), although their clock pins are tied. signoff/release_1_5.toml
  now lists ``spare_*_dff`` under except, with the reason, and frozen
  passed (7 of 7, "frozen.except allows 62 changes").
* The goals measured cells_added 806, cells_removed 0, cells_resized 0,
  cells_moved 0 and nets_rerouted 187, each at the bound that the plan
  derived before the run (806 and 187). The goals from the bench and the
  die area were not measured in a run that left those checks out.

Metal-only rehearsal
--------------------

``make spare-rehearsal`` on a scratch copy of build A's release 1.5
(spare/rehearsal.tcl). The first try stopped with ODB-0370: the database
refuses to connect a dont_touch cell. The rehearsal now lifts dont_touch
from the spare and the tie net that it edits, and puts it back on the tie
net::

    rehearsal: spare_r1c09_nand2/A from spare_r1c09_hi0 to u_demapper/u_network/g_level2\[3\].u_merge/_0590_ (driver ..._1299_/Y, 2.9 um away)
    rehearsal: spare_r1c09_nand2/B from spare_r1c09_hi0 to u_demapper/u_network/g_level2\[3\].u_merge/_0591_ (driver ..._1300_/Y, 4.7 um away)
    rehearsal: spare_r1c09_nand2/Y drives rehearsal_spare_out, which nothing reads
    rehearsal route: 3 nets named, 3 nets to route
    rehearsal route: markers after detailed routing: 0
    rehearsal splice: routing markers on the spliced design: 0

``signoff run signoff/carthage_dil_rehearsal.toml --only frozen,equiv``:

* frozen passed, 5 of 5 items: base_layers, ports, pins, pin_order and
  outline against release 1.5's final database. It measured cells_added,
  cells_removed, cells_resized and cells_moved at 0, and nets_rerouted at 3
  (the two signals and the tie net).
* equiv passed, 6 of 6 items.

The spare was named by ``spare/nearest.py nand2 1300 900``. The rehearsal
was not taken to a GDS, and its timing was not read. It is not a release.

Not done in this run
--------------------

* The clock cost of a spare flop put on a leaf (doc/plan.rst, Spare flops)
  is worked out from the Liberty and the flow's wire estimate. It was not
  measured on the layout.
* The worst distances to the kinds that only one cluster kind holds (NOR3,
  A21O, AOI, OAI, XOR2, XNOR2, AND2, OR2) are 227 to 300 um. The reach is
  met for each pair, not for each of its kinds.
