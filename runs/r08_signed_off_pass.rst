r08: first whole sign-off run
=============================

Synthesis to the ECO stage at commit b44c699 (``make final``, 6 threads, in
a second work tree): r07's flow with no non-default rule on the clock-tree
roots, at most ten router iterations, the scan enable's own paths left
untimed in the flow, and the ECO stage without its timing round. The final
stage was then run again by ORFS's ``do-finish do-gds`` with the final-stage
steps of commits a7d62c3 and its successor (supply straps cut around the
other supply's via stacks, nets named like an instance renamed), since a
change to ``flow/config.mk`` makes ``make`` redo every stage. The whole
``signoff run`` was made on that database and GDS, in both modes and at
every corner.

.. image:: r08_final.png

Flow
----

* Clock tree: worst slack +0.50 ns after repair (``reports/4_cts_final.rpt``).
* Global route: no overflow (Metal2 51%, Metal3 51%, Metal4 23%, Metal5
  31%), worst slack +0.57 ns, no slew, capacitance or hold miss at
  global-route parasitics; 541 antenna diodes and 28 jumpers.
* Detailed route: 1,823 s on 6 threads (r07: 4,157 s on 8). Markers by
  iteration: 13,924, 2,619, 2,186, 28, 2, 2, 0.
* ECO stage (``reports/5_2_eco.rpt``, nominal extraction)::

      routed: setup 0.394 ns, hold -0.077 ns, slew 16, capacitance 20, fanout 74, antenna nets 16
      rerouted nets: 16
      after antenna round 1: ... antenna nets 2
      rerouted nets: 2
      after antenna round 2: ... antenna nets 0
      routing round 1: 0 nets with markers

* Final stage: 612 cuts in supply straps, 1,052 nets renamed.

Own checks on ``6_final.odb``
-----------------------------

* ``make check-floorplan CHECK_LEGAL=1``: FLOORPLAN CHECK PASSED.
* ``make scan-shift``: SCAN SHIFT PASS, 8 chains of 846 flops.
* ``make clock-report``: CLOCK TREE PASS. clk_core mean 2.779 ns, skew
  0.597 ns; clk_div2 3.215 ns, skew 0.075 ns; clk_div4 3.186 ns, skew
  0.090 ns; crossing skew 0.258 ns (clk_div2) and 0.200 ns (clk_div4).
  The script's own parasitics are the placement estimate.
* ``make fourstate``: FOURSTATE PASS.

An earlier sign-off run on this run's router database, before the ECO stage
and with the stock final stage, could not read the final netlist (a net and
a cell of one name), and found the VDD-to-VSS short (routing and lvs) and 16
antenna nets. The renaming, the strap cuts and the antenna rounds answer
those three.
