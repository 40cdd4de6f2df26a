r15: clean rebuild, derated check arcs, release 1.1
===================================================

A clean clone of main at commit 6a38597 on a new machine with an empty
build folder, built by ``make route NUM_CORES=8`` (synthesis to detailed
routing, 60 minutes) and then ``make final NUM_CORES=12`` (clock trim, ECO,
fill and final stages, 79 minutes). The clone was then brought to commit
aa54f3e with ``git pull``, which changes no input of a flow stage (only the
abstract's scripts and the committed Liberty views), so make found every
stage up to date. Views, own checks and sign-off ran at aa54f3e.

Changes against r14:

* Nothing in the flow. r14 was made in pieces (r13's placement, the tree
  and route at 1655e9e with 8 threads, the later stages with 12); r15 is
  the same flow run from synthesis in one build. The clock-tree stage's
  slew reading is the same as r14's (106.2 ps), and the routed database
  is not: the clock trim's first round starts from other figures.
* The Liberty abstract's setup and hold arcs carry the block's OCV derates
  (scripts/abstract/check_arcs.tcl, doc/integration.rst, Timing abstract).

Flow
----

The clock trim (slow corner, extracted) took three rounds::

    clock trim, round 1: 62 of 79 groups out before the edits
    clock trim after round 1: clk_core mean 2.699 ns, 2.476 to 3.086 ns; u_clock_reset/u_div2_gate/u_cell mean 3.159 ns; u_clock_reset/u_div4_gate/u_cell mean 3.209 ns; u_clock_reset/far_clk_div4 mean 3.156 ns; taps 2.880 to 3.086 ns, 3 out
    clock trim, round 2: 5 of 79 groups out before the edits
    clock trim after round 2: clk_core mean 2.681 ns, 2.456 to 3.031 ns; u_clock_reset/u_div2_gate/u_cell mean 3.228 ns; u_clock_reset/u_div4_gate/u_cell mean 3.184 ns; u_clock_reset/far_clk_div4 mean 3.234 ns; taps 2.881 to 3.031 ns, 0 out
    clock trim, round 3: 0 of 79 groups out before the edits

The ECO stage's report (both corners loaded, so its hold figure mixes them
for the divided clocks, as in r14; its slew count is against
constraints/flow.sdc's 1.0 ns)::

    routed, clock trimmed: setup 0.273 ns, hold -0.175 ns, slew 1850, capacitance 1, fanout 62, antenna nets 20
    macro output loads moved: setup 0.460 ns, hold -0.175 ns, slew 1836, capacitance 0, fanout 62, antenna nets 20
    after antenna round 4 (timing from the last extraction): setup 0.460 ns, hold -0.175 ns, slew 1838, capacitance 0, fanout 64, antenna nets 0

Abstract check
--------------

With write_timing_model's nominal check arcs, as committed at 6a38597,
the check on r15's views failed the group that it had failed on r14::

    FAIL func  slow             scan_in        setup   8  block    3.744  model    3.974  gap   0.238  limit 0.229  on clk_core; off: scan_in[4], scan_in[6]

The third attempt moves each input's setup and hold arcs by what the
block's derates do to its worst path: data path inside the block against
the capture side's required time, timed with the derates and again without
them in the same session. A first version measured the data path from the
port's own arrival in both terms, so that the derated clock arrival at a
budget's reference pin entered the offset; that read the model 0.1 to
0.14 ns pessimistic and failed the divided-clock group s_axis_* hold at
func slow (-0.475 ns against 0.457 ns). It was not committed. With the
required time taken as it stands, the check passes every group in both
modes at slow and fast (``make signoff`` at aa54f3e)::

    PASS func  slow             scan_in        setup   8  block    3.744  model    3.813  gap   0.082  limit 0.229  on clk_core
    PASS func  slow             scan_in        hold    8  block    1.299  model    1.251  gap  -0.056  limit 0.229  on clk_core
    PASS func  slow             sync_strobe    setup   1  block    4.615  model    4.635  gap   0.020  limit 0.229  on clk_core
    PASS func  slow             phase_div2     hold    1  block    1.498  model    1.655  gap   0.157  limit 0.229  on clk_core
    LIST func  slow             s_axis_tdata   hold   32  block    1.289  model    0.951  gap  -0.342  limit 0.457  on clk_div2, model relates it to the port clock, chip adds the multicycle path
    ABSTRACT PASS (0 failing groups)

The offsets (beside each built Liberty file) are 0.003 to 0.186 ns on the
func views' setup arcs and 0.061 to 0.188 ns on their hold arcs, and up to
0.371 ns in shift at the slow corner. The divided-clock ports, which the
check lists, read the model up to 0.34 ns pessimistic; their cause was not
studied.

Own checks
----------

``make signoff`` at aa54f3e ran every own step; all passed, and the
sign-off step stopped at once, because --record and --release can't be
given to one run (below). Clock report on the final database, extracted::

    PASS clk_core_insertion       mean 2.680 ns (target 2.70 +- 0.10), min 2.453, max 3.031 over 6772 pins
    PASS clk_core_skew            0.577 ns (limit 0.60)
    PASS clk_core_window          0 of 6772 pins outside 2.45 to 3.05 ns
    PASS clk_div2_insertion       mean 3.228 ns (target 3.20 +- 0.10), min 3.207, max 3.335 over 63 pins
    PASS clk_div4_insertion       mean 3.187 ns (target 3.20 +- 0.10), min 3.176, max 3.241 over 132 pins
    PASS clk_div2_crossing        -0.411 ns worst, capture minus launch (limit 0.50), over 369 paths (3 to scan pins)
    PASS clk_div4_crossing        -0.363 ns worst, capture minus launch (limit 0.50), over 130 paths (3 to scan pins)
    NOTE late_taps                crossing registers of clk_core, 207 pins, 2.878 to 3.031 ns, 1 outside 2.88 to 3.05 ns
    CLOCK TREE PASS

The fast corner passes (clk_core skew 0.261 ns, crossings -0.173 and
-0.106 ns), and so does the report on the clock-tree database with
placement estimates (clk_core 2.671 ns, skew 0.522 ns). One late tap lies
0.002 ns below its window, which the report notes and does not judge.
The LEF check, the four-state run, the latency table (24 cycles on every
frame type, RTL and netlist), the floorplan check (51.60%, 851,806 um2)
and the scan shift simulation (eight chains of 846 flops, 910 bits compared
on each) pass.

Sign-off
--------

Two runs, each with its own --out, in the clone at aa54f3e:

* ``signoff run signoff/carthage_dil.toml -j 12 --record --out
  build/signoff/record_r15 --only`` every check but drc (25 minutes) wrote
  runs/signoff.csv and ended ``SIGNOFF PARTIAL ... 29 passed; not
  applicable: frozen, levels, faults, record; not run: drc``.
* ``signoff run signoff/carthage_dil.toml -j 12 --release --out
  build/signoff/release_r15``, the whole run with the release bars and that
  record in the work tree (30 minutes), ended::

      SIGNOFF PASS carthage_dil: 31 passed; not applicable: frozen, levels, faults

  Its drc ran the kit's 590 KLayout rules with no marker, and noted that
  the kit's extra rules were not run on a release of over 10,000 cells and
  that density was not checked. Its record check found every figure within
  2% of the record run's. runs/signoff.csv is committed as the record run
  wrote it, so the work tree of the release run differed from aa54f3e in
  that file only.

==========================  ==================  ==================
Sign-off figure             r14                 r15
==========================  ==================  ==================
setup, func slow            +0.425 ns           +0.460 ns
hold, fast                  +0.028 ns           +0.028 ns
setup, shift slow           +8.034 ns           +7.835 ns
clock slew, typical         130.3 ps            125.3 ps
cell area                   851,855 um2         851,806 um2
wire length                 3,205,972 um        3,205,740 um
power (typical, workload)   43.78 mW            43.78 mW
IR drop VDD / VSS           0.080% / 0.070%     0.080% / 0.070%
DRC / LVS                   0 / 10 of 10        0 / 10 of 10
==========================  ==================  ==================

The worst setup path is the SRAM read path from u_memory/sram_a0's
A_DOUT[29] into u_memory/dout[29], and the worst hold path is
u_writer/g_head[4].value[59] to u_packer/stage_data[99] at the fast corner.

Not run or left open: DRC density is not checked, as in every run. The
stages ran with 8 threads to routing and 12 from the clock trim on; a
rebuild at other thread counts may route differently. The ECO stage
reads hold with both corners loaded, which mixes the divided clocks'
latencies: its -0.175 ns is not sign-off's figure (+0.028 ns, one corner
at a time). The stage does no timing repair, so the figure only misleads
its report.

Release 1.1
-----------

Release 1.1 is this database. It is marked by the commit that adds this
record (tag ``v1.1``), whose design, flow, constraints, view scripts and
committed views are those of aa54f3e, where the release run was made; the
commit adds documents, this record, the picture and runs/signoff.csv. Release
1.0 (tag ``v1.0``, run r13) stays as it was, not signed off.
