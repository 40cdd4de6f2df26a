r16: rebuild of release 1.1 from its checkout, not signed off
==============================================================

A clean clone of main at commit 667d986 (release 1.1, tag ``v1.1``) with an
empty build folder, built as the README of that commit says: ``make route
NUM_CORES=8`` (42 minutes), then ``make signoff NUM_CORES=12`` with the
default SIGNOFF_ARGS (2 hours 45 minutes, 73 of them in DRC with the kit's
extra rules). The build folder of that rebuild is not on this machine; its
lines below are as they were reported with it, and the stage hashes of r15
were read again here from r15's build folder.

Every own step passed, the sign-off run did not::

    FAIL  rebuilt      1 of 7 items passed
            fail views/lib/carthage_dil_func_fast.lib: 50 entries differ from build/views/lib/carthage_dil_func_fast.lib: carthage_dil/bus/m_axis_tdata[74]/capacitance (0.0018 against 0.0017), carthage_dil/bus/m_axis_tdata[69]/capacitance (0.0018 against 0.0024) ...
            (func_slow 63, func_typ 49, shift_fast 48, shift_slow 59, shift_typ 47 entries, all port capacitances and output transitions)
    FAIL  antenna      0 of 1 items passed
            fail nets: 1 nets break an antenna rule: u_memory/net5236 on Metal3 at u_memory/_1687_/A1 (ratio 291.93, at most 200.00)
    PASS  record       17 of 17 items passed
    figures: setup_slack_ns=0.46074 hold_slack_ns=0.027025 cell_area_um2=8.5183e+05 wire_length_um=3.2058e+06 power_mw=43.773
    SIGNOFF FAIL carthage_dil (not signed off): 28 passed; failed: antenna, rebuilt; not applicable: lock, frozen, levels, faults

DRC passed with the extra rules (0 markers) and LVS 10 of 10. The own
checks on that database passed: clk_core 2.677 ns, skew 0.578 ns,
crossings -0.420 and 0.299 ns (slow, extracted), CLOCK TREE PASS at both
corners; four-state, latency table (24 cycles), floorplan check, scan
shift, check-lef and check-abstract.

Where the two builds part
-------------------------

Hash of each stage's database (sha1, first 20 hex digits)::

    stage                  rebuild of 1.1         r15
    1_synth                97aa528327a1fb240c78   97aa528327a1fb240c78
    2_4_floorplan_pdn      d95bc0a713a443533046   d95bc0a713a443533046
    3_3_place_gp           051ba3ec37494682cf2f   051ba3ec37494682cf2f
    3_4_place_resized      4c4e7ddaab59a2bfd2a7   4c4e7ddaab59a2bfd2a7
    3_5_place_dp           3982ed2333fedb166d3c   3982ed2333fedb166d3c
    4_1_cts                05f031a1e2ade98cb50f   90bccba895f6fa02d5da
    5_1_grt                478ae0df9a5302c40aaa   2a533cce6d529103db39
    5_2_route              2fd557f1f8e4595fddf1   bbb7c81616cc7a6d0f2f

Both built the clock tree with 8 threads. The first stage that differs is
the clock-tree stage. Two runs of that stage on r15's placed database, in
separate build folders at 8 threads (r17), printed the nets that
flow/clock_fanout.tcl splits in different orders: it sorted the nets with
``lsort -unique`` as odb handles, whose strings hold memory addresses, so
the order, and with it the order and names of the inserted buffers,
followed where each session's objects lay in memory. The fix (dfcf55a)
sorts them by name; r17 gives the two runs after it.

The rebuild's ECO stage read 21 antenna nets after the clock trim (r15: 20),
and its four rounds of repair_antennas left 2, 1, 2 and 1 nets. The stage
then wrote its database with one net over the rule, since it reported what
the rounds left and did not stop. Its rounds repaired only nets over the
rule, with a margin of 10% on those alone, so that a net just under the
rule after one routing could break it after another. flow/antenna_rounds.tcl
replaces them (r17).

So release 1.1 is signed off only as the one database that r15 built; its
checkout does not rebuild it.
