r27: ``make signoff`` of all four releases in one run from a clean clone, every check passing
============================================================================================

A clean clone of 71b4184 (run r25's spare set with the clone-built Liberty
abstracts of run r26, and the views' SPEF depending on the database file),
with an empty build folder (build D), ran ``make signoff`` with no
arguments, once, from 02:38 to 05:07. The lock's source stood beside the clone. The
machine was otherwise idle but for the writing of records.

Verdicts
--------

::

    SIGNOFF PASS carthage_dil: 31 passed; not applicable: frozen, levels, faults
    make signoff-1.2: every step passed
    SIGNOFF PASS carthage_dil_eco: 33 passed; not applicable: levels
    make signoff-1.3: every step passed
    SIGNOFF PASS carthage_dil_fill: 33 passed; not applicable: levels
    make signoff-1.4: every step passed
    SIGNOFF PASS carthage_dil_spare: 33 passed; not applicable: levels
    make signoff-1.5: every step passed
    SIGNOFF OPEN carthage_dil_density (not signed off): 31 passed; open: drc; not applicable: rebuilt, levels
    SIGNOFF OPEN carthage_dil_spare_density (not signed off): 31 passed; open: drc; not applicable: rebuilt, levels
    make signoff: every step passed

It took 148 minutes 28 seconds. Both density runs were open on rule/TM2.c
alone, the row that signoff/pending lists under each.

Release 1.5's own steps, as in run r26: floorplan check (utilization
51.99%), scan shift (8 chains of 846 flops), the clock report at both
corners, fill-timing, the four-state run, the latency table, the wiring
comparison on the final database, the inventory, and the metal-only
rehearsal, which again took two rounds ("free nets: 1 markers; freed for
the next round: u_demapper/half_minimum\[47\]", then "spare-rehearsal:
frozen pass, equiv pass").

The databases are run r26's (and build A's): build D's ``make hashes``,
``fill-hashes`` and ``spare-hashes`` give release 1.2's 6_final
696526bea1fbeb8c799e, release 1.4's ea9a54147915fe58349e and release 1.5's
spare 5_route 270b307d457308f801bc, 6_final fcd37e873d71952dd99e and GDS
b0e43ca5839324ec5302. The rebuilt check now
holds views/spare equal to the views built from the clone's database.
