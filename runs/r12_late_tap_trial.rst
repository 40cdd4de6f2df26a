r12: late taps of four registers, trial on r10's placement
==========================================================

A trial of the clock-tree stage only, on r10's placed database (``3_place.odb``
of commit 78e4f4b), with flow/post_cts.tcl of commit 8ea1f3f: every crossing
clk_core register group of at most four gets an sg13g2_buf_4 tap behind a
chain of delay cells, and the chains are trimmed after legalization into the
late-tap window of flow/clock_targets.tcl (2.88 to 3.05 ns). ``make cts`` on
4 threads, 11 minutes.

The trim itself converged::

    late taps, round 1: 75 taps, 2 out of 2.88 to 3.05 ns, registers 2.911 to 3.055 ns
    late taps, round 2: 75 taps, 0 out of 2.88 to 3.05 ns, registers 2.911 to 3.049 ns
    late taps: 207 crossing clk_core registers on 75 taps

The finished database did not keep it. The own clock report on ``4_cts.odb``
(placement estimate, slow corner)::

    PASS clk_core_insertion       mean 2.767 ns (target 2.7 +- 0.1), min 2.582, max 3.296 over 6777 pins
    FAIL clk_core_skew            0.714 ns (limit 0.6)
    NOTE clk_div2_clk_core        79 crossing registers of clk_core, 2.956 to 3.296 ns, mean 3.045

and flow/clock_slew.tcl (typical corner, placement estimate)::

    over u_clock_reset/phase_div4_port$_DFF_P_/CLK                    143.9 ps
    CLOCK SLEW FAIL: 1 of 6967 register clock pins over 130 ps at the typical corner

On r10's own tree the same check gives 142 pins over 130 ps, worst 192.7 ps
(u_packer/stage_data[74]), so the new taps remove the late-tap slews.

Cause. After the trim, the repair inserted 2,057 hold buffers (+0.9% area),
and their legalization moved taps and delay cells up to 100 um from their
sinks (u_packer/late_tap7743 at 69 um from its registers, its delay cell at
98 um). The taps ended 0.1 to 0.3 ns late, every one on a
sg13g2_dlygate4sd1_1. The clk_core mean drifted too: the root was padded to
2.659 ns and the finished tree read 2.767 ns. The one slow clock pin hangs on
a leaf buffer with 190 fF of wire to a register by the north pins.

Fix (commit ffc86c3 and, for the root, 6ddc319 and 1fe4366): the trim runs
after the repair as well as before it, the root chain is trimmed with the
taps, and clock pins over 0.14 ns at the slow corner get a buffer of their
own. Run r13 carries these.

=====================================  ============  ============
Figure (4_cts.odb, estimate, slow)     r10           r12
=====================================  ============  ============
clock pins over 130 ps, typical        142           1
worst clock-pin slew, typical (ps)     192.7         143.9
crossing clk_core registers (ns)       2.897-3.283   2.956-3.296
clk_core skew (ns)                     0.708         0.714
=====================================  ============  ============
