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

Route, ECO and final stages
---------------------------

``make NUM_CORES=8`` from the tree on (68 minutes, then 5 minutes for a
second final stage, below):

* Dummy clock loads: ``dummy clock loads: 563 removed``.
* Global route: no overflow (Metal2 50.1%, Metal3 52.2%, Metal4 22.6%,
  Metal5 30.6%), worst slack +0.67 ns after repair; repair inserted 34
  buffers for 38 slew misses against the flow's 1.0 ns and 61 hold buffers.
* Detailed route: 28 minutes on 8 threads, markers by iteration 14,604,
  2,537, 2,289, 24, 0.
* ECO stage (``reports/5_2_eco.rpt``, nominal extraction, slew counted
  against the flow's 1.0 ns)::

      routed: setup 0.831 ns, hold 0.010 ns, slew 1277, capacitance 0, fanout 60, antenna nets 21
      after antenna round 1 (timing from the last extraction): ... antenna nets 3
      after antenna round 2 (timing from the last extraction): ... antenna nets 0
      routing round 1: 0 nets with markers
      antenna nets at the end: 0

* Final stage: ``0 cuts in supply straps``, ``933 nets renamed``, ``1 divider
  gate copies renamed``.

The own clock report with the views' extracted SPEF then found 71 clock nets
without parasitics, every one named like
u_packer/u_packer/late_tap7703_delay_net7703: post_cts.tcl named each tap's
delay cells and nets after the tap, whose name holds its level, and
insert_buffer put the level in front again. The final stage now drops the
doubled level (commit 77ecec1, ``142 doubled levels dropped``, 71 nets and 71
instances); make redid only the final stage. On a renamed copy of the
database every one of the 149 late-tap nets reads its wire capacitance from
the SPEF, and the clock report on the new final database finds 0 of 1,954
clock nets without parasitics.

.. image:: r13_final.png

Own checks on the final database (``make signoff``, commit d1ca499)
-------------------------------------------------------------------

* ``check-floorplan CHECK_LEGAL=1``: FLOORPLAN CHECK PASSED. 851,476 um2 of
  cells, 51.58% of the core less the macros (r10: 866,040 um2, 52.46%);
  82.63% with the macros.
* ``scan-shift``: SCAN SHIFT PASS, 8 chains of 846 flops.
* ``fourstate``: FOURSTATE PASS.
* ``latency-table``: LATENCY TABLE PASS, 24 cycles from the aligned clk_div4
  edge on short QPSK, 8PSK, 16APSK and 32APSK frames (short_frames) and on a
  normal 32APSK frame (long_frames), on the RTL and on r13's netlist.
* ``views``: LEF PIN CHECK PASSED; both hand-off SDCs read back with the
  same worst slacks (func setup 0.8295 ns, hold 0.1866 ns; shift 8.1565 and
  0.1865 ns); ``check-abstract`` fails three groups, all in func mode at the
  slow corner::

      FAIL func  slow  phase_div2  setup  block 4.734  model 4.479  gap -0.255  limit 0.229
      FAIL func  slow  phase_div4  setup  block 4.418  model 4.183  gap -0.235  limit 0.229
      FAIL func  slow  scan_in     hold   block 1.282  model 1.643  gap  0.426  limit 0.229

* ``clock-report`` on ``4_cts.odb`` (placement estimate): fails clk_core
  skew (0.778 ns) and window on the five far_clk_div4 sinks, which carry
  clk_core on that database because the copy is renamed only at the final
  stage (above).
* ``clock-report-routed`` (``6_final.odb``, extracted SPEF):

===============================  =======================  ===================  ==========
Item                             Slow, extracted          Fast, extracted      Limit
===============================  =======================  ===================  ==========
clk_core mean (min to max)       2.580 (2.343-2.953)      1.094 (0.998-1.268)  2.7 +- 0.1
clk_core skew                    **0.610**                0.270                0.6
clk_div2 mean (min to max)       **3.318** (3.295-3.427)  1.392                3.2 +- 0.1
clk_div4 mean (min to max)       3.175 (3.162-3.269)      1.307                3.2 +- 0.1
SRAM A_CLK pins                  2.372 to 2.734           1.018 to 1.155
late taps (207 registers)        2.688 to 2.953           1.140 to 1.268
crossing, clk_core and clk_div2  **0.660**                0.269                0.5
crossing, clk_core and clk_div4  **-0.579**               -0.204               0.5
===============================  =======================  ===================  ==========

The slow corner misses against the extraction what the tree met against its
placement estimate (clk_core mean 2.671 ns, taps 2.881 to 3.025 ns, clk_div2
3.248 ns): the extraction puts clk_core about 0.09 ns and the taps 0.1 to
0.2 ns earlier, and clk_div2 0.07 ns later. The windows were derived for
the estimate, so the skews between the groups grow by the sum. The worst
crossing pairs are lock-up latches on the scan path, but the functional
crossing registers alone span 2.688 to 2.953 ns against 3.162 to 3.427 ns.
Next steps, from these figures: trim the taps and the roots once more on the
routed database with the extracted parasitics (an ECO-stage step), or carry
the measured offsets between estimate and extraction into the windows.

Sign-off
--------

Two ``signoff run`` on the clone at commit d1ca499, after ``make views``,
each with its own ``--out``: the release run, ``signoff run
signoff/carthage_dil.toml -j 6 --release --out build/signoff/release``
(started first, 30 minutes), and the whole run of ``make signoff
SIGNOFF_ARGS="-j 8 --record"``.

The release run printed::

    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 13454, recorded as 13450 (within 0.02)
    SIGNOFF FAIL carthage_dil (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults

Every other check passed under the release bars: lock, rebuilt (7 of 7, the
committed LEF and Liberty equal to the built ones), design, size, bench,
structure, placement, antenna, grid, crossings, equiv, macros, parasitics,
electrical, corners, slack, coverage, exceptions, constrained, clocks (16 of
16; worst clock-pin slew 135.0 ps at the typical corner, against 186.4 ps in
r10), sdc, power, routing, ir, gatesim, lvs (10 of 10), drc (3 of 3), mutants,
rtl and goals. The record check compares with runs/signoff.csv, which still
held r10's figures; excepted_endpoints moved by 4 with the new layout.

==================================  =============  =============
Figure (sign-off)                   r10            r13
==================================  =============  =============
setup slack (ns), slow corner       +0.712         +0.812
hold slack (ns), fast corner        +0.055         +0.065
worst clock-pin slew, typical (ps)  186.4          135.0
clock pins over 150 ps              61             0
cell area (um2)                     866,040        851,476
wire length (um)                    3,241,550      3,205,703
power (mW), typical, workload       44.62          43.74
IR drop VDD / VSS (%)               0.066 / 0.079  0.078 / 0.069
antenna nets                        1              0
clk_core mean arrival, slow (ns)    2.703          2.579
clk_div2 / clk_div4, slow (ns)      3.171 / 2.944  3.317 / 3.175
==================================  =============  =============

The whole run (``make signoff``, ``-j 8 --record``, 74 minutes after the own
checks, most of it in the kit's extra DRC decks) printed::

    PASS  drc          3 of 3 items passed, 4509 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=8.5148e+05 wire_length_um=3.2057e+06 power_mw=43.739 period_ns=11.428 setup_slack_ns=0.81172 hold_slack_ns=0.06503
    SIGNOFF PASS carthage_dil: 30 passed; not applicable: frozen, levels, faults, record
    make signoff: failed: views clock-report clock-report-routed

The three failed steps of ``make signoff`` are our own checks: check-abstract
inside ``views``, the clock report at the clock-tree stage (the far copy's
name) and the routed clock report at the slow corner, each described above.
runs/signoff.csv was committed from this run (commit c9f8e5d), and the
release run was made again on that commit::

    PASS  drc          3 of 3 items passed, 1596 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS carthage_dil: 31 passed; not applicable: frozen, levels, faults

``signoff run signoff/carthage_dil.toml -j 14 --release --out
build/signoff/release2`` took 28 minutes. Release 1.0 is this database,
tagged v1.0 on the commit that lands this record. It is not signed off, because
three of our own checks fail on it; signoff/pending lists each with its
figure.

What this run decided: the late taps of at most four registers behind a
buffer, the closed-loop trim, the shared ties and the removed dummy loads
close clock-pin slew and utilization with setup, hold, slew and capacitance
passing, and sign-off's own checks all pass. The clock windows met against
placement estimates miss by 0.01 to 0.16 ns against the extraction at the
slow corner, which is the next work.
