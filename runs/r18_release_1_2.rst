r18: two clean builds of one commit, release 1.2
================================================

Two clean clones of main at commit dfcf55a (builds A and B), each with an
empty build folder, built side by side on one machine by ``make route``
(synthesis to detailed routing). Both were then brought to commit b1509e4
with ``git pull``, whose changes to the flow's inputs touch the ECO stage
only (flow/antenna_rounds.tcl, flow/eco.tcl), and finished by ``make
final`` (clock trim, ECO, fill and final stages). Every stage ran at the
Makefile's fixed count of 8 threads. Build A took 75 minutes to routing and
87 more to the GDS, with build B and other runs beside it on the machine.

Stage hashes
------------

``make hashes`` in each build (sha1 of each stage's database, first 20 hex
digits, and the thread count from the stage's log)::

    hash                 stage                  threads  build A  build B
    97aa528327a1fb240c78 1_synth                8        same     same
    0e74f69cf290a0a594f3 2_1_floorplan          8        same     same
    35fc55f9294ca9fa8e9d 2_2_floorplan_macro    8        same     same
    afa09d3fd348af4b5d13 2_3_floorplan_tapcell  8        same     same
    d95bc0a713a443533046 2_4_floorplan_pdn      8        same     same
    d95bc0a713a443533046 3_1_place_gp_skip_io   8        same     same
    d95bc0a713a443533046 3_2_place_iop          8        same     same
    051ba3ec37494682cf2f 3_3_place_gp           8        same     same
    4c4e7ddaab59a2bfd2a7 3_4_place_resized      8        same     same
    3982ed2333fedb166d3c 3_5_place_dp           8        same     same
    b919db9a7801e94e22bf 4_1_cts                8        same     same
    f7d41668e5c2eb1cc51c 5_1_grt                8        same     same
    8670ba168c34d87af501 5_2_route_drt          8        same     same
    b3565242e652082ebdcb 5_2_trim               8        same     same
    b3565242e652082ebdcb 5_2_route_trim         8        same     same
    541df9736008e4f14bef 5_2_route              8        same     same
    16ad66de605caffae221 5_3_fillcell           8        same     same
    16ad66de605caffae221 6_1_fill               8        same     same
    696526bea1fbeb8c799e 6_final                8        same     same

The two builds' hash files are equal line for line. Up to 3_5_place_dp the
hashes are also those of r15 and of the rebuild of release 1.1 (r16); from
the clock tree on they differ from both, as the fix of the clock fanout
order changes the tree (r17). ``make hashes`` was seen to fail once, on a
build folder that held only a clock-tree database (18 stages missing).

Flow
----

The clock-tree stage (both builds)::

    clock trim after repair, round 3: clk_core mean 2.671 ns, 0 of 75 taps out of 2.88 to 3.05 ns, registers 2.881 to 3.025 ns
    late taps: 207 crossing clk_core registers on 75 taps
    CLOCK SLEW PASS: 0 of 6967 register clock pins over 130 ps at the typical corner, worst 106.2 ps at u_clock_reset/u_div2_core_sync/stage2$_DFF_P_/CLK

The detailed router's iterations went 14520, 2564, 2245, 12 and 0
violations in both builds. The clock trim (slow corner, extracted)::

    clock trim before: clk_core mean 2.631 ns, 2.402 to 3.006 ns; ... taps 2.734 to 3.006 ns, 59 out
    clock trim after round 1: clk_core mean 2.723 ns, 2.492 to 3.023 ns; u_clock_reset/u_div2_gate/u_cell mean 3.193 ns; u_clock_reset/u_div4_gate/u_cell mean 3.215 ns; u_clock_reset/far_clk_div4 mean 3.164 ns; taps 2.857 to 3.023 ns, 5 out
    clock trim after round 2: ... taps 2.883 to 3.023 ns, 0 out

The ECO stage's report (both corners loaded, so its hold figure mixes them
for the divided clocks, as in r14 and r15; its slew count is against
constraints/flow.sdc's 1.0 ns)::

    routed, clock trimmed: setup 0.282 ns, hold -0.148 ns, slew 1803, capacitance 1, fanout 62, antenna nets 25
    macro output loads moved: setup 0.446 ns, hold -0.148 ns, slew 1802, capacitance 0, fanout 62, antenna nets 25
    antenna check 1: 25 nets over the rule, 63 nets (71 pins) over 80% of it
    rerouted nets: 63
    antenna check 2: 5 nets over the rule, 6 nets (6 pins) over 80% of it: modcod_table_flat\[311\] net2866 net5484 stage_load u_memory/_0458_ u_stripper/frame_desc
    rerouted nets: 6
    antenna check 3: 0 nets over the rule, 0 nets (0 pins) over 80% of it
    routing round 1: 0 nets with markers
    antenna nets at the end: 0

77 diodes in two rounds (71, then 6). Of the six nets above 80% after the
first round (five of them over the rule), four had been given a diode in
that round and two had not been above 80% before it; the second round gave
each a diode beside the gate and left no net above 80%.

Views
-----

``make views`` and ``make update-views`` in build A. The LEF is unchanged
from r15's; the six Liberty files differ from r15's (another tree and
routing) and are committed from this run. Build B's ``make views`` wrote
the same LEF and the same six Liberty files, byte for byte. The abstract
check passed every group in both modes at slow and fast
(``ABSTRACT PASS (0 failing groups)``), with these worst clk_core gaps at
func slow::

    PASS func  slow             scan_in        setup   8  block    3.808  model    3.875  gap   0.085  limit 0.229  on clk_core
    PASS func  slow             phase_div2     hold    1  block    1.497  model    1.651  gap   0.154  limit 0.229  on clk_core
    LIST func  slow             s_axis_tdata   hold   32  block    1.305  model    0.972  gap  -0.338  limit 0.457  on clk_div2, model relates it to the port clock, chip adds the multicycle path

The check-arc offsets are 0.003 to 0.183 ns (func setup), 0.061 to 0.186 ns
(func hold) and up to 0.369 ns in shift at the slow corner.

Record run
----------

In build A at b1509e4 with the views updated, ``signoff run
signoff/carthage_dil.toml -j 8 --record --out build/signoff/record_r18
--only`` every check but drc (27 minutes) wrote runs/signoff.csv::

    figures: bench_latency_cycles=26 bench_msym_per_s=87.5 synth_cells=36360 die_area_um2=4.6957e+06 core_area_um2=4.6006e+06 cell_area_um2=8.5195e+05 wire_length_um=3.203e+06 power_mw=43.728 period_ns=11.428 setup_slack_ns=0.44068 hold_slack_ns=0.034521 timed_endpoints=41477 exceptions=8 excepted_endpoints=13454 max_delays_ns=19.4
    SIGNOFF PARTIAL carthage_dil (not signed off): 29 passed; not applicable: frozen, levels, faults, record; not run: drc

The views and the record were committed in 5327785.

Own checks (build B's ``make signoff``)
---------------------------------------

``make signoff`` in build B at 5327785, with no arguments. Its views step
found the views built. The routed clock report, slow corner, extracted::

    PASS clk_core_insertion       mean 2.719 ns (target 2.70 +- 0.10), min 2.488, max 3.016 over 6772 pins
    PASS clk_core_skew            0.529 ns (limit 0.60)
    PASS clk_div2_insertion       mean 3.176 ns (target 3.20 +- 0.10), min 3.154, max 3.283 over 63 pins
    PASS clk_div4_insertion       mean 3.214 ns (target 3.20 +- 0.10), min 3.165, max 3.228 over 132 pins
    PASS clk_div2_crossing        -0.319 ns worst, capture minus launch (limit 0.50), over 369 paths (3 to scan pins)
    PASS clk_div4_crossing        0.351 ns worst, capture minus launch (limit 0.50), over 130 paths (3 to scan pins)
    NOTE sram_pins                SRAM A_CLK, 6 pins, 2.533 to 2.868 ns, 4 outside 2.45 to 2.65 ns
    NOTE late_taps                crossing registers of clk_core, 207 pins, 2.874 to 3.016 ns, 2 outside 2.88 to 3.05 ns
    CLOCK TREE PASS

The fast corner passes (clk_core skew 0.215 ns, crossings -0.145 and
+0.126 ns), and so does the report on the clock-tree database with
placement estimates (clk_core 2.671 ns, skew 0.522 ns). The notes are the
flow's own windows, not the specification's: two late-tap registers lie
0.006 ns early, and four SRAM clock pins up to 0.22 ns late for their
window, as r15's SRAM pins lay at 2.489 to 2.816 ns. Four-state (no control
output X or Z), the latency table (24 cycles on all five frame types, RTL
and netlist; 24 to 26 from the capture edge), the floorplan check on the
final database (51.61%, 851,950 um2; 8 chains of 846 flops with 193
lock-up latches) and the scan shift simulation (1,756 cycles, 910 bits
compared on each chain) pass. ``make check-lef`` passes.

Sign-off
--------

The last step of build B's ``make signoff`` is ``signoff run
signoff/carthage_dil.toml -j 8 --release`` (SIGNOFF_ARGS's default), the
whole run with the release bars (25 minutes)::

    PASS  antenna      1 of 1 items passed, 132 s
    PASS  slack        39 of 39 items passed, 218 s
    PASS  drc          3 of 3 items passed, 1497 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS carthage_dil: 31 passed; not applicable: frozen, levels, faults
    make signoff: every step passed

Its drc ran the kit's 590 KLayout rules with no marker. A run of drc alone
on build B, without the release bars (``signoff run ... -j 4 --only drc
--out build/signoff/drc_r18``, 82 minutes), ran 862 rules, the kit's extra
rules with them, and passed: ``PASS  drc  3 of 3 items passed, 4897 s``.

==========================  ==================  ==================
Sign-off figure             r15                 r18
==========================  ==================  ==================
setup, func slow            +0.460 ns           +0.441 ns
hold, fast                  +0.028 ns           +0.035 ns
setup, shift slow           +7.835 ns           +7.896 ns
clock slew, typical         125.3 ps            127.1 ps
cell area                   851,806 um2         851,950 um2
wire length                 3,205,740 um        3,203,050 um
power (typical, workload)   43.78 mW            43.73 mW
IR drop VDD / VSS           0.080% / 0.070%     0.080% / 0.070%
DRC / LVS                   0 / 10 of 10        0 / 10 of 10
==========================  ==================  ==================

The worst setup path is still the SRAM read path from
u_memory/sram_a0's A_DOUT[29] into u_memory/dout[29]; the worst hold path
is u_clock_reset/phase_div2_port to scan_lockup_2_0/D at the fast corner.

Density, by hand
----------------

The kit's density deck (``run_drc.py --density_only --density_thr=2``) on
build A's 6_final.gds took 23 minutes and failed 12 rules::

    Violated rules are : {'TM2.c', 'M5.j', 'M3Fil.h', 'TM1.c', 'M1.j', 'AFil.g', 'M4Fil.h', 'M2Fil.h', 'M5Fil.h', 'M3.j', 'M2.j', 'M4.j'}

Activ covers 32.6%, Metal1 32.9%, Metal2 27.5%, Metal3 31.2%, Metal4 33.1%,
Metal5 8.8%, TopMetal1 5.8% and TopMetal2 0% of the die, against minimums
of 35% (Activ, Metal1 to Metal5) and 25% (TopMetal1 and 2). r15's GDS gave
the same figures within 0.05 points. The block has no fill shapes; sign-off
does not check density. It stays open (README).

Release 1.2
-----------

Release 1.2 is this database, tagged ``v1.2`` on the commit that adds this
record's last sections and the README's figures; its design, flow,
constraints, view scripts, views and record are those of 5327785, where
build B's ``make signoff`` ran.

Not run or left open: no build ran from synthesis at b1509e4 or later;
another thread count was not tried; the ECO stage's hold reading still
mixes corners (-0.148 ns against sign-off's +0.035 ns); the clock report's
notes on two late taps and four SRAM clock pins stand.
