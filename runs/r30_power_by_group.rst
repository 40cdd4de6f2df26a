r30: where release 1.6's power goes
===================================

Release 1.6 is signed off at 43.78 mW (sign-off's power check on build A's
final database, run r28's record run ``build/signoff/gap_record``, typical
corner, the bench's workload run of 52,498 clk_core cycles with three normal
32APSK frames). This run splits that figure by group, by unit and by cell,
with ``make power-table POWER_RUN=build/signoff/gap_record``
(scripts/power_table.tcl and scripts/power_table.py). The script reads the
run's own database, typical SPEF and activity file, so its total (43.777 mW)
matches sign-off's within 0.01%; the Python step fails when the two differ by
more than 0.1%. No database was changed.

A register's clock-pin share is an estimate. For each cell type the internal
energy of one clock cycle is measured once, on one register with every other
pin held still, and scaled by each register's clock activity. Setting every
register's pins in turn took over an hour and was stopped. Because of this,
a few units show a small negative "reg data" figure.

Power by group (mW)
-------------------

=============================================  ======  ========  =========  ======  =====
group                                          cells   internal  switching  total   %
=============================================  ======  ========  =========  ======  =====
clock tree buffers, inverters and delay cells  1860    10.815    5.615      16.430  37.5
clock gates                                    90      0.138     0.006      0.145   0.3
divider flops                                  7       0.037     0.011      0.048   0.1
register clock pins                            6985    13.486    0.000      13.486  30.8
registers, data                                0       3.254     1.580      4.834   11.0
combinational logic                            135808  1.652     3.632      5.284   12.1
repair buffers (hold, fanout, wire)            6852    0.602     1.848      2.450   5.6
SRAM macros                                    6       1.047     0.000      1.047   2.4
leakage, every cell                                                         0.054   0.1
total                                          151608                       43.777  100.0
=============================================  ======  ========  =========  ======  =====

The tree's switching column includes the wire and clock pins that it drives.
Leakage is 0.1% of the total.

By unit (mW)
------------

The tree's cells sit at the top level, outside every unit.

=================  ======  =====  =========  ========  =====  ======  =====  ======
unit               tree    gates  reg clock  reg data  logic  repair  SRAM   total
=================  ======  =====  =========  ========  =====  ======  =====  ======
top                15.367  0.000  0.044      0.020     0.004  0.585   0.000  16.019
u_demapper         0.000   0.000  5.714      2.894     4.512  0.707   0.000  13.828
u_memory           0.445   0.010  2.717      0.432     0.121  0.425   1.047  5.197
u_packer           0.116   0.015  1.222      0.413     0.314  0.384   0.000  2.464
u_writer           0.071   0.032  0.669      0.725     0.140  0.238   0.000  1.875
u_stripper         0.000   0.000  1.239      0.231     0.117  0.029   0.000  1.616
u_west_receiver    0.176   0.000  0.374      0.111     0.042  0.072   0.000  0.776
u_status_counters  0.000   0.000  0.605      -0.001    0.000  0.000   0.000  0.604
u_config_parser    0.000   0.000  0.536      0.019     0.000  0.000   0.000  0.555
u_scheduler        0.000   0.000  0.298      -0.014    0.013  0.000   0.000  0.297
u_clock_reset      0.163   0.014  0.026      0.004     0.020  0.010   0.000  0.285
u_modcod_table     0.057   0.053  0.001      -0.000    0.000  0.000   0.000  0.111
u_answer_queue     0.000   0.011  0.039      0.000     0.000  0.000   0.000  0.050
u_context_table    0.035   0.011  0.000      0.000     0.000  0.000   0.000  0.046
=================  ======  =====  =========  ========  =====  ======  =====  ======

Clock tree cells
----------------

