r02: first clock tree
=====================

The r01 database taken through clock-tree synthesis with the stock tree
builder and the first SDC.

The tree builder cloned the clk_div4 gate for a distant group of sinks
(``clone_1_u_clock_reset/u_div4_gate/u_cell``, 126 sinks). The generated
clock was defined on the original gate only, so the east-port registers
were timed as clk_core, and the tool reported -8.0 ns of setup and -3.8 ns
of hold on ``m_axis_*``. Hold repair then inserted 961 buffers, much of it
against that wrong constraint.

Fix: func.sdc puts each divided clock on every copy of its gate (commit
4e05e5b). Timing the same database again gave setup WNS +0.008 ns and hold
+0.066 ns with the slow corner alone.

The tree itself missed the plan. The divider gates hung on a clk_core leaf:

=========  ===============  =========  ======
Clock      Latency (ns)     Mean (ns)  Target
=========  ===============  =========  ======
clk_core   2.95 to 3.48     3.23       2.7
clk_div2   --               6.70       3.2
clk_div4   2.93 to 6.23     3.05       3.2
=========  ===============  =========  ======

The crossing skew target of 0.5 ns is missed by about 3.5 ns. This is open:
the divider gates must sit at the root of the tree with balanced trees
behind them, as the plan states.
