r25: release 1.5's spares cut to the specification's utilization, and the rehearsal's routing rounds
====================================================================================================

Run r24's ``make signoff`` failed release 1.5's own floorplan check on
utilization: 864,215 um2 of cells over 1,650,834 um2 of core less macros,
52.35%, against the specification's 52% ("Utilization 52% ... fixed at RTL
freeze for die cost"). This run built a smaller spare set that fits, in the
development checkout (build A), at commit 8e22b53, at the Makefile's
thread counts (SPARE_THREADS = 4).

Diagnosis
---------

* Release 1.4's cells (release 1.3's; the fill adds only fillers and
  decaps, which the check does not count) cover 852,059 um2. 52% of the
  core less the macros is 858,434 um2, so the spares and ties may add
  6,375 um2. The first set added 12,156 um2.
* No mix of every role at the 170 um reach fits that budget. The grid's 62
  positions are the fewest that put every logic cell within 170 um of a
  cluster (doc/plan.rst, Spread), and one cell of each gate role at each
  position (inverter, buffer, NAND2, NOR2, MUX2, and the four pairs) is
  about 110 um2, 6,860 um2 in all, before any flop or tie.
* The 170 um reach serves a fix in the block's worst path (+0.394 ns with
  the fill). Most of the block has far more slack. Timed with the slow
  Liberty, release 1.3's final SDC and the flow's slow-corner SPEF
  (build/eco/llr_range/flow/results/5_2_eco_slow.spef; an estimate, since
  sign-off's extraction was not used), the worst setup slack over each
  logic cell's outputs is at least 0.8 ns for all but 18 of the 42,264
  timed cells, and at least 1.0 ns for all but 44. The 18 are at 0.41 ns
  (the worst path). This was a one-off STA session, not a committed script.

The plan was changed accordingly (doc/plan.rst, Spare cells (release 1.5),
Area, Mix and Reach), before the run:

* every cluster: sg13g2_inv_2, nand2_2, nor2_2, one tiehi, one tielo;
* kind A adds a scan flop (sdfrbpq_1); kind B adds mux2_2, nor3_2 and
  a21o_2; they alternate over the grid as before;
* the gap's end clusters (g0, g2) hold both; its middle one (g1) is B; the
  two pocket clusters (x0, x1) hold only the common kinds;
* the common kinds keep the 170 um reach; MUX2, NOR3, A21O and the flop
  must lie within 300 um, which costs 0.35 ns of wire there and back
  (0.56 ns with the gate) and so serves every cell but the 18;
* so 310 spares and 126 ties, 6,257.9 um2; goals in
  signoff/release_1_5.toml: cells_added 436, nets_rerouted 127 (the 126
  tie nets and the fill).

An estimate from run r23's inventory, with that run's places taken for
the new kinds, gave 276 to 282 um to a flop and 251 um to a B kind, and
51.993% utilization.

Spare stage
-----------

From build/spare/flow/reports/spare.rpt::

    spares placed: 310, ties placed: 126, tie nets: 126, inputs tied: 744
    area of the spares and ties: 6257.9 um2
    spares by master: sg13g2_sdfrbpq_1 31 sg13g2_mux2_2 31 sg13g2_nor3_2 31 sg13g2_a21o_2 31
        sg13g2_nand2_2 62 sg13g2_nor2_2 62 sg13g2_inv_2 62
    spares placed beyond their cluster's spread: 39: ...
    spares whose pins have only one clear Metal2 track: 0:
    reach: worst distance from a logic cell to the nearest spare of each role: inv 156.96 (reach 170.00),
        nand2 168.72 (reach 170.00), nor2 161.94 (reach 170.00), mux2 251.40 (reach 300.00),
        nor3 265.68 (reach 300.00), a21o 246.84 (reach 300.00); logic cells beyond a reach: 0
    reach: worst to a spare flop 281.52 um against 300.00 um, logic cells beyond it: 0;
        farthest gate from its cluster's centre: 75.53 um
    start cells removed other than fillers: 0:
    start cells moved or changed: 0:

Of the 39 spares beyond the 30 um spread, 14 are flops (up to 160 um) and
25 gates (60 or 90 um). The scratch route of the 126 tie nets left 0
markers (4,374 um of wire: Metal2 2,611, Metal3 1,739, Metal4 22 um), the
splice copied 126 nets and the router's checker found 0 markers on the
spliced design. The wiring comparison::

    compare wires: 44877 nets before, 45003 after; 0 changed, 0 missing, 126 added (126 expected),
        0 new nets unrouted
    COMPARE WIRES PASS

and the same on the final database after the fill. The fill session placed
81,609 decaps (release 1.4: 82,543; the first set: 80,762).

Own floorplan check on the final database::

    PASS utilization            cells 858316 um2 over core less macros 1650834 um2: 51.99% (limit 52.0%)
    NOTE spare_flops            31 spare flops with tied clock, scan data and scan enable, outside the chains by plan
    FLOORPLAN CHECK PASSED

``make spare-update-views`` then left views/spare unchanged, which this run
took to mean that the views of the new database equal the first set's. They
did not: with VIEWS_AFTER empty, the SPEF's only prerequisite was the
extraction script, so make kept the first set's SPEF and Liberty files in
build A. Run r26's clean clone built them from the new database, and
sign-off's rebuilt check failed the committed abstracts there (port
capacitances of m_axis_tdata up to 0.5 fF apart). The LEF is equal. The
abstracts are now the clone's, and the SPEF depends on the database file
(71b4184). spare/inventory.csv was written again (436 cells).

