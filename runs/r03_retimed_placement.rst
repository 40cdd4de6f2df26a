r03: placement after retiming
=============================

The design of commit 59fddf4 (CONTEXT_DEPTH 8, answer formation, slot
decision and frame-start lookup pipelined), placed with ``make place``
(4 threads) on the planned floorplan. Global placement now also joins the
supply pins of the port and scan buffers that come after the grid.

.. image:: r03_place.png
   :width: 600

Synthesis gave 36,206 cells. From ``reports/3_detailed_place.rpt``::

    tns max 0.00
    wns max 0.00
    worst slack max 1.00
    clk_core period_min = 10.43 fmax = 95.86
    clk_div2 period_min = 11.65 fmax = 85.86
    clk_div4 period_min = 20.16 fmax = 49.60

The closest paths, with placement parasitics:

==========  ==================================================================
Slack (ns)  Path
==========  ==================================================================
0.996       u_memory/sram_a0 A_DOUT -> u_memory/dout (the macro's own access)
1.114       u_memory/sram_a2 A_DOUT -> u_memory/dout
1.185       u_writer/queue_column -> u_memory/g_din[*].value
1.374       u_clock_reset/phase -> phase_div4 (port budget of 5.7 ns)
==========  ==================================================================

========================================  =========  =========
Figure                                    r01        r03
========================================  =========  =========
setup WNS (ns)                            -2.58      0.00
setup TNS (ns)                            -208.37    0.00
synthesized cells                         36,301     36,206
cell area after placement (um2)           722,703    717,579
utilization, core less macros             50.15%     49.80%
utilization, with macros                  83.64%     83.52%
========================================  =========  =========

The floorplan check passes on this database (pin sides, macro rows and
orientation, halos, eight chains of 845 to 846 flops, routing layers,
supply pins after global placement).

Open, and seen in this run:

* Hold at the fast corner is -0.71 ns before repair, on the SRAM inputs,
  as budgeted. Hold repair comes after the clock tree.
* The scan enable net reaches 6,766 SCE pins unbuffered (slew 204 ns in the
  report), because the flow's SDC holds scan_en by case analysis and
  repair_design leaves the net alone. The flow needs an SDC with scan_en
  and test_mode free.
* The stitching report lists the clock-branch changes along the chains
  where lock-up latches are needed. None are inserted yet.
* Repair buffers added after global placement are joined to the supplies
  only at the final stage.
