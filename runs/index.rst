Runs
====

One row for each run that decided something. Slack is at the slow corner
(1.08 V, 125 C) with 5% derates and 0.34 ns setup uncertainty, hold at the
fast corner, both from the flow's own reports with placement parasitics
unless the record says otherwise. Area is standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - work tree after 6d1c231 (depth 16)
     - detailed placement, trial global route
     - -2.58
     - -208.37
     - -0.71 (before repair)
     - 0
     - not run
     - 722,703
     - :doc:`r01_first_placement`
   * - r02
     - work tree after 6d1c231 (depth 16)
     - clock tree
     - see record
     - see record
     - see record
     - not run
     - not run
     - not read
     - :doc:`r02_first_clock_tree`
   * - r03
     - the commit that adds this row
     - detailed placement
     - 0.00 (worst +1.00)
     - 0.00
     - -0.71 (before repair)
     - not run
     - not run
     - 717,579
     - :doc:`r03_retimed_placement`
   * - r04
     - ac2638e
     - global route, stopped (no convergence)
     - -9.25 (after the tree, east port timed as clk_core)
     - -1066.64
     - not read
     - over 11,000 tiles
     - not run
     - 832,114 (86% with macros)
     - :doc:`r04_first_route_attempt`
   * - r05
     - e3c1018 and the outline of 84f7e3d
     - global route (trial builds e0 to e2)
     - not read
     - not read
     - not read
     - 0 (e1, e2)
     - not run
     - 850,094 (e2, after the tree)
     - :doc:`r05_routability_trials`
   * - r06
     - 84f7e3d
     - detailed route, antenna round not finished
     - 0.00 at global route (worst +0.03)
     - 0.00
     - -0.47 (scan shift path)
     - 0
     - 76 (unfinished round)
     - 842,417 (82% with macros)
     - :doc:`r06_second_route_attempt`
   * - r07
     - cea8362 to detailed route, c8f5a7c for the ECO and final stages
     - GDS (no sign-off run)
     - -0.117 after the ECO timing round (-0.005 before), nominal extraction
     - not read
     - +0.051 after the ECO (-0.092 before)
     - 0
     - 0 router markers
     - not read
     - :doc:`r07_first_full_pass`
   * - r08
     - b44c699, final stage of a7d62c3
     - GDS, whole sign-off run in both modes
     - -0.413 (sign-off, 17 endpoints)
     - -2.802 (sign-off)
     - -0.064 (sign-off, one SRAM address pin)
     - 0
     - see record
     - 854,651 (51.8%; 82.7% with macros)
     - :doc:`r08_signed_off_pass`
   * - r09
     - f41ab84 (clean checkout, ``make``)
     - GDS, whole sign-off run in both modes, recorded
     - -0.565 (sign-off, 41 endpoints)
     - -7.212 (sign-off)
     - -0.049 (sign-off, one SRAM address pin)
     - 0
     - pass (sign-off drc, 3 of 3)
     - 854,601 (51.8%; 82.7% with macros)
     - :doc:`r09_clean_checkout_pass`
   * - r10
     - 78e4f4b (clean checkout, ``make``)
     - GDS, whole sign-off run in both modes, recorded
     - +0.712 (sign-off)
     - 0.00 (sign-off)
     - +0.055 (sign-off)
     - 0
     - pass (sign-off drc, 3 of 3); 1 antenna net
     - 866,040 (52.5%; 82.9% with macros)
     - :doc:`r10_flow_margins`
   * - r11
     - 474b3dc (ECO and final stages on r10's routed database)
     - GDS; sign-off run (see record)
     - +0.712 (sign-off)
     - 0.00 (sign-off)
     - +0.055 (sign-off)
     - 0
     - 0 router markers, 0 antenna nets (sign-off antenna)
     - 866,046 (52.5%; 82.9% with macros)
     - :doc:`r11_antenna_rounds`
   * - r12
     - 8ea1f3f's post_cts.tcl on r10's placement (trial)
     - clock tree
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - :doc:`r12_late_tap_trial`
   * - r13
     - 8ea1f3f (clean checkout, ``make``), clock tree to GDS at 6b0dcc7 to 77ecec1; ``make signoff`` at d1ca499
     - GDS, views, own checks and whole sign-off run in both modes, recorded; release run
     - +0.812 (sign-off)
     - 0.00 (sign-off)
     - +0.065 (sign-off)
     - 0
     - pass (sign-off drc, lvs, antenna); 0 router markers
     - 851,476 (51.6%; 82.6% with macros)
     - :doc:`r13_closure_pass`
   * - r14
     - r13's placement; clock tree and route at 1655e9e, clock trim, ECO and final at 5b69e42; ``make signoff`` at 643c70f
     - GDS, views, own checks and whole sign-off run in both modes, recorded
     - +0.425 (sign-off)
     - 0.00 (sign-off)
     - +0.028 (sign-off)
     - 0
     - pass (sign-off drc, lvs, antenna); 0 router markers
     - 851,855 (51.6%; 82.6% with macros)
     - :doc:`r14_routed_clock_trim`
   * - r15
     - 6a38597 (clean checkout, ``make``, new machine); views, own checks and sign-off at aa54f3e
     - GDS, views, own checks, recorded sign-off run (all but drc) and whole release run; release 1.1
     - +0.460 (sign-off)
     - 0.00 (sign-off)
     - +0.028 (sign-off)
     - 0
     - pass (release run: drc without the kit's extra rules, lvs, antenna); 0 router markers
     - 851,806 (51.6%; 82.6% with macros)
     - :doc:`r15_clean_rebuild`
   * - r16
     - 667d986 (release 1.1, clean checkout, ``make route``, ``make signoff``)
     - GDS, own checks and whole sign-off run, not signed off (antenna, rebuilt)
     - +0.461 (sign-off)
     - not read
     - +0.027 (sign-off)
     - not read
     - drc and lvs pass; antenna fails (1 net)
     - 851,830 (sign-off)
     - :doc:`r16_release_1_1_rebuild`
   * - r17
     - 667d986 (clock-tree trials), dfcf55a and c9e2bc4 (fixes)
     - clock tree twice on r15's placement; antenna rounds on r15's ECO database
     - not read
     - not read
     - not read
     - not read
     - antenna: 0 nets over 80% after two rounds
     - not read
     - :doc:`r17_repeat_trials`
   * - r18
     - dfcf55a (two clean checkouts, ``make route``), b1509e4 (``make final``); record at b1509e4, ``make signoff`` at 5327785
     - GDS twice, the same database at every stage; views, own checks, recorded sign-off run (all but drc) and release run; release 1.2
     - +0.441 (sign-off)
     - 0.00 (sign-off)
     - +0.035 (sign-off)
     - 0
     - pass (release run: drc without the kit's extra rules, lvs, antenna; drc with them in a run of its own); 0 router markers
     - 851,950 (51.6%; 82.6% with macros)
     - :doc:`r18_release_1_2`
   * - r19
     - 9de336e (ECO stage), cbd02d4 (views, record); on a copy of r18's build B
     - LLR range ECO on release 1.2's database: three trials, then views, own checks and the recorded sign-off run of the ECO configuration (all but drc)
     - +0.441 (sign-off)
     - 0.00 (sign-off)
     - +0.035 (sign-off)
     - 0
     - lvs, antenna and routing pass; drc not run; 0 router markers
     - 852,059 (51.6%)
     - :doc:`r19_llr_range_trials`
   * - r20
     - 9e328c1 (clean checkout, ``make final``), cbd02d4 (``make signoff``)
     - release 1.2 rebuilt from an empty build (r18's hash at every stage), the ECO built on it, both configurations' release runs; release 1.3
     - +0.441 (sign-off)
     - 0.00 (sign-off)
     - +0.035 (sign-off)
     - 0
     - pass in both release runs (drc, lvs, antenna); 0 router markers
     - 852,059 (51.6%)
     - :doc:`r20_release_1_3`
   * - r21
     - ca31325 (script comments), 7cc142d and 65dfb12 (fill stage, views, record)
     - fill trials on copies of release 1.3's database, the fill stage, its views and the recorded runs of the fill and density configurations
     - +0.441 (sign-off); +0.394 with the fill in the views' extraction
     - 0.00 (sign-off)
     - +0.035 (sign-off); +0.033 with the fill
     - 0
     - density deck: only TM2.c (the chip's); extra rules pass on the first fill version's GDS; 0 router markers with the fill as obstructions
     - 852,059 (51.6%; decaps not counted, as fillers)
     - :doc:`r21_fill_trials`
   * - r22
     - 65dfb12 (clean clone, ``make signoff``)
     - releases 1.2, 1.3 and 1.4 built from synthesis (the same hashes in three builds), all three release runs and the density run; release 1.4
     - +0.441 (sign-off); +0.394 with the fill in the views' extraction
     - 0.00 (sign-off)
     - +0.035 (sign-off); +0.033 with the fill
     - 0
     - pass in all three release runs; density only TM2.c (the chip's); extra rules pass on release 1.4's GDS; 0 router markers
     - 852,059 (51.6%; decaps not counted, as fillers)
     - :doc:`r22_release_1_4`
   * - r23
     - 4da9702 to 76b428a (spare stage, its fixes, views, inventory, record), development checkout
     - releases 1.2 to 1.4 rebuilt (the same hashes), spare stage trials, release 1.5's first build, early sign-off checks, the drc run with extra rules, the recorded runs, the metal-only rehearsal
     - +0.4405 (sign-off, record run); +0.3943 with the fill in the views' extraction
     - 0.00 (sign-off)
     - +0.0342 (sign-off, record run)
     - 0
     - spare stage: 0 markers in the scratch route and on the spliced design, every net of release 1.3 unchanged; extra rules pass on release 1.5's GDS; rehearsal passes frozen (base_layers) and equiv
     - 864,215 (52.35%, over the 52% target)
     - :doc:`r23_spare_trials`
   * - r24
     - b29b18f to 76b428a (clean clone), ``make signoff`` at 76b428a
     - all four releases from an empty build folder (the same hashes as build A at every stage), all four release runs and both density runs; release 1.5
     - +0.4405 (sign-off); +0.3943 with the fill and spares in the views' extraction
     - 0.00 (sign-off)
     - +0.0342 (sign-off); +0.0322 with the fill and spares
     - 0
     - pass in all four release runs; density only TM2.c in both; own checks on release 1.5 failed (clock report and scan shift on the planned spare flops, since fixed; utilization 52.35% against 52%, open)
     - 864,215 (52.35%)
     - :doc:`r24_release_1_5`
   * - r25
     - 8e22b53 (build A)
     - release 1.5's spare stage with 310 spares and 126 ties, fill, final stage, views, record run; metal-only rehearsal in two routing rounds
     - +0.4404 (sign-off, record run)
     - 0.00 (sign-off)
     - +0.0347 (sign-off, record run)
     - 0
     - spare stage: 0 markers in the scratch route and on the spliced design, every net of release 1.3 unchanged; release run drc 0 markers; rehearsal passes frozen (base_layers) and equiv after a second round
     - 858,316 (51.99%)
     - :doc:`r25_spares_within_utilization`
   * - r26
     - 8e22b53 (clean clone, build C), ``make signoff``
     - all four releases from an empty build folder in one run (the same hashes as build A at every stage), all release and density runs, every own step
     - +0.4404 (sign-off)
     - 0.00 (sign-off)
     - +0.0347 (sign-off)
     - 0
     - release runs 1.2 to 1.4 pass; 1.5 fails rebuilt (stale committed Liberty abstracts, fixed in 71b4184); density only TM2.c in both; every own step passes on all four databases
     - 858,316 (51.99%)
     - :doc:`r26_release_1_5_clean_signoff`
   * - r27
     - 71b4184 (clean clone, build D), ``make signoff``
     - all four releases from an empty build folder in one run, all release and density runs, every own step, the rehearsal
     - +0.4404 (sign-off)
     - 0.00 (sign-off)
     - +0.0347 (sign-off)
     - 0
     - SIGNOFF PASS for all four releases; every own step passes on all four databases
     - 858,316 (51.99%)
     - :doc:`r27_release_1_5_signoff`
   * - r28
     - 6880090 to a6a406e (build A)
     - release 1.6: the gap ECO in spare cells on release 1.5's database, built twice with the same hashes; own checks, signoff without the release bars, record runs
     - +0.4404 (sign-off)
     - 0.00 (sign-off)
     - +0.0347 (sign-off)
     - 0
     - 862 rules with the kit's extra rules, 0 markers; every check but the bench's (first cases), rebuilt and record passed
     - 858,316 (51.99%)
     - :doc:`r28_release_1_6_gap_eco`
   * - r29
     - a6a406e (clean clone, build D, pulled from 71b4184), ``make signoff``
     - all five releases (release 1.6 built, the others up to date), all release and density runs, every own step
     - +0.4404 (sign-off)
     - 0.00 (sign-off)
     - +0.0347 (sign-off)
     - 0
     - SIGNOFF PASS for all five releases; density only TM2.c in all three; every own step passes on all five databases
     - 858,316 (51.99%)
     - :doc:`r29_release_1_6_signoff`
   * - r30
     - 686465b with the power table scripts, build A, ``make power-table`` on run r28's record run
     - release 1.6's power by group, unit and cell (no database changed): 43.777 mW against sign-off's 43.784, clock tree 16.43 mW, register clock pins 13.49 mW
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`r30_power_by_group`
   * - r31
     - daa7bf2, builds A and D side by side, ``make power-release``, ``make power-checks``, signoff run without the release bars
     - release 1.7 (leaf drivers resized) routed and filled, SIGNOFF PASS with --release: 37.37 mW against 43.78; the same hashes in both builds
     - +0.804 (sign-off)
     - 0.00 (sign-off)
     - +0.0320 (sign-off; release 1.6 +0.0347)
     - 0
     - routed clock report fails the plan's windows (17 clk_core pins, 1 clk_div2 pin)
     - 828,147 (50.17%)
     - :doc:`r31_release_1_7_leaves`
   * - r32
     - 7540bb9 to c20db4e, development build, ``make labels-release``, ``make labels-checks``, signoff record and release runs
     - release 1.8 (standard 16APSK and 32APSK labels, west reset) laid out from synthesis, spares and fill, SIGNOFF PASS with --release
     - +0.735 (sign-off)
     - 0.00 (sign-off)
     - +0.0323 (sign-off)
     - 0
     - 0 (sign-off drc); tree-stage clock report misses 1 pin by under 0.5 ps
     - 855,348 (51.81%)
     - :doc:`r32_release_1_8`
   * - r33
     - 6eb7348 to 2fc622c, development build, ``make labels-release`` from the tree stage, ``make signoff``, record runs; build E at 25ef9a7
     - release 1.8 laid out again from the tree stage with the gated-branch trim, spares and fill, SIGNOFF PASS
     - +0.714 (sign-off)
     - 0.00 (sign-off)
     - +0.0277 (sign-off)
     - 0
     - 0 (sign-off drc); tree-stage clock report passes (2.496 to 3.034 ns)
     - 855,455 (51.82%)
     - :doc:`r33_release_1_8_tree`
