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

Whole sign-off run
------------------

``signoff run signoff/carthage_dil.toml -j 8 --record`` with the
configuration of commit b44c699 (its own ``--out``)::

    PASS  lock, design, size, bench, structure, placement, antenna, grid,
          parasitics, equiv, corners, macros, coverage, exceptions,
          constrained, sdc, gatesim (24 of 24), power, routing (6 of 6),
          mutants, ir (2 of 2), rtl (7 of 7), lvs (10 of 10)
    FAIL  crossings    3 of 4 items passed
          other/rst_core_n: matches no crossing that an earlier entry has not taken
    FAIL  electrical   11 of 19 items passed
          slew/func/slow_1p08V_125C: 62 pins over; worst u_stripper/_3808_/A0 3.418 ns (at most 2.507)
          capacitance/func/slow_1p08V_125C: 35 pins over; worst fanout2767/X 744.7 fF (at most 600)
          capacitance/func/typ_1p20V_25C: 16 pins over
          capacitance/func/fast_1p32V_m40C: 3 pins over; worst u_stripper/_2866_/Y 321.8 fF (at most 300)
          (the same four in shift mode)
    FAIL  slack        32 of 39 items passed
          setup/func/slow_1p08V_125C: -0.41329 ns, u_west_receiver/config_word[25] to
            u_modcod_table/g_entry[10].u_gate/u_cell/GATE; 17 of 14164 endpoints miss, by 2.802 ns in all
          hold/func/slow_1p08V_125C: -0.064177 ns, u_memory/macro_address[62] to
            u_memory/sram_b2/u_macro/A_ADDR[7]; 1 of 14152 endpoints
          hold/func/typ_1p20V_25C: -0.066978 ns, same path; 2 endpoints
          hold/func/fast_1p32V_m40C: -0.06128 ns, same path; 2 endpoints
          (the same three in shift mode)
    FAIL  clocks       14 of 16 items passed
          slew/func/typ_1p20V_25C: 263.94 ps (at most 150), scan_lockup_2_2/GATE_N; 68 of 6961 pins over
          slew/shift/typ_1p20V_25C: the same

drc, goals and record had not finished when this record was written: the
kit's longest DRC deck had run on one core for over 70 minutes. In the
earlier run on this run's router database (before the ECO and final steps)
the same check passed 3 of 3 in 87 minutes, and goals passed 2 of 2. DRC is
not judged on the final GDS yet, and runs/signoff.csv is not written.

IR drop is 0.07% on each rail (limit 2%), fed over the TopMetal1 pin shapes.

The crossings entry for shift mode was removed (commit 3319c1f): signoff
does not search shift mode, so the entry matched nothing. ``signoff run
--only crossings`` on the same layout then passed 3 of 3.

Worst setup path (slow corner, func): the launching flop sits on a late tap
(+0.27 ns), and its Q net (288 fF) and the buffer after it (277 fF) are
both driven by size-1 cells with 1.7 to 1.8 ns slews; a NOR3 further on
drives 231 fF with 2.2 ns. The same weak drivers on long routed nets make
the electrical misses. The flow repaired slew and capacitance against
global-route estimates with no margin; the next pass repairs with margins
and checks at the routed database.

The hold miss is one SRAM address path (sram_b2 A_ADDR[7]) that met the
flow's 0.03 ns margin at global route. The clock slew misses are the
lock-up latches' GATE_N pins and their neighbours: each latch stands by the
capturing flop but hangs on the launching flop's leaf net, so its clock
wire crosses to another branch.
