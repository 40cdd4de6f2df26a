r31: release 1.7, the clock tree's leaves resized
==================================================

Release 1.7 is release 1.6's function (the patched copy in
build/eco/gap/src) rebuilt from synthesis by ``make power-release``
(mk/power.mk) at commit daa7bf2. It uses flow/config_power.mk, whose only
change is flow/clock_leaves.tcl ahead of post_cts.tcl (:doc:`../doc/plan`,
Power (release 1.7), change 1). After the flow come release 1.5's spare
stage (310 spares and 126 ties by spare/plan.json) and release 1.4's fill.

Build A (the development checkout) and build D (a clean clone pulled to
daa7bf2) built it side by side at the same thread counts. ``make
power-hashes`` gave the same hashes at every stage in both:
4_1_cts 98231fd5f955f001d1dc, 5_2_route bf1bccfaffc2f0c2bddb, final
5f90c1762c24ddb44d73 and GDS 6ed235b9f3a6f53510e6. The CTS stage resized
575 leaf buffers to sg13g2_buf_4, 1 to _8 and kept 4 at _16, and set 822
feeders to sg13g2_buf_8 with 6 kept at _16. The clock trim converged in
both of its rounds.

Before this build, experiments on release 1.2's placed database took the
CTS stage alone. A buffer list of sg13g2_buf_4 and _8 for the whole tree
put the SRAM clock pins at 2.63 to 3.34 ns, with clk_core skew at 0.80 ns
and a clk_div2 crossing at -0.515 ns, and was dropped. The leaf resizing
passed the clock report at that stage (skew 0.501 ns, crossings -0.276 and
-0.279 ns) once the trim's root tolerance was 0.05 ns. At 0.04 ns it
alternated between 2.658 and 2.747 ns and ended on an unlegalized cell
(DPL-0033). The placement estimate on that database read 37.53 mW against
44.73 mW for release 1.2's.

Power
-----

Sign-off's power check on release 1.7 (run ``build/signoff/power_trial1``,
the same workload) reads 37.37 mW, 14.6% below release 1.6's 43.78 mW and
under the 39.4 mW goal. By group (scripts/power_table.tcl, mW):

=============================================  =======  =======  ======
Group                                          1.6      1.7      change
=============================================  =======  =======  ======
clock tree buffers, inverters and delay cells  16.430   10.116   -6.31
clock gates                                    0.145    0.143    -0.00
divider flops                                  0.048    0.051    +0.00
register clock pins                            13.486   13.326   -0.16
registers, data                                4.834    4.882    +0.05
combinational logic                            5.284    5.270    -0.01
repair buffers (hold, fanout, wire)            2.450    2.469    +0.02
SRAM macros                                    1.047    1.047    +0.00
leakage, every cell                            0.054    0.055    +0.00
total                                          43.777   37.359   -6.42
=============================================  =======  =======  ======

The tree's cells in release 1.7:

==============================================  ====================  =====  =====
kind                                            cell                  cells  power
==============================================  ====================  =====  =====
tree builder's leaf buffers                     sg13g2_buf_4          575    3.960
tree builder's upper buffers                    sg13g2_buf_16         266    2.645
tree builder's upper buffers                    sg13g2_buf_8          822    1.771
tree builder's latency buffers                  sg13g2_buf_16         61     1.019
late taps and their delay cells                 sg13g2_buf_4          76     0.242
tree builder's leaf buffers                     sg13g2_buf_16         4      0.128
root mux and other                              sg13g2_buf_8          6      0.075
root mux and other                              sg13g2_buf_16         3      0.061
clock fanout buffers                            sg13g2_buf_16         44     0.055
clk_core root delay cells                       sg13g2_buf_16         1      0.025
late taps and their delay cells                 sg13g2_dlygate4sd2_1  27     0.022
divided clock roots, repeaters and delay cells  sg13g2_buf_16         1      0.019
tree builder's leaf buffers                     sg13g2_buf_8          1      0.015
divided clock roots, repeaters and delay cells  sg13g2_buf_8          1      0.012
root mux and other                              sg13g2_mux2_2         1      0.011
root mux and other                              sg13g2_buf_1          2      0.009
root mux and other                              sg13g2_dlygate4sd3_1  2      0.009
divided clock roots, repeaters and delay cells  sg13g2_dlygate4sd3_1  2      0.008
divided clock roots, repeaters and delay cells  sg13g2_dlygate4sd2_1  2      0.007
late taps and their delay cells                 sg13g2_buf_1          4      0.006
late taps and their delay cells                 sg13g2_dlygate4sd1_1  8      0.006
clock pin buffers                               sg13g2_buf_4          3      0.006
root mux and other                              sg13g2_dlygate4sd1_1  1      0.003
root mux and other                              sg13g2_buf_2          1      0.000
==============================================  ====================  =====  =====

