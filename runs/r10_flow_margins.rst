r10: straps on their own rails, latches at the launching flop, repair to 1.0 ns
==============================================================================

A clean clone of commit 78e4f4b, built by ``make NUM_CORES=6`` with an empty
``build/`` (synthesis to GDS in about two hours, beside other runs), and a
whole ``signoff run`` on its database and GDS. The commit answers four of
r08's figures:

* Metal5 straps: each strap centred on a Metal1 rail of its own net (a VDD
  strap five rows up, the VSS strap nine rows later, a pitch of twenty
  rows). A query of the floorplan database found 0 overlaps between VDD and
  VSS shapes on Metal5 (612 in r08's floorplan), and the final stage cut
  nothing: ``final supply: 0 cuts in supply straps, 0 overlaps left``.
* Lock-up latches at the launching flop, among the sinks of the clock net
  that they hang on.
* Repair to 1.0 ns of slew (``set_max_transition`` in constraints/flow.sdc
  only; sign-off holds Liberty's 2.507 ns), SETUP_SLACK_MARGIN 0.1,
  HOLD_SLACK_MARGIN 0.08 and CAP_MARGIN 25.

.. image:: r10_final.png

Flow (from the flow's reports and log)
--------------------------------------

* Placement repair: 722 slew, 803 fanout and 17 capacitance misses, 5,673
  buffers in 1,122 nets (r09: 212 slew misses, 5,124 buffers).
* Clock tree: worst slack +0.81 ns after repair (r09: +0.50).
* Global route: no overflow (Metal2 51.7%, Metal3 52.2%, Metal4 22.8%,
  Metal5 30.9%), worst slack +0.76 ns (r09: +0.57), no hold or capacitance
  miss; 312 pins over the flow's own 1.0 ns slew limit (worst 1.92 ns), none
  over Liberty's.
* Detailed route: 39 minutes on 6 threads beside other runs; markers by
  iteration 14,200, 2,680, 2,051, 10, 0.
* ECO stage (``reports/5_2_eco.rpt``, nominal extraction; slew counted
  against the flow's 1.0 ns)::

      routed: setup 0.796 ns, hold -0.043 ns, slew 1385, capacitance 0, fanout 65, antenna nets 23
      rerouted nets: 23
      after antenna round 1 (timing from the last extraction): ... antenna nets 3
      rerouted nets: 3
      after antenna round 2 (timing from the last extraction): ... antenna nets 1
      routing round 1: 1 nets with markers
      routing round 2: 0 nets with markers

* Final stage: 0 cuts in supply straps, 933 nets renamed.

Sign-off (whole run, ``-j 10``, own ``--out``, 1 h 31 min)
----------------------------------------------------------

``signoff run signoff/carthage_dil.toml -j 10 --record`` in the clone, with
the pending list of r08 (the clone's commit carried it), ending SIGNOFF FAIL::

    PASS  lock, design, size, bench, placement, structure, grid, parasitics,
          corners, macros, coverage, crossings, equiv, exceptions,
          constrained, sdc, gatesim, power (44.62 mW), routing, mutants,
          ir (0.066% VDD, 0.079% VSS), rtl, lvs (10 of 10),
          drc (3 of 3: 862 KLayout rules on the final GDS), goals
    FAIL  antenna      0 of 1: u_memory/column_data[160] on Metal3 at u_memory/_1140_/C
                       (ratio 550.99, at most 200.00)
    FAIL  slack        39 of 41: only the two pending rows (setup, hold), which nothing fails any more
    FAIL  electrical   19 of 21: only the two pending rows (slew, capacitance), likewise
    OPEN  clocks       14 of 16: slew at the typical corner, 186.41 ps at
                       u_packer/stage_user[14]/CLK; 61 of 6961 pins over
    N/A   rebuilt, frozen, levels, faults; record (15 figures written)

Figures: setup_slack_ns +0.71177, hold_slack_ns +0.054629, cell_area_um2
866,040, wire_length_um 3,241,500, power_mw 44.623.


Items:

* Setup +0.712 ns at the slow corner (r09: -0.565), hold +0.055 ns at the
  fast corner (r09: -0.049), both modes: slack passes, and the pending rows
  for setup and hold now fail as stale.
* electrical passes: no slew or capacitance pin over (worst slew margin
  0.22 ns at an SRAM address pin); the pending rows fail as stale.
* clocks: 61 of 6,961 clock pins over 150 ps at the typical corner, worst
  186.4 ps at u_packer/stage_user[14] (r09: 69, 269.4 ps at a lock-up latch).
* antenna fails on one net: u_memory/column_data[160] on Metal3, ratio 551
  against 200, the net that the ECO stage's second and last antenna round
  left. Commit 474b3dc gives the stage four rounds (run r11).

Clock slew: a session of our own on sign-off's database and typical SPEF
(``all_registers -clock_pins``, ``slew_max`` above 150 ps) lists the 61 pins:
every one is a flop on a late tap, where a delay cell (sg13g2_dlygate4sd1_1
or sd2_1, inserted by flow/post_cts.tcl) drives seven or eight clock pins
(u_packer's stage registers 155 to 186 ps, u_west_receiver's config and
symbol registers 152 to 163 ps). No lock-up latch is among them.

Own checks on ``6_final.odb``
-----------------------------

* ``make scan-shift``: SCAN SHIFT PASS, 8 chains of 846 flops.
* ``make fourstate``: FOURSTATE PASS.
* ``make check-floorplan CHECK_LEGAL=1``: FLOORPLAN CHECK FAILED on one
  item, ``utilization``: 866,040 um2 of cells, 52.46% of the core less the
  macros, against 52.0% (r09: 854,601 um2, 51.77%). By instance name, the
  repair buffers (``wire*``) grew from 154 to 716 (+8,254 um2) and the hold
  buffers from 1,892 to 2,097 (+3,347 um2). Every other item passes.
* ``make clock-report``: CLOCK TREE FAIL on one item, ``clk_core_skew``
  0.710 ns against 0.6 (r09: 0.597): pins from 2.576 to 3.286 ns, mean
  2.764 ns. clk_div2 3.144 ns, skew 0.086 ns; clk_div4 3.257 ns, skew
  0.018 ns; crossing skew -0.237 ns (clk_div2) and 0.293 ns (clk_div4).

What this run decided: the slew limit and margins close setup, hold, slew
and capacitance at sign-off (all four misses of r08 and r09), and the new
strap offsets remove the supply overlaps; they cost 1.3% of cell area, which
takes utilization over 52%, and the tree's clk_core skew came out over
0.6 ns. The lock-up latches no longer set the clock slew; the late taps'
delay cells do.
