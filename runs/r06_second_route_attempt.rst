r06: second attempt to route
============================

Commit 84f7e3d from a clean clone with ``make final`` (10 threads): the
taller outline of r05, the clock-tree hooks, and the per-layer global-route
adjustments. The reset-tree step and the supply joining after the tree came
later (commit 459bed7) and are not in this run.

Clock tree (``make clock-report`` on ``4_cts.odb``, slow corner, placement
parasitics)::

    PASS clk_core_insertion       mean 2.782 ns (target 2.7 +- 0.1), min 2.587, max 3.022 over 6581 pins, 6 SRAMs 2.719 to 2.968
    PASS clk_core_skew            0.435 ns (limit 0.6)
    PASS clk_div2_insertion       mean 3.290 ns (target 3.2 +- 0.1), min 3.265, max 3.341 over 61 pins
    PASS clk_div2_skew            0.075 ns (limit 0.6)
    FAIL clk_div4_insertion       mean 3.326 ns (target 3.2 +- 0.1), min 3.226, max 3.355 over 130 pins
    PASS clk_div4_skew            0.129 ns (limit 0.6)
    FAIL clk_div2_crossing        -0.511 ns worst, capture minus launch (limit 0.5), over 369 paths (3 to scan pins)
    FAIL clk_div4_crossing        0.514 ns worst, capture minus launch (limit 0.5), over 130 paths (3 to scan pins)

The 0.1 ns band around the mean targets is our own, since the
specification gives the means without a tolerance.

Hold repair after the tree inserted 1,838 buffers and could not repair every
hold check within its margin (``RSZ-0064``).

Global route finished with no overflow after 14 extra iterations, 4.15 m of
wire (``reports/5_global_route.rpt``, global-route parasitics)::

    tns max 0.00
    wns max 0.00
    worst slack max 0.03
    clk_core period_min = 11.40 fmax = 87.72

The same report shows what is left:

* hold at the fast corner of -0.47 ns between adjacent scan flops of
  ``u_memory/g_din[0]`` (a shift path, timed in the flow with scan_en free);
* fanout above the kit's limit of 8 on the first buffer of small gated
  trees (``clkbuf_0_*``, fanout 16, and 32 on ``clkbuf_0_clk_div4``) and on
  six repair buffers (up to 22);
* the phase_div4 output against its 5.7 ns budget, -0.81 ns after the tree.

Detailed routing reached no violations after its first rounds. Antenna
checking then found 26 violations, and the repair round started again from
1,292 violations. It was at 76 violations and had printed nothing for more
than 25 minutes when this record was written. No GDS was written and no
whole signoff run was made on this run.
