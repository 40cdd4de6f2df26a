r14: clock trim on the routed database
=====================================

A clone of main at commit 1655e9e, with run r13's synthesis, floorplan and
placement (their inputs are unchanged since r13, so make found them up to
date). The clock tree, global and detailed routing ran at 1655e9e with 8
threads, the ECO and final stages at 96a60d0 with 12 threads. Sign-off
and the views were made at the commit named below.

Changes against r13:

* The far clk_div4 gate copy is named u_clock_reset/far_clk_div4 when
  flow/post_cts.tcl makes it, so the clock-tree stage, its repair and the
  tree-stage clock report put its five registers on clk_div4. r13 renamed
  it only at the final stage.
* The ECO stage begins with a clock trim on the routed database at the slow
  corner with extracted parasitics (flow/eco_clock.tcl,
  flow/clock_trim.tcl). doc/plan.rst (Clock tree) describes it.
* The ECO stage's extraction scales capacitance per corner as sign-off does
  (mk/corners.mk).
* The abstract check compares like with like (model drivers, reference
  side of output budgets, derates in the wrapper).

Cause
-----

r13 met every clock window at the clock-tree stage with placement-estimate
parasitics, and missed them on its routed database with extracted
parasitics at the slow corner (own clock report)::

    FAIL clk_core_insertion       mean 2.580 ns (target 2.70 +- 0.10), min 2.343, max 2.953 over 6772 pins
    FAIL clk_core_skew            0.610 ns (limit 0.60)
    FAIL clk_div2_insertion       mean 3.318 ns (target 3.20 +- 0.10), min 3.295, max 3.427 over 63 pins
    FAIL clk_div2_crossing        0.660 ns worst, capture minus launch (limit 0.50), over 369 paths (3 to scan pins)
    NOTE late_taps                crossing registers of clk_core, 207 pins, 2.688 to 2.953 ns, 190 outside 2.88 to 3.05 ns

Read tap by tap on r13's final database, the delay chains were short (most
taps had one sg13g2_buf_1) and the shortfall sat in the tree ahead of the
taps: their inputs arrived 0.1 to 0.2 ns earlier than the estimate had
given, more in u_packer than in u_west_receiver. No window set on estimates
could follow that.

Fix
---

The ECO stage now measures the routed database on its extraction and trims
the cells that the padding owns, in a session that holds the slow corner
alone, then legalizes, reroutes and extracts again. Trials on r13's routed
database, before this run, found four traps, each fixed before r14's ECO
stage:

===========================================  ===================================================
Trap                                         Fix
===========================================  ===================================================
Both corners loaded: the clk_div2 and        the trim session loads the slow corner alone
clk_div4 sinks read 0.78 ns early            (CORNERS=slow)
840 late-tap chain nets without parasitics   flow/final_names.tcl runs before the first
(doubled level in their names)               extraction
A swap ahead of a divider gate left the      the divided clocks are set propagated again
divided sinks unchanged (generated-clock     before each exact reading; the search reads
latency kept)                                the gate's clock pin plus an offset
global_route -end_incremental stopped with   a whole global route after the edits; the router
GRT-0703                                     keeps every net that has its wires
===========================================  ===================================================

A worst_slack after each candidate took 2.2 s; the pins' arrival
properties update by themselves, and the search of a round now takes about
a minute.

The first ECO of r14 trimmed in two rounds (with 8 threads)::

    clock trim before: clk_core mean 2.638 ns, 2.415 to 3.006 ns; ... u_div2_gate mean 3.339 ns; ... taps 2.740 to 3.006 ns, 63 out
    clock trim after round 1: clk_core mean 2.700 ns, 2.473 to 3.088 ns; ... u_div2_gate mean 3.170 ns; ... taps 2.895 to 3.088 ns, 4 out
    clock trim after round 2: clk_core mean 2.692 ns, 2.464 to 3.022 ns; ... u_div2_gate mean 3.162 ns; ... taps 2.897 to 3.022 ns, 1 out

and stopped in the third, when flow/final_names.tcl renamed a delay cell
that the router of that session had already read::

    [ERROR DRT-0297] inst u_context_table/u_context_table/late_tap7781_delay10050 not found in db

The trim now gives its own cells names without the doubled level and
renames nothing once the router has run; the ECO stage was run again from
the router's database.