==============================================  ====================  =====  =====
kind                                            cell                  cells  power
==============================================  ====================  =====  =====
tree builder's leaf buffers                     sg13g2_buf_16         575    8.997
tree builder's upper buffers                    sg13g2_buf_16         1008   5.870
tree builder's latency buffers                  sg13g2_buf_16         51     0.936
late taps and their delay cells                 sg13g2_buf_4          75     0.238
root mux and other                              sg13g2_buf_8          8      0.102
clock fanout buffers                            sg13g2_buf_16         56     0.097
late taps and their delay cells                 sg13g2_buf_1          42     0.061
late taps and their delay cells                 sg13g2_dlygate4sd1_1  27     0.021
root mux and other                              sg13g2_buf_16         1      0.019
clk_core root delay cells                       sg13g2_buf_4          1      0.014
divided clock roots, repeaters and delay cells  sg13g2_buf_8          1      0.014
root mux and other                              sg13g2_dlygate4sd3_1  3      0.013
divided clock roots, repeaters and delay cells  sg13g2_dlygate4sd3_1  3      0.013
divided clock roots, repeaters and delay cells  sg13g2_buf_4          2      0.012
root mux and other                              sg13g2_buf_4          1      0.010
root mux and other                              sg13g2_mux2_2         1      0.006
clock pin buffers                               sg13g2_buf_4          1      0.004
root mux and other                              sg13g2_dlygate4sd2_1  1      0.004
clk_core root delay cells                       sg13g2_buf_2          1      0.002
late taps and their delay cells                 sg13g2_dlygate4sd2_1  1      0.000
root mux and other                              sg13g2_buf_1          1      0.000
==============================================  ====================  =====  =====

The builder drives every leaf and every level above it with sg13g2_buf_16.
A leaf holds at most eight clock pins (CTS_CLUSTER_SIZE), about 24 fF plus
its wire. The buffer's own internal power, 16.8 uW a leaf, is more than the
load it drives. Only two delay cells sit in the clk_core root chain. Most of
the 2.7 ns comes from the builder's own levels at 250 um spacing, plus 51
latency buffers (0.94 mW) that balance the macro branch.

Clock gating
------------

========  =========  =====  ====
domain    registers  gated  %
========  =========  =====  ====
clk_core  6768       3339   49.3
clk_div2  63         0      0.0
clk_div4  132        0      0.0
========  =========  =====  ====

========================================  ========  =====  =====  ========
gate                                      domain    gates  sinks  enable %
========================================  ========  =====  =====  ========
u_answer_queue/g_entry[n].u_gate/u_cell   clk_core  8      544    0.05
u_context_table/g_entry[n].u_gate/u_cell  clk_core  8      200    0.00
u_memory/g_din[n].u_gate/u_cell           clk_core  6      379    5.15
u_modcod_table/g_entry[n].u_gate/u_cell   clk_core  40     806    0.00
u_packer/g_fifo[n].u_gate/u_cell          clk_core  6      380    5.10
u_packer/u_stage_gate/u_cell              clk_core  1      101    25.00
u_writer/g_head[n].u_gate/u_cell          clk_core  5      309    0.00
u_writer/g_position[n].u_gate/u_cell      clk_core  12     320    6.20
u_writer/u_hold_gate/u_cell               clk_core  1      300    6.20
========================================  ========  =====  =====  ========

The 3,422 ungated clk_core registers (pipeline registers of the demapper,
stripper, memory interface and packer, with counters and configuration)
draw 12.86 mW at their clock pins. The gated ones draw 0.43 mW, since most
gates are open in under 7% of cycles.

SRAM accesses
-------------

=======  =====  ======  =====  =========  =====
macro    reads  writes  idle   energy nJ  power
=======  =====  ======  =====  =========  =====
sram_a0  4095   4095    44308  1137.4     0.332
sram_a1  4095   4095    44308  1137.4     0.332
sram_a2  2625   2625    47248  729.1      0.149
sram_b0  2047   2047    48403  568.7      0.098
sram_b1  2047   2047    48403  568.7      0.098
sram_b2  1312   1312    49873  364.5      0.047
=======  =====  ======  =====  =========  =====

Per normal frame there are 5,407 reads and 5,407 writes, against the 5,400 of
each that the data flow needs (64,800 LLRs at 12 to a word). The macros are
enabled only when they are accessed. At 1.05 mW all six together leave
nothing worth recovering.

Switching power by net
----------------------

