r32: release 1.8, standard labels and the west reset
====================================================

Release 1.8 is release 1.6's function with two repairs (eco/labels): the
16APSK and 32APSK tables of rtl/demapper_metrics.sv carry the labels of
EN 302 307-1, and the west port takes its reset from the clk_core
synchronizer too, so that it captures no beat once the clk_core logic
behind it is in reset. ``make labels-release`` (mk/labels.mk) laid the
patched copy out from synthesis with flow/config.mk, then ran release 1.5's
spare stage and release 1.4's fill, on the development build at 8 threads.

Bench and faults
----------------

On the patched copy the bench passes its twelve runs and each of the five
faults fails it (``make ci``'s signoff run, and the release run below):

* labels_1_6, release 1.6's label tables, fails 11 of 12 runs. The two new
  frames of short_frames (every 16APSK and 32APSK point in label order,
  without noise) fail on their own with 1,618 of 1,620 beats wrong.
* west_reset_lag, release 1.6's west reset, fails reset_core on the new
  assertion in rtl/west_receiver.sv::

    %Error: west_receiver.sv:50: Assertion failed in carthage_dil_tb.dut.u_west_receiver:
    west port captured a beat with the clk_core logic in reset

* llr_minus_16, gap_stuck_0 and gap_never_cleared, moved to this copy.

The model has 51 tests. With the old tables, 8 of them fail. Coverage is
99.23% of lines and 98.40% of branches. Mutants are caught at 90% over all
modules and 90% in control logic, and the five survivors are those that
:doc:`../doc/plan` lists.

Layout
------

Four problems came up between the tree stage and sign-off. Each was traced
to its cause and mended in the flow, then the stages after it ran again.

1. The tree stage stopped on its own clock slew check: sram_a0's A_CLK read
   146.3 ps at the typical corner against 130 ps. The hook's slow-pin
   buffer stood at the macro's origin, 386 um from the pin, because it took
   the mean of the cells' origins. It now takes the mean of the pins
   (flow/post_cts.tcl), and the check passed at 123.7 ps.
2. A preview of sign-off's clocks check on the routed database failed the
   slew at three clock pins of clk_div2's reset synchronizers (188 ps at the
   typical corner against 150). Their leaf buffer sat 400 um away, beside
   a west port register that it also drives. A first fix put a buffer
   behind the leaf among them. It met the slew, but the routed clock report
   then put the three pins at up to 3.402 ns against the plan's clk_div2
   window of 3.38 ns. The ECO stage now moves such pins to a twin of their
   leaf buffer, fed from the leaf's input and placed among them
   (flow/eco.tcl)::

     clock pins over 0.18 ns at the slow corner: 3
     3 clock pins of clknet_4_14__leaf_clk_div2 moved to clock_pin_twin_1, a twin of clkbuf_4_14__f_clk_div2, at 776.757 1112.035 um

3. The spare stage refused two logic cells near (288, 994) um, 171.5 and
   172.9 um from the nearest spare NOR2 against the reach of 170 um.
   Cluster x0's NOR2 had found its first free site 90 um from its centre.
   spare/plan_1_8.json adds a cluster of type C at (300, 995) um. The worst
   NOR2 distance is then 158.1 um, with 313 spares and 128 ties.
4. The first full signoff run failed crossings: u_div2_own_sync/stage1, a
   synchronizer first stage, was the last clk_div2 flop of chain 2 and fed
   the lock-up latch to the next clock as well as its second stage. The ECO
   stage moves the nearest flop before it that is not a first stage
   (u_div2_own_sync/stage2) behind it (flow/eco.tcl)::

     synchronizer first stages that launch into a lock-up latch: 1
     u_clock_reset/u_div2_own_sync/stage2$_DFF_P_ moved behind u_clock_reset/u_div2_own_sync/stage1$_DFF_P_, ahead of scan_lockup_2_1

The ECO stage read setup +0.722 ns and hold -0.152 ns with both corners
loaded, as it has since release 1.2 (sign-off, one corner at a time, reads
hold +0.032 ns). ``make labels-hashes`` on the final build:

==============================  ====================
Stage                           Hash
==============================  ====================
1_synth                         d28735091978e12b638a
4_1_cts                         6bc07607181b26e76c54
5_2_route_drt                   dafb83b2d506117879c9
5_2_route (after the ECO)       9629ff8db4a7e6da31df
6_final (flow)                  773be8bd5d145edebeba
5_route (spares)                6b7a203af9798009a812
6_final (fill)                  4e1b36b20916af90e3b9
6_final.gds                     3a1c68a9ebcf84e54194
==============================  ====================

A clean clone at bd4ab34 (build D, its own build folder) ran ``make
labels-release`` beside the checks of build A and gave the same hashes at
every stage, the GDS among them.

Sign-off and own checks
-----------------------

The release run at c20db4e (``--release``, build/signoff/carthage_dil_labels)::

    SIGNOFF PASS carthage_dil_labels: 33 passed; not applicable: levels

======================================  ===================  ===================
Figure                                  Release 1.6 (r28)    Release 1.8 (r32)
======================================  ===================  ===================
Setup, func slow                        +0.440 ns            +0.735 ns
Setup, shift slow                       +7.888 ns            +8.831 ns
Hold, fast                              +0.0347 ns           +0.0323 ns
Setup, func slow, with the fill         +0.3942 ns           +0.3351 ns
Hold, fast, with the fill               +0.0325 ns           +0.0045 ns
Clock slew, worst, typical              127.1 ps             110.0 ps
Power, typical, workload                43.78 mW             43.79 mW
IR drop                                 0.082%               0.090%
Cell area                               858,316 um2          855,348 um2
Utilization                             51.99%               51.81%
======================================  ===================  ===================

``make labels-checks`` passed views (check-lef, check-abstract), the routed
clock report at both corners (clk_core mean 2.694 ns, skew 0.569 ns;
clk_div2 3.194 ns, 3.170 to 3.309 ns; clk_div4 3.236 ns; crossings -0.329
and -0.316 ns), fill-timing, the four-state run, the latency table (24
cycles from E on RTL and netlist), the floorplan check (51.81%), the scan
shift (8 chains of 845 to 846 flops) and the inventory. It failed the clock
report on the tree database::

    FAIL clk_core_window          1 of 6765 pins outside 2.45 to 3.05 ns
    PASS clk_core_insertion       mean 2.701 ns (target 2.70 +- 0.10), min 2.450, max 3.034 over 6765 pins

That pin lies under the window by less than 0.5 ps on placement
parasitics, and the miss stands in signoff/pending. The routed report of
the same tree passes.

The density run at c20db4e (build/signoff/carthage_dil_labels_density) ended
SIGNOFF OPEN, with drc open on TM2.c alone, the row that signoff/pending
lists, and 29 checks passed. The Metal2 and Activ density figures of its
deck were not read.

make signoff in a clean clone
-----------------------------

Build D, a clean clone pulled to 9631f2f, ran ``make signoff`` once with no
arguments in 48 minutes. It found release 1.8 built with build A's hashes,
ran the views and own checks, and gave SIGNOFF PASS for carthage_dil_labels
(33 passed, --release) and SIGNOFF OPEN for carthage_dil_labels_density (drc
open on TM2.c alone). Every own step passed but the tree-stage clock report,
so the target ended with "make signoff: failed: clock-report (release 1.8)".

Not run or not checked
----------------------

* The kit's extra DRC rules were not run on release 1.8.
* The record rows were written by a run on the database before the last
  two ECO steps, and hold within 2% of the final figures.
* The stricter antenna deck of 'signoff help closing' was not run.
