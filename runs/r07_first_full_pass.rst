r07: first full pass
====================

``make final`` (8 threads) in the project folder: synthesis to detailed
route at commit cea8362, the ECO stage and the final stage at commit
c8f5a7c (the commits between change only the ECO stage and a check). New in
this run: the phase port registers, lock-up latches in the scan chains, the
clock fanout split, the divided and late-tap targets moved from r06's
offsets, antenna repair after global route with a ratio margin, and the ECO
stage.

Synthesis and placement
-----------------------

36,360 cells in the synthesized netlist (``signoff --only size``). Eight
chains of 846 flops with 193 lock-up latches (``reports/scan_chains.rpt``);
the scan shift check passes on the placed database. Worst slack after
detailed placement is -0.40 ns, a recovery path on the buffered core reset,
which the reset-tree step rebuilds after the clock tree.

Clock tree
----------

``make clock-report`` on ``4_cts.odb`` (slow corner, placement
parasitics)::

    PASS clk_core_insertion       mean 2.753 ns (target 2.7 +- 0.1), min 2.566, max 3.164 over 6772 pins, 6 SRAMs 2.653 to 2.959
    PASS clk_core_skew            0.598 ns (limit 0.6)
    PASS clk_div2_insertion       mean 3.209 ns (target 3.2 +- 0.1), min 3.183, max 3.257 over 63 pins
    PASS clk_div2_skew            0.075 ns (limit 0.6)
    PASS clk_div4_insertion       mean 3.180 ns (target 3.2 +- 0.1), min 3.106, max 3.209 over 132 pins
    PASS clk_div4_skew            0.103 ns (limit 0.6)
    PASS clk_div2_crossing        0.278 ns worst, capture minus launch (limit 0.5), over 369 paths (3 to scan pins)
    PASS clk_div4_crossing        0.221 ns worst, capture minus launch (limit 0.5), over 130 paths (3 to scan pins)

The clock fanout split added 44 buffers: 20 gated trees had 16 loads on
their first buffer, and clk_div4 had 32. A fresh session on ``4_cts.odb``
finds one fanout miss left, a repair buffer with 9 loads. The late taps
moved all 207 crossing clk_core registers. Hold repair inserted 961 buffers.

Global route
------------

No overflow (Metal2 52%, Metal3 52%, Metal4 24%, Metal5 32% of the
adjusted resources). From ``reports/5_global_route.rpt`` (global-route
parasitics)::

    worst slack max 0.07
    tns max 0.00
    max slew violation count 0
    max fanout violation count 0
    max cap violation count 0

Antenna repair with a 30% ratio margin inserted 505 diodes and 40 jumpers
and left no antenna fault at global route.

Detailed route
--------------

4,157 s on 8 threads. The markers fell from 16,923 to 17 by the seventh
iteration and stayed there until the first stubborn-tile iteration, which
took more than 12 minutes and ended with none. All of the last markers lay
beside the doubly spaced roots (the tree builder's non-default rule) of the
modcod-table gates, in the dense west end of the channel.

ECO stage
---------

``reports/5_2_eco.rpt`` (nominal extraction at both corners)::

    routed: setup -0.005 ns, hold -0.092 ns, slew 30, capacitance 30, fanout 65, antenna nets 23
    rerouted nets: 666
    after the timing round: setup -0.117 ns, hold 0.051 ns, slew 49, capacitance 60, fanout 0, antenna nets 44

The fanout count at the routed database includes the antenna diodes, which
sign-off leaves out. The timing round mended hold but made setup and slew
worse, since the new buffers were legalized up to 500 sites away; it is off
from run r08 on.

Final stage
-----------

The final stage ran with the net renaming of commit 00942d9 and wrote
``6_final.odb`` and ``6_final.gds``. No sign-off run was made on them: run
r08, from the same RTL with a faster detailed route and without the ECO
timing round, had better setup at its routed database (+0.394 ns against
-0.005 ns) and took the whole sign-off run.