Timing
------

Sign-off's slack (sta.tsv of each mode and corner, ns):

============  ================  ================
Mode, corner  Release 1.6       Release 1.7
============  ================  ================
func slow     +0.440 / +0.163   +0.804 / +0.128
func typ      +2.713 / +0.080   +2.765 / +0.072
func fast     +2.985 / +0.035   +3.011 / +0.032
shift slow    +7.888 / +0.163   +6.675 / +0.128
shift fast    +12.799 / +0.035  +12.384 / +0.032
============  ================  ================

Each cell gives setup and then hold. Setup improves by 0.36 ns at the slow
corner. Hold at the fast corner falls from +0.0347 to +0.0320 ns (a reset
removal check, from u_core_sync's stage2 into
u_west_receiver/config_word[29]). With the fill in the views' extraction,
``make fill-timing`` reads +0.0084 ns, against release 1.6's +0.0325. This
breaks the condition that the fast-corner hold margin must not fall.

Own checks
----------

``make power-checks``:

- Passed: views, check-lef (209 pins in order), check-abstract, fill-timing
  (no negative slack), fourstate, the latency table (24 cycles on RTL and
  netlist), the floorplan check (50.17% against 52%, chains of 846 to 847
  flops), scan shift (8 chains), and the inventory (spare/inventory_1_7.csv).
- Failed: the routed clock report at the slow corner. Insertion means,
  skew (0.537 ns) and crossings (+0.476 and -0.297 ns) are within the
  specification, but 17 clk_core pins fall outside the plan's 2.45 to
  3.05 ns window (the earliest at 2.441 ns). One clk_div2 pin sits at
  3.437 ns against 3.38, 54 of the 208 late-tap registers come early (from
  2.853 ns against 2.88), and 4 SRAM pins lie outside their sub-window
  (up to 2.782 ns). The fast corner passes.
- Failed: the clock-tree database check (``clock-report`` on 4_cts.odb).
  5 clk_div2 pins are outside their window and the clk_div2 crossing reads
  -0.545 ns with placement parasitics. The routed database reads +0.476.

Sign-off
--------

The first signoff run (``build/signoff/power_trial1``, without the release
bars) failed only rebuilt and record, since the views and the record rows
were not yet committed. After ``make power-update-views`` and a record run
(``--record --only bench,size,placement,exceptions,constrained,power,slack,routing``),
the release run at commit 3bb31ba ended as follows:

::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       3 of 3 items passed, 47 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS carthage_dil_power: 33 passed; not applicable: levels

Sign-off's own bars hold everywhere, the 39.4 mW goal and [frozen] among
them. The misses below are of the project's own checks and of the hold
margin condition.

Still open
----------

- The fast-corner hold margin and the clock windows above. The next run
  must mend them before release 1.7 can replace release 1.6. The likely
  causes, not yet traced, are the weaker leaves' larger spread of arrival
  with wire length, and the trim's wider root tolerance.
- The spares stay at release 1.5's 310. The freed area (utilization 50.17%,
  down from 51.99%) was not used to raise the count.
- ``make signoff`` for releases 1.2 to 1.7 from a clean checkout was not
  run. The density run's DRC failed TM2.c alone (the chip's layer, on the
  pending list); its remaining checks were still running when this was
  written.