The second ECO of r14 (96a60d0) ran all three rounds and ended with one
tap at 3.077 ns, a clk_core skew of 0.613 ns: the trim then held the taps
0.02 ns inside their window, so round 3 swapped the chain cell of
u_packer/late_tap7763 (2.897 ns) for an sg13g2_dlygate4sd1_1, read it at
3.005 ns, and the legalized and rerouted cell came out at 3.077 ns. A tap
inside its window is now left alone (6a818d0), and the third ECO ran from
the router's database again. A start at c8006c1 in between, which only kept
chain edits off taps inside the window, was stopped within two minutes,
once the log showed that the round-3 change had been a swap.

Trim of the third ECO (``5_2_eco_clock.rpt``, slow corner, extracted)::

    clock trim before: clk_core mean 2.638 ns, 2.415 to 3.006 ns; u_clock_reset/u_div2_gate/u_cell mean 3.339 ns; u_clock_reset/u_div4_gate/u_cell mean 3.210 ns; u_clock_reset/far_clk_div4 mean 3.272 ns; taps 2.740 to 3.006 ns, 54 out
    clock trim after round 1: clk_core mean 2.700 ns, 2.473 to 3.088 ns; u_clock_reset/u_div2_gate/u_cell mean 3.170 ns; u_clock_reset/u_div4_gate/u_cell mean 3.209 ns; u_clock_reset/far_clk_div4 mean 3.151 ns; taps 2.880 to 3.088 ns, 2 out
    clock trim after round 2: clk_core mean 2.692 ns, 2.464 to 3.036 ns; u_clock_reset/u_div2_gate/u_cell mean 3.162 ns; u_clock_reset/u_div4_gate/u_cell mean 3.200 ns; u_clock_reset/far_clk_div4 mean 3.241 ns; taps 2.887 to 3.036 ns, 0 out
    clock trim after round 3: clk_core mean 2.692 ns, 2.464 to 3.036 ns; u_clock_reset/u_div2_gate/u_cell mean 3.162 ns; u_clock_reset/u_div4_gate/u_cell mean 3.200 ns; u_clock_reset/far_clk_div4 mean 3.227 ns; taps 2.887 to 3.036 ns, 0 out

Round 1 swapped the two root cells (sg13g2_buf_2 to sg13g2_buf_1 and
sg13g2_buf_8 to sg13g2_buf_16), the clk_div2 root buffer and first
repeater (sg13g2_buf_4 to sg13g2_buf_8, sg13g2_buf_8 to sg13g2_buf_16),
one delay cell of the far clk_div4 copy and the chains of the taps out of
their window; rounds 2 and 3 touched one and two groups.

Capacitance at an SRAM output
-----------------------------

A sign-off run of the checks parasitics, electrical, slack and clocks on
that first final database (``--only``, own --out) passed slack (setup
+0.266 ns, hold +0.028 ns) and clocks, and failed electrical::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_memory/sram_a0/u_macro/A_DOUT[29] 75.56 fF (at most 64)

The repair at global route had placed u_memory/wire9986, the only load of
macro_dout[29], at (171.4, 1107.5) um, 259 um from the pin at x = 430.2 um.
The routed database of r13 had a different buffer there and no such net. The
ECO stage now moves the buffer that is a macro output's only load in front
of the pin when the output is over its limit (5b69e42), and the clock trim
became a stage of its own, so that the ECO stage could run again alone. The
clock trim's stamp in the run folder was written by hand from its inputs,
which had not changed since 6a818d0, where its database was made. The ECO
stage's report::

    routed, clock trimmed: setup 0.263 ns, hold -0.197 ns, slew 1867, capacitance 1, fanout 62, antenna nets 21
    macro outputs over their capacitance limit with a buffer to move: 1
    moved u_memory/wire9986 to 430.31 1141.68 um
    macro output loads moved: setup 0.423 ns, hold -0.197 ns, slew 1867, capacitance 0, fanout 62, antenna nets 21

The ECO session loads both corners, so its hold figure mixes them for the
divided clocks; a session with the fast corner alone read +0.029 ns on the
trimmed database. Its slew count is against constraints/flow.sdc's 1.0 ns.

Results
-------

Own checks on r14's final database (``make signoff`` at 643c70f; the clock
reports also in ``build/clock/``)::

    PASS clk_core_insertion       mean 2.690 ns (target 2.70 +- 0.10), min 2.460, max 3.034 over 6772 pins
    PASS clk_core_skew            0.574 ns (limit 0.60)
    PASS clk_core_window          0 of 6772 pins outside 2.45 to 3.05 ns
    PASS clk_div2_insertion       mean 3.161 ns (target 3.20 +- 0.10), min 3.141, max 3.272 over 63 pins
    PASS clk_div4_insertion       mean 3.201 ns (target 3.20 +- 0.10), min 3.190, max 3.240 over 132 pins
    PASS clk_div2_crossing        -0.335 ns worst, capture minus launch (limit 0.50), over 369 paths (3 to scan pins)
    PASS clk_div4_crossing        -0.355 ns worst, capture minus launch (limit 0.50), over 130 paths (3 to scan pins)
    NOTE late_taps                crossing registers of clk_core, 207 pins, 2.885 to 3.034 ns, 0 outside 2.88 to 3.05 ns
    CLOCK TREE PASS