Hashes (``make spare-hashes``), at 4 threads::

    03f4686e920ebc11a052 spare_start 4
    9b31dbff1602e66713ad spare_placed 4
    d0e3f4328eead01c508c spare_scratch_routed 4
    270b307d457308f801bc 5_route 4
    270b307d457308f801bc fill_start 4
    fcd37e873d71952dd99e 5_route 4
    fcd37e873d71952dd99e 6_1_fill 4
    fcd37e873d71952dd99e 6_final 4
    b0e43ca5839324ec5302 6_final.gds

runs/r25_final.png is this database (``make picture PICTURE_STAGE=6_final
BUILD=build/spare_fill``), and runs/r25_cluster_r1c09.png a 45 x 40 um box
around cluster r1c09 (PICTURE_BOX, with PICTURE_LAYERS=OUTLINE,Metal2,Metal3).

Record run
----------

``signoff run signoff/carthage_dil_spare.toml --record -j 4`` on build A's
database, beside the clean clone's ``make signoff`` (run r26), in 47
minutes. Not a ``--release`` run, so its drc took the kit's extra rules,
which serves as the extra-rules drc run of the new database::

    SIGNOFF PASS carthage_dil_spare: 32 passed; not applicable: levels, record

Its rebuilt check compared build A's stale views with the equally stale
committed ones, so it passed wrongly (see Spare stage above); every other
check read the new database.

* goals: cells_added 436 (at most 436), cells_removed 0, cells_resized 0,
  cells_moved 0, nets_rerouted 127 (at most 127);
* frozen: pass, with "clock_tree: frozen.except allows 31 changes" (the
  spare flops);
* drc: 862 rules, 0 markers, 2,366 s on the shared machine;
* lvs: compared 151,608 instances, 45,313 nets and 211 ports;
* ir: VDD 0.0824% (0.989 mV), VSS 0.0708%;
* power 43.773 mW (leakage 54.37 uW); slack: setup +0.44044 ns, hold
  +0.03471 ns;
* wire length 3,208,353 um; cell area 858,316 um2.

It wrote carthage_dil_spare's 15 rows of runs/signoff.csv. A record run of
carthage_dil_spare_density followed, for its rows.

Rehearsal
---------

``make spare-rehearsal`` on the new database failed first. spare/nearest.py
still names spare_r1c09_nand2 for a NAND2 near (1300, 900) um; it now stands
at (1310.40, 886.41) um. rehearsal.tcl put u_demapper/_0523_ (driver 4.0 um
away) and u_demapper/_0504_ (5.5 um away) on its inputs. The detailed
router, routing those two nets alone, left one marker from its fourth
iteration to its tenth::

    violation type: Metal Spacing
        srcs: net:u_demapper/half_minimum\[47\] net:u_demapper/_0504_
        bbox = (1307.2400, 894.0800) - (1307.4200, 894.1150) on Layer Metal2

The neighbour half_minimum[47] was held as fixed wiring. The first set's
rehearsal (run r23) had routed clean at another place. Two changes to the
rehearsal followed, each tried in turn:

* A second round frees the held nets that the markers name
  (spare/free_nets.py) and routes them too; a metal-only fix may change
  their metal, and [frozen] base_layers still holds every cell. The first
  try passed a relative path for the list to the ORFS session, which then
  read nothing: rehearsal.tcl now fails when the list is missing. The
  second try kept the backslashes out of the names, which the database
  holds escaped (``no net u_demapper/half_minimum[47] to free``). With the
  names as the report writes them, the second round routed half_minimum[47]
  as well and left seven markers, five of them with the metal fill
  (Metal2 shorts and spacing at about (1307, 897) um) and two on Metal1
  between half_minimum[47] and half_minimum[64].
* So the fill left almost no room: release 1.5's metal fill stands in the
  free tracks beside the wiring it was fitted to. rehearsal.tcl now removes
  the fill shapes within 15 um (REHEARSAL_CLEAR_UM) of the box around each
  routed net's pins, as a metal-only fix would, and leaves the fill of that
  window again to the fix (not rehearsed).

With both, ``make spare-rehearsal``::

    spare-rehearsal: round 1
    rehearsal: 118 metal fill shapes removed within 15 um of the routed nets
    rehearsal route: markers after detailed routing: 1
    free nets: 1 markers; freed for the next round: u_demapper/half_minimum\[47\]
    spare-rehearsal: round 2
    rehearsal: u_demapper/half_minimum\[47\] freed, since a marker of the round before named it
    rehearsal: 223 metal fill shapes removed within 15 um of the routed nets
    rehearsal route: markers after detailed routing: 0
    rehearsal splice: routing markers on the spliced design: 0
    spare-rehearsal: frozen pass, equiv pass

The first round's marker is the same with the fill cleared: the neighbour,
not the fill, blocked it. The marker reports of each failed round are kept
(rehearsal_route_drc_round1.rpt). The first round's report is committed as
tests/cases/spare/markers_neighbour.rpt, on which ``make spare-tools-test``
(in CI) checks that free_nets.py names the neighbour, and a hand-written
one with the fill in place of the neighbour, on which it must fail; it
fails there ("the 1 markers name no net that can be freed"). The verdict
reader that the rehearsal target now ends with failed on a report without
equiv and on one with frozen failed, as it must.

The rehearsal is now one of make signoff's release 1.5 steps
(SPARE_OWN_STEPS), so that a clean checkout's ``make signoff`` shows it.

What was not done
-----------------

* The cleared fill window was not filled again, and the rehearsal database
  was not taken to a GDS or to drc; the density of the window was not
  read.
* The rehearsal's timing was not read.
* Whether another spare or other signals route in the first round was not
  tried; the rehearsal keeps spare_r1c09_nand2 and the two nearest signals.
