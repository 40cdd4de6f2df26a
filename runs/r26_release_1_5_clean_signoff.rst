r26: ``make signoff`` of all four releases in one run from a clean clone (release 1.5's abstracts failed)
=======================================================================================================

A clean clone of 8e22b53 (run r25's spare set), with an empty build folder
(build C), ran ``make signoff`` with no arguments, once, from 00:18 to
02:40 (141 minutes 36 seconds). The lock's source stood beside the clone.
Build A's record runs (run r25) and a CI run shared the machine for part
of it.

Verdicts
--------

The summary lines::

    SIGNOFF PASS carthage_dil: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS carthage_dil_eco: 33 passed; not applicable: levels
    SIGNOFF PASS carthage_dil_fill: 33 passed; not applicable: levels
    SIGNOFF FAIL carthage_dil_spare (not signed off): 32 passed; failed: rebuilt; not applicable: levels
    SIGNOFF OPEN carthage_dil_density (not signed off): 31 passed; open: drc; not applicable: rebuilt, levels
    SIGNOFF OPEN carthage_dil_spare_density (not signed off): 31 passed; open: drc; not applicable: rebuilt, levels
    make signoff: failed: signoff-carthage_dil_spare

Every own step passed on all four databases ("make signoff-1.2: every step
passed", and so for 1.3 and 1.4; on 1.5 only the sign-off run failed). On
release 1.5:

* floorplan check: "PASS utilization cells 858316 um2 over core less
  macros 1650834 um2: 51.99% (limit 52.0%)", FLOORPLAN CHECK PASSED;
* scan shift: "SCAN SHIFT PASS: 8 chains of 846 to 846 flops";
* clock report at both corners: CLOCK TREE PASS, with the 31 spare flops
  noted apart;
* fill-timing: func setup +0.3942 ns, hold +0.0325 ns, shift setup
  +7.4968 ns, hold +0.0326 ns, FILL TIMING PASS in all four;
* four-state run and latency table: pass;
* wiring comparison on the final database: COMPARE WIRES PASS; inventory
  equal to the committed one (436 cells);
* the metal-only rehearsal, now one of the steps: two rounds as in run
  r25, then "spare-rehearsal: frozen pass, equiv pass".

Both density runs were open on rule/TM2.c alone, the row that
signoff/pending lists for each. Release 1.5's density table equals run
r25's (Activ 35.63%, Metal2 35.59%).

The failure
-----------

carthage_dil_spare's rebuilt check failed on all six Liberty abstracts of
views/spare::

    views/spare/lib/carthage_dil_func_slow.lib: 12 entries differ from build/spare_fill/views/lib/carthage_dil_func_slow.lib:
      carthage_dil/bus/m_axis_tdata[93]/capacitance (0.0037 against 0.0038), ... (0.0051 against 0.0050), ...

The LEF passed. The committed abstracts were those of the first spare set's
database. In build A, ``make spare-update-views`` had not built them again
for the new database: with VIEWS_AFTER empty, the views' SPEF depended only
on the extraction script, so make took the old SPEF and Liberty files as up
to date (run r25). The clone built them from its own database, whose hashes
equal build A's at every stage, and the committed copies differed in port
capacitances on the east bus (up to 0.5 fF).

Fix (71b4184): views/spare/lib now holds the clone's abstracts, and the
SPEF rule depends on the database file too, as the LEF, netlist and SDC
rules already did. Run r27 runs ``make signoff`` again from a clean clone of
that commit.

Hashes
------

``make hashes``, ``eco-hashes``, ``fill-hashes`` and ``spare-hashes`` in
build C equal build A's at every stage: release 1.2's 6_final
696526bea1fbeb8c799e, release 1.3's 03f4686e920ebc11a052, release 1.4's
ea9a54147915fe58349e (GDS 7c905b217c020ed875fb), and release 1.5's as in
run r25 (spare 5_route 270b307d457308f801bc, 6_final
fcd37e873d71952dd99e, GDS b0e43ca5839324ec5302).

Times
-----

=============================================  ============
Release run                                    drc, lvs (s)
=============================================  ============
carthage_dil (1.2)                             941, 696
carthage_dil_eco (1.3)                         850, 920
carthage_dil_fill (1.4)                        1,039, 922
carthage_dil_spare (1.5)                       1,296, 1,027
=============================================  ============

In build A (run r25, 4 threads), from the logs' times, the spare stage took
about 7 minutes in all (placement, scratch route, splice and checker, the
wiring dumps), the fill session about 4 and ORFS's final stage with the GDS
and Activ fill about 6.

CI
--

.ci/run in a clean clone of 8e22b53, with an empty HOME and only PATH,
PDK_ROOT, PDK, FLOW_HOME and PYTHON_EXE set, at nice 19 beside build C's
sign-off jobs: passed ("exit 0") in 26 minutes 33 seconds. Run r24's CI on
a quieter machine took 8 minutes 24 seconds.
