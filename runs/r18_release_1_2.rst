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