============================  ============================================  ===  ====
net                           driver                                        fF   uW
============================  ============================================  ===  ====
clknet_2_1__leaf_clk          clkbuf_2_1__f_clk (sg13g2_buf_16)             327  41.2
delaynet_14_clk_core          delaybuf_14_clk_core (sg13g2_buf_16)          264  33.3
clknet_2_2__leaf_clk          clkbuf_2_2__f_clk (sg13g2_buf_16)             208  26.2
clknet_2_3__leaf_clk          clkbuf_2_3__f_clk (sg13g2_buf_16)             197  24.9
delaynet_45_clk_core          delaybuf_45_clk_core (sg13g2_buf_16)          190  23.9
net6340                       fanout6341 (sg13g2_buf_4)                     379  23.9
clknet_leaf_22_clk            clkbuf_leaf_22_clk (sg13g2_buf_16)            185  23.3
clknet_2_0__leaf_clk          clkbuf_2_0__f_clk (sg13g2_buf_16)             184  23.2
clknet_leaf_12_clk            clkbuf_leaf_12_clk (sg13g2_buf_16)            169  21.2
u_memory/delaynet_9_clk_core  u_memory/delaybuf_9_clk_core (sg13g2_buf_16)  165  20.8
clknet_7_10__leaf_clk_regs    clkbuf_7_10__f_clk_regs (sg13g2_buf_16)       160  20.2
clknet_5_12_0_clk_regs        clkbuf_5_12_0_clk_regs (sg13g2_buf_16)        156  19.6
clknet_7_12__leaf_clk_regs    clkbuf_7_12__f_clk_regs (sg13g2_buf_16)       155  19.5
clknet_7_50__leaf_clk_regs    clkbuf_7_50__f_clk_regs (sg13g2_buf_16)       143  18.0
clknet_5_13_0_clk_regs        clkbuf_5_13_0_clk_regs (sg13g2_buf_16)        140  17.6
============================  ============================================  ===  ====

Slow transitions
----------------

The figure "slew 1757" in the ECO timing sessions
(``eco/*/timing.tcl``) is OpenSTA's count of max-slew violations on the
routed database at the slow corner. The limit is constraints/flow.sdc's
1.0 ns, which those sessions load with 5_route.sdc. Sign-off instead holds
Liberty's 2.5 ns and passes. scripts/slew_count.tcl
counts the pins over 1.0 ns on release 1.6's final database with its views'
slow SPEF:

::

    slew count: 1659 input pins and 228 output pins over 1.0 ns, on 230 nets
    slew net: u_demapper/u_network/g_level3[1].u_merge/_0909_/Y (sg13g2_inv_2) 103 pins, worst 1.872 ns
    slew net: u_demapper/u_network/g_level2[1].u_merge/_0827_/Y (sg13g2_inv_2) 68 pins, worst 1.094 ns
    slew net: u_demapper/u_network/g_level2[2].u_merge/_0827_/Y (sg13g2_inv_2) 68 pins, worst 1.170 ns
    slew net: u_demapper/u_network/g_level2[3].u_merge/_0827_/Y (sg13g2_inv_2) 68 pins, worst 1.137 ns
    slew net: fanout2923/X (sg13g2_buf_4) 20 pins, worst 1.636 ns
    slew net: fanout2836/X (sg13g2_buf_4) 19 pins, worst 1.207 ns
    slew net: fanout2919/X (sg13g2_buf_4) 17 pins, worst 1.656 ns
    slew net: fanout2985/X (sg13g2_buf_4) 17 pins, worst 1.369 ns
    slew net: fanout3044/X (sg13g2_buf_4) 17 pins, worst 1.365 ns
    slew net: fanout3072/X (sg13g2_buf_4) 17 pins, worst 1.136 ns
    slew net: fanout2927/X (sg13g2_buf_4) 16 pins, worst 1.297 ns

Most of them hang on the demapper's merge network. Four sg13g2_inv_2 cells
drive 68 to 103 pins each, and repair's sg13g2_buf_4 fanout buffers drive 14
to 20. We did not trace why repair left these nets over its own target.

Unchecked
---------

- Glitch power is not counted, as in sign-off.
- The per-pin toggle counts come from sign-off's gate-level workload run,
  so a change to the netlist needs a new sign-off run before its table means
  anything.
