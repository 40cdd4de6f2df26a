r13: closed-loop clock padding, shared ties, release candidate
==============================================================

A clean clone of commit 8ea1f3f, built by ``make NUM_CORES=8``. Synthesis,
floorplan and placement ran once, at 8ea1f3f. The clock-tree stage failed
or was stopped six times, each time on a report, and each fix was committed
on main and pulled into the clone, where make redid the stages whose inputs
had changed (the clock tree and everything after it). The commits after
8ea1f3f change no input of the stages before the clock tree, so a clean
checkout of the final commit builds the same placement.

Changes against r10 that this run carries:

* Late taps: at most four registers a tap, each an sg13g2_buf_4 behind a
  delay chain that drives only that buffer, with closed-loop trimming of
  the taps and of the clk_core root, before and after the repair
  (flow/post_cts.tcl, windows in flow/clock_targets.tcl).
* Repeaters every 250 um on the divided roots' long wires.
* Clock pins over 0.14 ns at the slow corner get a buffer of their own, and
  the clock-tree stage stops the flow if a register clock pin is over 130 ps
  at the typical corner (flow/clock_slew.tcl).
* Tie cells shared by the loads in a 40 um square, eight at most
  (flow/tie_merge.tcl).
* Dummy clock loads removed before global routing.
* The far clk_div4 gate copy named under u_clock_reset/ at the final stage,
  so that func.sdc's query finds it.
* The ECO stage without its timing round.

Clock tree, tree by tree
------------------------

Every tree started from the same placement. Figures are from the stage log
and the own clock report on ``4_cts.odb`` (placement estimate, slow corner).

===  ========  ==================================================================
#    Commit    Result
===  ========  ==================================================================
1    ffc86c3   slew check passed (worst 106.2 ps); clock report: clk_core mean
               2.854 ns (over 2.8), skew 0.607 ns, five taps stuck at 3.121 ns
               with empty chains; stopped at global routing
2    6ddc319   root trimmed with the taps; the swap of the root cell did not move
               the mean (2.803 ns in two rounds); stopped
3    1fe4366   repeaters and a drive ladder for the root; stopped in the first
               trim round with ``[ERROR EST-0104] inconsistent parasitics state``
4    112e435   a fresh estimate ahead of each legalization; the same stop
5    39125e2   repeaters taken out; the same stop, so they were not the cause
6    fcd7c8d   a trace showed the root's replace_cell return and the next tap
               edit (insert_buffer) stop; the trim now estimates again after a
               replace_cell or remove_buffers; stopped on an empty arrival list
               (the taps were read after the root's edit)
7    6b0dcc7   every arrival read before the round's first edit; passed
===  ========  ==================================================================

Tree 7's trim::

    clock trim before repair, round 1: clk_core mean 2.803 ns, 2 of 75 taps out of 2.88 to 3.05 ns, registers 2.960 to 3.069 ns
    clock trim before repair, round 2: clk_core mean 2.711 ns, 3 of 75 taps out of 2.88 to 3.05 ns, registers 2.851 to 2.974 ns
    clock trim before repair, round 3: clk_core mean 2.711 ns, 0 of 75 taps out of 2.88 to 3.05 ns, registers 2.899 to 2.980 ns
    [INFO RSZ-0032] Inserted 2100 hold buffers.
    clock trim after repair, round 1: clk_core mean 2.760 ns, 2 of 75 taps out of 2.88 to 3.05 ns, registers 2.947 to 3.061 ns
    clock trim after repair, round 2: clk_core mean 2.671 ns, 9 of 75 taps out of 2.88 to 3.05 ns, registers 2.781 to 2.961 ns
    clock trim after repair, round 3: clk_core mean 2.671 ns, 0 of 75 taps out of 2.88 to 3.05 ns, registers 2.881 to 3.025 ns
    CLOCK SLEW PASS: 0 of 6967 register clock pins over 130 ps at the typical corner, worst 106.2 ps

Its own clock report (``make clock-report``, placement estimate) passed every
mean, the divided skews and windows and both crossing limits, and failed the
clk_core skew (0.778 ns) and window (5 pins over 3.05 ns). The five pins are
the clk_div4 synchronizers and one lock-up latch behind the far clk_div4 gate
copy (far_clk_div4), at 3.281 ns. func.sdc finds the divider gates by
``*u_clock_reset/*div4*``, which that name never matched, so the copy carried
clk_core, and runs r10 and r11 had the same fault at sign-off. The final
stage now names the copy u_clock_reset/far_clk_div4 (commit 35badfb); on
r11's database the rename makes it the second source of clk_div4. Without the
five pins the clk_core sinks run from 2.504 to 3.025 ns (0.52 ns).

The own floorplan check on tree 7 read 853,701 um2 of cells (51.71%), against
861,430 um2 (52.18%) on r10's tree. With r10's growth from tree to GDS
(4,610 um2) that would have ended within 0.01% of the limit, so the 563 dummy
clock loads (6,632 um2) are removed before global routing (commit a18e310);
the route stage was started again for it.