The fast corner passes too (clk_core skew 0.254 ns, crossings 0.147 and
0.110 ns), and so does the clock report on the clock-tree database with
placement estimates (clk_core skew 0.522 ns, the far clk_div4 copy's
registers now on clk_div4). The trim's own reading at its end (2.692 ns,
2.464 to 3.036 ns) is within 0.004 ns of the report on the final database.

==============================  ============  ============  ==========
Item, slow corner, extracted    r13           r14           Limit
==============================  ============  ============  ==========
clk_core mean                   2.580         2.690         2.7 +- 0.1
clk_core skew                   0.610         0.574         0.6
clk_div2 mean                   3.318         3.161         3.2 +- 0.1
clk_div4 mean                   3.175         3.201         3.2 +- 0.1
crossing skew, clk_div2         0.660         0.335         0.5
crossing skew, clk_div4         0.579         0.355         0.5
late taps outside their window  190 of 207    0 of 207
utilization                     51.58%        51.60%        52%
==============================  ============  ============  ==========

The floorplan check (51.60%, 851,855 um2), the scan shift simulation (eight
chains of 846 flops, 910 bits compared on each), the four-state run and the
latency table (24 cycles on every frame type, RTL and netlist) pass. The
LEF check passes.

The abstract check fails in one group::

    FAIL func  slow             scan_in        setup   8  block    3.736  model    3.967  gap   0.241  limit 0.229  on clk_core; off: scan_in[4], scan_in[6]

On r13's views the same check had failed three groups (phase_div2 and
phase_div4 setup -0.255 and -0.235 ns, scan_in hold +0.426 ns). A study of
r13's views found three causes: the model's data inputs held the driving
cell's delay, which the wrapper added again; the check took the early
arrival at the reference pin for the outputs' max budgets, where the block
takes the late one; and the wrapper applied no derate, while
write_timing_model writes nominal arcs (the same file with and without the
derates). The first two were faults of our scripts and are fixed
(d3dba75). What is left is the 5% OCV on the block's clock and data paths
behind an input, which a setup or hold arc cannot carry: about 0.13 ns on
the capture clock and 0.05 ns on the data path at the slow corner.

Sign-off
--------

``make signoff NUM_CORES=12 SIGNOFF_ARGS="-j 12 --record"`` at 643c70f ran
every own step, then the whole sign-off run, which ended::

    SIGNOFF PASS carthage_dil: 30 passed; not applicable: frozen, levels, faults, record

and the target itself ended ``make signoff: failed: views`` (the abstract
check). runs/signoff.csv is recorded from this run.

==========================  ==================  ==================
Sign-off figure             r13                 r14
==========================  ==================  ==================
setup, func slow            +0.812 ns           +0.425 ns
hold, fast                  +0.065 ns           +0.028 ns
clock slew, typical         135.0 ps            130.3 ps
cell area                   851,476 um2         851,855 um2
wire length                 3,205,703 um        3,205,972 um
power (typical, workload)   43.74 mW            43.78 mW
IR drop VDD / VSS           0.078% / 0.069%     0.080% / 0.070%
DRC / LVS                   0 / 10 of 10        0 / 10 of 10
==========================  ==================  ==================

Setup fell by 0.39 ns against r13. Before the buffer move the ECO's report
put the worst setup path on the SRAM read path into u_memory/dout[29], on
which the repair at global route had strung three buffers (u_memory/wire9986,
wire9985 and wire5883), and the move raised the ECO's worst setup from
+0.263 to +0.423 ns. Sign-off's worst path was not read. Hold at the fast
corner is +0.028 ns, 0.037 ns less than r13's.

Not run: no release run on r14. DRC density was not checked, as in r13.
The stages ran with 8 threads to routing and 12 from the clock trim on, so
a rebuild at another thread count may route differently.

After the run, the legalization that the clock trim and the ECO stage
each wrote for themselves became one procedure in flow/eco_procs.tcl
(legalize_changed), with no change of behaviour. It changes the inputs of
both stages, so make at a later commit redoes the clock trim and ECO stages
of this database.
