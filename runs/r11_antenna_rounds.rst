r11: the ECO stage's antenna rounds
===================================

Run r10's database up to detailed routing, with the ECO stage of commit
474b3dc: up to four antenna rounds instead of two, and the antenna count at
the end in the stage's report. ``make NUM_CORES=4`` in a copy of r10's clone
after pulling that commit redid only the ``eco`` and ``final`` stages, since
the inputs of the earlier stages are unchanged (the Makefile's stamps hash
their content). The ECO stage took about 90 minutes on 4 threads, most of it
in the router's set-up for each round.

ECO stage (``reports/5_2_eco.rpt``, nominal extraction; slew counted against
the flow's 1.0 ns)::

    routed: setup 0.796 ns, hold -0.043 ns, slew 1385, capacitance 0, fanout 65, antenna nets 23
    rerouted nets: 23
    after antenna round 1 (timing from the last extraction): ... antenna nets 3
    rerouted nets: 3
    after antenna round 2 (timing from the last extraction): ... antenna nets 1
    rerouted nets: 1
    after antenna round 3 (timing from the last extraction): ... antenna nets 0
    routing round 1: 1 nets with markers
    routing round 2: 0 nets with markers
    antenna nets at the end: 0

Final stage: 0 cuts in supply straps, 933 nets renamed.

.. image:: r11_final.png

Sign-off (whole run, ``-j 8 --record``, own ``--out``, with the pending list
of commit 52b0aff), as far as it had come when this record was written
(33 minutes in, every check but drc, goals and record done)::

    PASS  lock, design, size, bench, structure, placement, antenna, grid,
          crossings, macros, parasitics, electrical (19 of 19), equiv,
          corners, slack (39 of 39), coverage, exceptions, constrained, sdc,
          gatesim, power, routing, mutants, ir, rtl, lvs (10 of 10)
    OPEN  clocks       14 of 16: slew at the typical corner, 186.41 ps at
                       u_packer/stage_user[14]/CLK; 61 of 6961 pins over (pending)
    not finished: drc, goals, record

The DRC decks had not ended when the session stopped, so the run has no
verdict and r11 has no DRC result of its own. r10's layout passed the same DRC;
r11's differs from it in what the ECO stage changed (its diodes, and the
nets that the detailed router touched in each round, with 4 threads here
and 6 there).

Setup +0.712 ns (slow corner), hold +0.055 ns (fast corner), both modes:
the same as r10 to the picosecond at setup.

Own checks on ``6_final.odb``: scan shift PASS (8 chains of 846 flops),
four-state PASS; the floorplan check fails on utilization (866,046 um2,
52.46%) and the clock report on clk_core skew (0.710 ns), as in r10.
