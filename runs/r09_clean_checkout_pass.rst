r09: make from a clean checkout, whole sign-off run
===================================================

A clean clone of commit f41ab84 (the flow of r08 with the final-stage steps
of a7d62c3 and its successors), built by ``make NUM_CORES=8`` with an empty
``build/``: synthesis to GDS in 74 minutes, every stage by the project's
Makefile. The whole ``signoff run`` was then made on that database and GDS,
in both modes and at every corner, with ``--record``. Until r08 the final
stage had been run by ORFS's own targets; this run shows that ``make`` alone
rebuilds the routed database and the GDS from committed files.

.. image:: r09_final.png

Flow (from the flow's reports and log)
--------------------------------------

* Stage times on 8 threads: synthesis 1:09, floorplan under 1 minute,
  placement 5:40, clock tree 13:50, global route 10:50, detailed route
  23:08 (r08: 30:23 on 6 threads), then the ECO and final stages.
* Clock tree: worst slack +0.50 ns after repair (``reports/4_cts_final.rpt``).
* Global route: no overflow (Metal2 51.4%, Metal3 51.4%, Metal4 23.0%,
  Metal5 31.3%), worst slack +0.57 ns, no slew, capacitance or hold miss at
  global-route parasitics.
* Detailed route: markers by iteration 13,619, 2,482, 2,076, 25, 3, 3, 0.
* ECO stage (``reports/5_2_eco.rpt``, nominal extraction)::

      routed: setup 0.215 ns, hold -0.096 ns, slew 26, capacitance 19, fanout 74, antenna nets 21
      rerouted nets: 21
      after antenna round 1 (timing from the last extraction): ... antenna nets 0
      routing round 1: 0 nets with markers

* Final stage: 612 cuts in supply straps, 0 overlaps left; 959 nets renamed.

Own checks on ``6_final.odb``
-----------------------------

* ``make check-floorplan CHECK_LEGAL=1``: FLOORPLAN CHECK PASSED;
  utilization 51.77% of the core less the macros (854,601 um2 of cells),
  82.69% with them, aspect ratio 1.470.
* ``make scan-shift``: SCAN SHIFT PASS, 8 chains of 846 flops, 193 lock-up
  latches.
* ``make clock-report``: CLOCK TREE PASS. clk_core mean 2.780 ns, skew
  0.597 ns (6 SRAMs 2.679 to 2.986 ns); clk_div2 3.215 ns, skew 0.075 ns;
  clk_div4 3.188 ns, skew 0.034 ns; crossing skew 0.258 ns (clk_div2) and
  0.200 ns (clk_div4). The script's own parasitics are the placement
  estimate.
* ``make fourstate``: FOURSTATE PASS.

Whole sign-off run
------------------

``signoff run signoff/carthage_dil.toml -j 8 --record`` in the clone (its
own ``--out``), 1 h 38 min, most of it in DRC::

    PASS  lock, design, size, bench, structure, placement, antenna, parasitics,
          grid, corners, crossings, equiv, macros, coverage, constrained,
          exceptions, sdc, gatesim (24 of 24), power, routing (6 of 6),
          mutants, ir (2 of 2), rtl (7 of 7), lvs (10 of 10),
          drc (3 of 3: 862 KLayout rules, GDS against database), goals
    OPEN  slack        32 of 39 items passed
          setup/func/slow_1p08V_125C: -0.56518 ns, u_west_receiver/config_word[25] to
            u_modcod_table/g_entry[10].u_gate/u_cell/GATE; 41 of 14164 endpoints miss, by 7.212 ns in all
          hold/func/slow_1p08V_125C: -0.034355 ns, u_memory/macro_address[62] to
            u_memory/sram_b2/u_macro/A_ADDR[7]; 2 of 14152 endpoints
          hold/func/typ_1p20V_25C: -0.047951 ns, same path; 3 endpoints
          hold/func/fast_1p32V_m40C: -0.049156 ns, same path; 9 endpoints
          (the same three in shift mode)
    OPEN  electrical   11 of 19 items passed
          slew/func/slow_1p08V_125C: 52 pins over; worst u_stripper/_3067_/B1 3.612 ns (at most 2.507)
          capacitance/func/slow_1p08V_125C: 45 pins over; worst u_stripper/_2847_/Y 417.3 fF (at most 300)
          capacitance/func/typ_1p20V_25C: 14 pins over
          capacitance/func/fast_1p32V_m40C: 3 pins over
          (the same four in shift mode, 44 and 13 capacitance pins)
    OPEN  clocks       14 of 16 items passed
          slew/func/typ_1p20V_25C: 269.41 ps (at most 150), scan_lockup_2_2/GATE_N; 69 of 6961 pins over
          (the same in shift mode)
    N/A   rebuilt, frozen, levels, faults; record (15 figures written to runs/signoff.csv)
    SIGNOFF OPEN carthage_dil (not signed off): 26 passed; open: slack, clocks, electrical

Figures: setup_slack_ns -0.56518, hold_slack_ns -0.049156, cell_area_um2
854,601, core_area_um2 4,600,636, wire_length_um 3,239,300, power_mw
44.457, synth_cells 36,360, bench 87.5 Msym/s, latency 26 cycles.

Worst setup path at the slow corner (``timing/func/slow_1p08V_125C/setup.rpt``
of the run): the same gate-enable path as in r08, 0.15 ns worse. The
config_word register (sg13g2_sdfrbpq_1, launched at 3.17 ns through its
late tap) drives 265 fF of routed load at 1.67 ns of slew, a sg13g2_buf_1
fanout buffer 291 fF at 1.83 ns, and a nor3 in the parser 224 fF at
2.19 ns; the last nand2 drives 138 fF to the modcod table's gate enable.
No setup miss at the typical and fast corners (worst +2.78 and +3.02 ns).

What this run decided: ``make`` from a clean checkout rebuilds the routed
database and GDS, and DRC passes on the final GDS. Its timing and electrical
misses are those of r08, a little worse at setup (the router's result
differs with the thread count), and its clock slews are r08's.
