# Carthage-DIL

Carthage-DIL is the DVB-S2X superframe and VL-SNR soft deinterleaver of a
beam-hopping satellite terminal demodulator. It takes equalized symbols on a
32-bit AXI4-Stream port on the west, strips headers, superframe fields and
pilots, descrambles, combines VL-SNR spread pairs, demaps to 5-bit LLRs and
deinterleaves each frame through six 2048x64 SRAMs, and sends it east to the
LDPC/BCH decoder as 100-bit beats of 20 LLRs. It is one flat block in IHP
SG13G2 at clk_core = 87.5 MHz, with clk_div2 and clk_div4 divided on the
block and scan_clk for scan shift.

<img src="runs/r25_final.png" width="480" alt="Routed design with spares and fill, run r25">

The picture is the routed design of release 1.5 (run r25), whose cells
release 1.6 keeps: two rows of three
macros facing the west-to-east channel that holds the logic, with the
Metal5 and TopMetal1 grid over them (cells and grid, not the signal wires).
The channel's rows are full: the decaps of the fill stage stand where
release 1.3 had its wider fillers (runs/r20_final.png), and 436 spare and
tie cells stand among them, too small to tell apart at this scale
(runs/r25_cluster_r1c09.png shows one cluster's surroundings).

## Status

| Release | Tag | Commit | What it is | Run | Sign-off |
|---|---|---|---|---|---|
| 1.6 | `v1.6` | a6a406e (make signoff in run r29) | **the one to tape out**: release 1.5's database with the gap flag (east TUSER bit 2) made of seven spare cells by metal and via changes alone; its base masks are release 1.5's (layer XOR) | r28, r29 | SIGNOFF PASS (signoff/carthage_dil_gap.toml); density SIGNOFF OPEN on TopMetal2 only (signoff/carthage_dil_gap_density.toml); every own check passes, the GDS layer XOR against release 1.5 among them |
| 1.5 | `v1.5` | 71b4184 (make signoff in run r27) | release 1.3's database with 310 spare gates and flops and 126 ties in free sites, then release 1.4's fill | r25, r26, r27 | SIGNOFF PASS (signoff/carthage_dil_spare.toml); density SIGNOFF OPEN on TopMetal2 only (signoff/carthage_dil_spare_density.toml); every own check passes |
| 1.4 | `v1.4` | c1f8166 (built at 65dfb12) | release 1.3's database with fill: decaps in the rows, metal fill on Metal2 to TopMetal1, Activ fill in the GDS | r21, r22 | SIGNOFF PASS (signoff/carthage_dil_fill.toml); density SIGNOFF OPEN on TopMetal2 only (signoff/carthage_dil_density.toml) |
| 1.3 | `v1.3` | 95c4e98 (built at cbd02d4) | release 1.2's database with the LLR range ECO: every LLR within -15 to 15 | r20 | SIGNOFF PASS (signoff/carthage_dil_eco.toml) |
| 1.2 | `v1.2` | 9e328c1 | the repeatable build | r18, rebuilt in r20 | SIGNOFF PASS (signoff/carthage_dil.toml) |
| 1.1 | `v1.1` | 667d986 | an earlier layout | r15 | signed off only as r15's database, which its checkout does not rebuild (r16) |
| 1.0 | `v1.0` | a446f00 | an earlier layout | r13 | not signed off |

Tags do not travel with every copy of the repository: a clone that lacks
them finds each release at the commit above (`git checkout c1f8166` for 1.4).
Release 1.6 is the database to tape out. Its base masks are release 1.5's,
since the XOR of the two GDS files finds differences only on metal and via
layers; a chip that already holds release 1.5's base masks needs new masks
for Metal1 to Metal5, TopMetal1 and Via1 to TopVia1 alone. Release 1.5 has
no gap flag, and release 1.4 no spare cell. The tag v1.5 first stood at efc3d17, on the first spare
set (620 spares, 52.35% utilization), which was never signed off with every
own check passing; it now names the cut set.

* **Release 1.2** is run r18's database: two clean checkouts of one commit
  gave the same database at every stage (runs/r18_release_1_2.rst), and
  `make signoff` with no arguments ended SIGNOFF PASS (31 passed). In run
  r20 a third clean checkout, of the tagged commit 9e328c1 itself, built it
  again from an empty build folder with `make`: the same hash at all 19
  stages.
* **Release 1.3** is the ECO of doc/plan.rst (ECO: LLR range) on that
  database: the demapper clamps at -15 instead of -16. The RTL, model,
  bench and cases stay as released in rtl/, model/, tb/ and tests/; the
  change is the patches in eco/llr_range, which make applies to a copy in
  build/eco/llr_range/src, and a scripted ECO stage that adds ten gates to
  release 1.2's final database and reroutes the nets whose pins changed
(the detailed router also took up seven neighbours). Run r20: the
  clean checkout above, brought to commit cbd02d4 with `git pull` (which
  changes no input of release 1.2's stages), ran `make signoff` with no
  arguments, which rebuilt nothing of release 1.2, built the ECO and ran
  both configurations' release runs and every own check on both databases
  (runs/r20_release_1_3.rst). The ECO's views and record come from the
  development build (run r19), whose ECO database has the same hash.
* **Release 1.4** is release 1.3's database with fill (doc/plan.rst, Fill
  (release 1.4)): a scripted stage (fill/fill.tcl) puts sg13g2_decap_4
  cells in the sites of the wider fillers, metal fill on Metal2 to
  TopMetal1 in the database, kept 2 um from clock wires on their own and
  the neighbouring layers, and checks it with the router's checker; then
  fill/activ.py adds Activ fill tiles to the GDS's top cell. Run r22: a
  clean clone of 65dfb12 with an empty build folder ran `make signoff`
  with no arguments, which built all three databases (release 1.2's and
  1.3's hashes equal r18's and r20's at every stage) and ended with SIGNOFF
  PASS for carthage_dil, carthage_dil_eco and carthage_dil_fill, SIGNOFF
  OPEN for the density configuration (TM2.c only), and every own step
  passing on all three databases, in 1 hour 44 minutes. Two earlier builds
  of the fill stage (r22's builds A and B) gave the same database and GDS
  hashes. The commits after 65dfb12 change no build input: records, README,
  doc/ and the pending row's reason text.
* **Release 1.5** is release 1.3's database with spare cells (doc/plan.rst,
  Spare cells (release 1.5)), then release 1.4's fill stage with the same
  scripts and rules. The spare stage (spare/spare.tcl) puts 62 clusters in
  sites that were fillers: every cluster has an inverter, a NAND2 and a
  NOR2; kind A adds a scan flop with reset and kind B a MUX2, a NOR3 and an
  A21O; 310 spares and 126 ties in all, 6,258 um2, which keeps the block at
  51.99% utilization against the specification's 52%. Every logic cell has
  an inverter, a NAND2 and a NOR2 within 170 um, and a MUX2, NOR3, A21O
  and spare flop within 300 um. The tie nets are routed alone in a scratch
  design in which every other net is fixed special wiring (spare/held.tcl,
  route.tcl, splice.tcl). A comparison of every net's wiring before and
  after (spare/compare_wires.py) shows no net of release 1.3 changed.
  spare/inventory.csv lists every spare, and spare/nearest.py names the
  nearest unused one of a kind. The first version (runs r23 and r24) had
  620 spares and 186 ties and took the block to 52.35%, which the own
  floorplan check failed; run r25 built the present set. Run r26: a clean
  clone's `make signoff` (8e22b53) built all four releases in one run with
  build A's hashes at every stage, passed every own step on all four
  databases and signed off releases 1.2 to 1.4, but failed release 1.5's
  rebuilt check: its committed Liberty abstracts were stale copies from
  the first set's database (fixed in 71b4184). Run r27: a clean clone of 71b4184 ran `make signoff` once, with no
  arguments, from an empty build folder: SIGNOFF PASS for all four release
  runs, both density runs SIGNOFF OPEN on TM2.c alone, and every own step
  passing on all four databases, the rehearsal among them
  (runs/r27_release_1_5_signoff.rst).

* **Release 1.6** is release 1.5's database with the gap ECO
  (doc/plan.rst, ECO: gap flag (release 1.6)): east TUSER bit 2 is 1 on
  the first beat of the first frame after an overlap drop
  (doc/interface.rst, East TUSER). The RTL, model, bench and cases change
  by the patches in eco/gap, applied on top of release 1.3's to a copy in
  build/eco/gap/src. The change is made of seven of release 1.5's spares
  (two flops, on clock leaves and in scan chains, and five gates) and one
  moved pin of the east port's existing gate for bit 2, by metal and via
  changes alone: the changed nets are routed with every other net held, as
  the spare stage's tie nets were, and the metal fill cleared around them is
  fitted again (eco/gap/eco.tcl, refill.tcl). No cell is added, removed,
  moved or resized. An XOR of the two GDS files finds differences only on
  metal and via layers (`make gds-xor`), so release 1.6's base masks are
  release 1.5's. Run r28 built it in the development checkout (twice, with
  the same hashes) and ran the checks; run r29, build D (run
  r27's clean clone) brought to a6a406e with `git pull`, ran `make
  signoff` once with no arguments: it built release 1.6 with build A's
  hashes at every stage, and ended with SIGNOFF PASS for all five release
  runs, the three density runs SIGNOFF OPEN on TM2.c alone, and every own
  step passing on all five databases, in 99 minutes
  (runs/r29_release_1_6_signoff.rst).
  runs/r28_eco_nets.png shows the changed nets over the cell outlines.

## Targets and measured figures

Release 1.2's figures come from run r18 (build A's record run and views,
build B's `make signoff`); release 1.3's from run r20's `make signoff` and,
where the row says so, r19's record run on the same database; release 1.6's
from run r28's runs on build A, whose databases run r29's clean build
repeats (the same hashes at every stage, GDS d385db852f8810022206), and r29's release runs where the row says so.

| Target (specification) | Release 1.2 (r18) | Release 1.3 (r20) | Release 1.6 (r28, r29) | Check |
|---|---|---|---|---|
| clk_core 87.5 MHz, setup at the slow corner with 5% OCV, both modes | +0.441 ns; shift +7.896 ns | +0.441 ns; shift +7.896 ns | +0.440 ns; shift +7.888 ns | sign-off (slack) |
| Hold at every corner, both modes | +0.035 ns | +0.035 ns | +0.035 ns | sign-off (slack) |
| Slew, capacitance and fanout within Liberty's limits | no pin over | no pin over | no pin over | sign-off (electrical) |
| Clock slew at register clock pins, 150 ps at the typical corner | worst 127.1 ps | worst 127.1 ps | worst 127.1 ps | sign-off (clocks) |
| Antennas | no net over | no net over; no changed net above 80% of its limit in the ECO stage | no net over | sign-off (antenna), ECO stage |
| Port budgets (input 10.3/1.0 ns on clk_div2, output 18.3/1.0 ns on clk_div4, 5.7/1.0 ns on clk_core) | all port paths met | all port paths met | all port paths met | sign-off (sdc, slack) |
| Latency at most 28 cycles, the same for every frame | 24 cycles from the aligned clk_div4 edge on every frame, RTL and netlist | 24 cycles, RTL and netlist | 24 cycles, RTL and ECO netlist | bench, latency table |
| Throughput up to 80 Msym/s | 87.5 Msym/s | 87.5 Msym/s | 87.5 Msym/s | bench (workload run) |
| Insertion delay 2.7 ns (clk_core), 3.2 ns (divided), slow corner | clk_core 2.719 ns, clk_div2 3.176 ns, clk_div4 3.214 ns | the same to the picosecond | clk_core 2.729 ns, clk_div2 3.183 ns, clk_div4 3.227 ns (with the fill in the extraction) | own clock report |
| Skew 0.6 ns in a domain, macro clock pins included | clk_core 0.529 ns (slow), 0.215 ns (fast); divided 0.129 and 0.063 ns | the same | clk_core 0.531 ns (slow), 0.214 ns (fast); divided 0.129 and 0.068 ns | own clock report |
| Skew 0.5 ns between crossing registers | -0.319 and +0.351 ns (slow); -0.145 and +0.126 ns (fast) | the same | -0.317 and +0.352 ns (slow); -0.145 and +0.126 ns (fast) | own clock report |
| Utilization 52% (cells over core less macros), about 1.5:1 | 51.61% (851,950 um2), core 1.47:1 | 51.61% (852,059 um2) | 51.99% (858,316 um2) | own floorplan check |
| Die area fixed at RTL freeze, at most 4,696,000 um2 | 4,695,740 um2 | 4,695,740 um2 | 4,695,740 um2 | sign-off (goals) |
| Static IR drop within 2% per rail | 0.080% VDD, 0.070% VSS at 43.73 mW (estimate) | 0.080% VDD, 0.070% VSS at 43.74 mW (estimate) | 0.082% VDD, 0.071% VSS at 43.78 mW (estimate) | sign-off (ir, power) |
| DRC and LVS clean, no waiver | 0 markers over 590 rules (release run) and 862 with extra rules (own run); density fails the kit's deck (below); LVS 10 of 10 | 0 markers over 590 rules (release run) and 862 with extra rules (own run on r19's GDS, 77 minutes); density not run; LVS 10 of 10 | 0 markers over 590 rules (release run, r29) and 862 with extra rules (r28); the density deck passes every rule but TopMetal2's TM2.c (r29); LVS 10 of 10 | sign-off (drc, lvs) |
| Pins west, east and north; signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | held | held; LEF equal to release 1.2's | held; LEF equal to release 1.5's | floorplan check, check-lef, routing |
| Scan: every flop in eight chains, shift at 25 MHz | 8 chains of 846 flops, shift simulation passes | the same | 8 chains, 846 flops but chains 6 and 7 with 847 (the two used spare flops); shift simulation passes | scan-shift |
| Timing abstract within 2% of the period (or 20 ps) of the block's port slack | every group passes; worst scan_in setup +0.085 ns against 0.229 | every group passes; worst scan_in setup +0.085 ns against 0.229 | every group passes; worst scan_in setup +0.087 ns against 0.229 | check-abstract |
| About 31,000 cells | 36,360 synthesized | 36,449 in the resynthesis of the patched RTL (sign-off's reference only; the database keeps release 1.2's cells and ten more) | 36,496 in the resynthesis of the patched RTL (sign-off's reference only; the database keeps release 1.5's cells) | sign-off (size) |

The ECO's own targets (doc/plan.rst), from the patch's size, held as goals
by signoff/carthage_dil_eco.toml, with r19's and r20's figures:

| Figure | Bound | Measured |
|---|---|---|
| cells_added | 45 | 10 |
| cells_removed | 0 | 0 |
| cells_resized | 0 | 0 |
| cells_moved | 0 | 0 |
| nets_rerouted | 70 | 42 (35 whose pins changed and 7 neighbours; the first bound of 35 was wrong, run r19) |

Release 1.4 against release 1.3, run r22 (the signoff runs of `make
signoff`, the kit's density deck, `make fill-timing` and the own clock
report with the fill in the views' extraction, which sign-off's does not
have):

| Figure | Release 1.3 | Release 1.4 | Source |
|---|---|---|---|
| Setup, func slow (sign-off) | +0.441 ns | +0.441 ns | sign-off (slack); its extraction does not see the fill |
| Hold, fast (sign-off) | +0.035 ns | +0.035 ns | sign-off (slack) |
| Setup, func slow, fill in the extraction | +0.4055 ns | +0.3943 ns | make fill-timing |
| Setup, shift slow, fill in the extraction | +7.8093 ns | +7.4968 ns | make fill-timing |
| Hold, fast, fill in the extraction | +0.0308 ns | +0.0327 ns | make fill-timing |
| Insertion delay, slow: clk_core, clk_div2, clk_div4 | 2.719, 3.176, 3.214 ns | 2.730, 3.184, 3.228 ns | own clock report |
| Skew clk_core, slow / fast | 0.529 / 0.215 ns | 0.531 / 0.214 ns | own clock report |
| Crossing skew, slow | -0.319, +0.351 ns | -0.317, +0.353 ns | own clock report |
| Power (typical, workload) | 43.738 mW | 43.771 mW (decap leakage) | sign-off (power) |
| IR drop VDD | 0.080% | 0.082% | sign-off (ir) |
| Density Activ, GatPoly, Metal1 | 32.59, 20.87, 32.91% | 35.62, 20.84, 37.46% | kit's density deck |
| Density Metal2 to Metal5 | 27.48, 31.22, 33.11, 8.84% | 35.61, 37.70, 43.16, 40.77% | kit's density deck |
| Density TopMetal1, TopMetal2 | 5.84, 0.00% | 43.13, 0.00% (the chip's) | kit's density deck |
| Wire length (signal) | 3,203,981 um | 3,203,981 um | sign-off (routing) |
| GDS size | 60,691,840 bytes | 83,888,242 bytes | build/.../6_final.gds |
| Fill stage time | | 6 min 9 s (fill session 2 min 52 s) | r22 build C |
| DRC time, release run (590 rules) | 1,027 s | 1,224 s | sign-off (drc) |
| DRC with the kit's extra rules (862 rules) | 77 min in r19, on a loaded machine | 1,689 s, 0 markers | own drc run |

Release 1.5 against release 1.4 (run r26's `make signoff` in a clean
clone, build C: the release runs, `make fill-timing` and the own clock
report with the fill and spares in the views' extraction; the density from
run r25's density record run on the same database; the spare stage's own
reports from run r25, whose hashes build C repeats):

| Figure | Release 1.4 | Release 1.5 | Source |
|---|---|---|---|
| Setup, func slow (sign-off) | +0.4406 ns | +0.4404 ns | sign-off (slack) |
| Hold, fast (sign-off) | +0.0345 ns | +0.0347 ns | sign-off (slack) |
| Setup, func slow, fill in the extraction | +0.3943 ns | +0.3942 ns | make fill-timing |
| Setup, shift slow, fill in the extraction | +7.4968 ns | +7.4968 ns | make fill-timing |
| Hold, fast, fill in the extraction | +0.0327 ns | +0.0325 ns | make fill-timing |
| Insertion delay, slow: clk_core, clk_div2, clk_div4 | 2.730, 3.184, 3.228 ns | 2.729, 3.183, 3.228 ns | own clock report |
| Skew clk_core, slow / fast | 0.531 / 0.214 ns | 0.531 / 0.214 ns | own clock report |
| Skew clk_div2, clk_div4, slow | 0.129, 0.068 ns | 0.129, 0.068 ns | own clock report |
| Crossing skew, slow | -0.317, +0.353 ns | -0.317, +0.352 ns | own clock report |
| Crossing skew, fast | -0.145, +0.126 ns | -0.145, +0.126 ns | own clock report |
| Power (typical, workload) | 43.771 mW | 43.773 mW | sign-off (power) |
| Leakage (typical) | 54.6 uW | 54.4 uW (934 fewer decaps) | sign-off (power) |
| Cell area | 852,059 um2 | 858,316 um2 (spares and ties 6,258 um2) | sign-off (placement), spare stage |
| Utilization (cells over core less macros), specification 52% | 51.61% | 51.99% | own floorplan check |
| Wire length (signal) | 3,203,981 um | 3,208,353 um (tie nets 4,374 um) | sign-off (routing), spare route |
| Density Activ, GatPoly, Metal1 | 35.62, 20.84, 37.46% | 35.63, 20.81, 37.45% | kit's density deck |
| Density Metal2 to Metal5 | 35.61, 37.70, 43.16, 40.77% | 35.59, 37.70, 43.16, 40.77% | kit's density deck |
| Density TopMetal1, TopMetal2 | 43.13, 0.00% | 43.13, 0.00% (the chip's) | kit's density deck |
| IR drop VDD, VSS | 0.0824, 0.0718% | 0.0824, 0.0708% | sign-off (ir) |
| Decap slots | 82,543 | 81,609 | fill/fill.tcl |
| DRC with the kit's extra rules (862 rules) | 1,689 s, 0 markers (r22) | 2,366 s, 0 markers (r25 record run, shared machine) | sign-off (drc) |

Release runs' drc and lvs times in run r26 (seconds): 1.4 1,039 and 922;
1.5 1,296 and 1,027, with the machine shared. The spare stage took about 7
minutes at 4 threads, the fill session about 4 and ORFS's final stage with
the GDS about 6 (run r25).
Release 1.4's goals (signoff/release_1_4.toml): cells_added, cells_removed,
cells_resized and cells_moved 0 (bound 0); nets_rerouted 1 (bound 1: the
fill, counted as one net). [frozen] against release 1.3's final database:
0 changes to netlist, placement, clock tree, ports, pins, pin order and
outline.

Release 1.6 against release 1.5 (run r28 on build A: the ECO stage's
timing sessions for the new paths, `make fill-timing`, the own clock report
and `make gap-leaf-cost` with the views' extraction, and the signoff run
without the release bars; release 1.5's figures from runs r25 to r29 on its
one database; sign-off's figures of both repeated by run r29's release
runs, and the density from r29's density runs of both):

| Figure | Release 1.5 | Release 1.6 | Source |
|---|---|---|---|
| Setup, func slow (sign-off) | +0.4404 ns | +0.4404 ns | sign-off (slack) |
| Hold, fast (sign-off) | +0.0347 ns | +0.0347 ns | sign-off (slack) |
| Setup, func slow, fill in the extraction | +0.3942 ns | +0.3942 ns | make fill-timing |
| Setup, shift slow, fill in the extraction | +7.4968 ns | +7.4782 ns | make fill-timing |
| Hold, fast, fill in the extraction (func, shift) | +0.0325 ns | +0.0325, +0.0326 ns | make fill-timing |
| New paths, setup slow: gap_pending, stage_user[2], m_axis_tuser[2] | (none) | +7.274, +6.164, +9.927 ns | eco/gap/timing.tcl |
| New paths, hold fast: the same three | (none) | +0.379, +0.326, +0.128 ns (the last the clk_core to clk_div4 crossing) | eco/gap/timing.tcl |
| Insertion delay, slow: clk_core, clk_div2, clk_div4 | 2.729, 3.183, 3.228 ns | 2.729, 3.183, 3.227 ns | own clock report |
| Skew clk_core, slow / fast | 0.531 / 0.214 ns | 0.531 / 0.214 ns | own clock report |
| Crossing skew, slow / fast | -0.317, +0.352 / -0.145, +0.126 ns | -0.317, +0.352 / -0.145, +0.126 ns | own clock report |
| Leaves that gained a sink, slow: old sinks' arrival | | +1.0 to +1.6 ps (buf_16), +13.2 to +13.5 ps (buf_4 late tap); derived 3 and 10 ps (r29) | make gap-leaf-cost |
| Power (typical, workload) | 43.773 mW | 43.784 mW | sign-off (power) |
| Leakage (typical) | 54.4 uW | 54.4 uW | sign-off (power) |
| IR drop VDD, VSS | 0.0824, 0.0708% | 0.0824, 0.0708% | sign-off (ir) |
| Wire length (signal) | 3,208,353 um | 3,209,833 um | sign-off (routing) |
| Density Activ, GatPoly, Metal1 | 35.63, 20.81, 37.45% | 35.63, 20.81, 37.45% | kit's density deck |
| Density Metal2 to Metal5, TopMetal1 | 35.59, 37.70, 43.16, 40.77, 43.13% | 35.56, 37.69, 43.13, 40.78, 43.04% | kit's density deck |
| Base layers against release 1.5 | | identical; 14 of 40 layers differ, all metal or via | make gds-xor |
| Nets rerouted (goal 55) | | 28: 27 whose pins changed and the fill | sign-off (goals) |
| Scan chains | 8 of 846 flops | 6 of 846, 2 of 847 | scan-shift, floorplan check |
| Spares left | 310 (31 flops) | 303 (29 flops) | spare/inventory_1_6.csv |
| DRC with the kit's extra rules (862 rules) | 2,366 s, 0 markers (r25) | 2,544 s, 0 markers (r28, shared machine) | sign-off (drc) |
| Stage time | spare stage 7 min, fill 4, final 6 (r25) | ECO stage 16 min at 4 threads (edit 2, routing 2, splice 5, fill 7), final 5 (r28) | session logs |
| Release runs' drc, lvs | 1,296, 1,027 s (r26); 1,333, 998 s (r29) | 1,224, 1,170 s (r29) | sign-off (drc, lvs) |

## Closed and open

Closed: the specification and interface (doc/), the reference model and its
cases, the full RTL, the testbench (12 runs), coverage and mutants, both mode
SDCs, the floorplan, grid, pins and pin order file, scan chains with lock-up
latches, routing with no marker, the GDS, setup, hold, slew, capacitance,
fanout, clock-pin slew, antennas, IR drop and power, utilization after
routing, insertion delay, skew and crossing skew on the routed database
with extracted parasitics (both corners), the hand-off views with the LEF,
SDC and abstract checks, the acceptance latency table, a build that repeats
(three clean builds gave release 1.2's database at every stage, one of them
from the tagged commit itself), antenna repair with a margin, and `make` and
`make signoff` from a clean checkout. The LLR range ECO (release 1.3): its
patches, the patched bench with the -16 fault, the ECO stage on release
1.2's database, its own sign-off configuration with [frozen] and its goals,
its views, and `make signoff` for both releases. The fill stage (release
1.4): decaps, metal fill in the database, Activ fill in the GDS, its
release configuration with [frozen] and goals, the density configuration,
timing and the clock report with the fill in the views' extraction, its
views (LEF with TopMetal1 obstructed between the straps, Liberty), and
`make signoff` for all three releases from a clean checkout (run r22).
Spare cells (release 1.5): the plan, the spare stage with its tie nets
routed alone and the wiring comparison (seen to fail on a bad input), the
spare set cut to the specification's utilization (51.99%, run r25), the
fill on top, the release configuration with [frozen] and goals at the
derived counts, the density configuration, the views, the inventory and
finder, the metal-only rehearsal (run r25: [frozen] base_layers and equiv
pass) as a step of `make signoff`, and a clean checkout's single `make signoff` with SIGNOFF PASS for all four
releases and every own step passing on all four databases (run r27, at
71b4184). The gap ECO (release 1.6): east TUSER bit 2 in the interface,
its patches (RTL, model with its cases, bench with cover points, cases),
the two faults, the spare mapping written before the layout run, the
metal-only ECO stage on release 1.5's database with held-net routing and
the fill fitted again, the new paths' timing at each corner, the wiring
comparison, the GDS layer XOR with its failing case, the leaf cost
measured, the inventory after it, its views with the LEF equal to release
1.5's, its release and density configurations with [frozen] base_layers
and goals, record rows, CI, and `make signoff` for all five releases from
a clean checkout with SIGNOFF PASS for each and every own step passing on
all five databases (run r29, at a6a406e).
signoff/pending holds three rows, one under each density configuration:
TM2.c, TopMetal2's global density, which is the chip's layer.

Open:

* Nothing of release 1.6's targets.
* Release 1.5's spare count (0.7% of the logic) is half the 1.5% first
  planned, since more does not fit under the specification's 52% (see the
  weaknesses below). Release 1.6 used seven of them; 303 are left.

Known weaknesses and what was not done, each in the run record or
doc/plan.rst:

* The gap flag's same-cycle rule (an overlap drop in the cycle of a
  first beat's commit counts toward the following frame) cannot occur at
  the ports, since ``C + 17`` and ``L - 2`` differ in parity. The model
  tests it with made-up times only, and an RTL fault that breaks it would
  survive the bench. A phase drop with the flag set is tested in the model
  only (run r28).
* The first version of the gap specification said that a first beat
  committed and then lost to a clk_div4 reset clears the flag. No such beat
  exists, and the bench, written from that text, failed one beat of
  reset_div4 against the RTL. The text was corrected (an east drop leaves
  the flag as it is) and the model and cases followed; the RTL did not
  change (run r28).
* m_axis_tuser[2]'s clock-to-output arc in the Liberty is not new in
  release 1.6: the port flop has stood in the netlist since release 1.2 with
  its data tied low, so release 1.5's views have the arc too, within 0.1 ps
  of release 1.6's.
* eco/gap/eco.tcl repeats the rehearsal's fill clearing, and
  eco/gap/refill.tcl the fill stage's clock keep-out, rather than sharing
  them: fill/fill.tcl and spare/held.tcl are inputs of releases 1.4 and
  1.5's stages, and moving code out of them would rebuild those stages.
* The GDS XOR compares merged geometry of the flattened top cell, so shapes
  cut anew over the same area are not seen, and texts are compared by
  string and place only. It takes about 7 minutes a comparison.

* Releases 1.2 and 1.3 have no fill and break the kit's density rules
  (release 1.3 in run r22: Activ 32.59%, Metal1 to Metal5 8.84 to 33.11%,
  TopMetal1 5.84%). Release 1.5 is the one to tape out; release 1.4 has no
  spare cells.
* Release 1.5 holds 310 spares, 0.7% of the logic cells, about half the
  1.5% first planned: more does not fit under the specification's 52% utilization
  (doc/plan.rst, Spare cells, Area). No buffer, AND2, OR2, AOI, OAI, XOR2
  or XNOR2 stands as such; a fix builds each from one or two spares of one
  cluster (doc/plan.rst, Mix).
* Only the inverter, NAND2 and NOR2 lie within the 170 um that a fix in
  the block's worst path can spend (NAND2 at 168.72 um, a thin margin). The
  MUX2, NOR3, A21O and spare flop lie up to 246.8 to 281.5 um away (run
  r25), within the 300 um that serves paths with 0.56 ns of slack or more.
  The 18 cells with less (0.41 ns, the SRAM read path) have only the three
  common kinds in reach. The slack figures come from one STA session with
  the flow's extraction (an estimate), not from a committed script. The
  channel is dense in places, so 39 spares stand beyond their cluster's
  30 um spread (gates up to 90 um, flops up to 160 um).
* The spare flops' clock pins and scan pins are tied. A fix that uses one
  changes a clock leaf and leaves the flop out of scan test unless it also
  stitches it in. The cost on the leaf (about 7 ps on an sg13g2_buf_16
  leaf, 30 ps on an sg13g2_buf_4, with 170 um of new clock wire) is worked
  out from the Liberty. Release 1.6 measured it on its two leaves, with the
  flops within 15 um of their leaves' sinks: up to +1.6 ps (buf_16) and
  +13.5 ps (buf_4, a third above the 10 ps that doc/plan.rst derived for
  it) at the slow corner (run r29). Run r28's first reading in build A
  (+9.4 ps) was taken against release 1.5 views' SPEF that build A had
  extracted from an older database, and is void.
* The rehearsal of a metal-only fix (run r25) needed two routing rounds:
  the first left a Metal2 spacing marker with a held neighbour, which the
  second round rerouted too, and the metal fill within 15 um of the routed
  nets was removed. That window was not filled again, and the rehearsal
  ran [frozen] and equiv only: it was not taken to a GDS or drc, and its
  timing was not read. Release 1.6's ECO did all of that (run r28): its
  first routing round left no marker, the cleared windows were filled
  again by the fill stage's rules, and it was signed off.
* Release 1.4 passes Activ and Metal2 density by 0.6 points (35.62% and
  35.61% against 35%). The block's figures are global over its own die;
  the chip's 800 um windows cross the block's edge and must be checked on
  the chip's GDS.
* Sign-off's extraction does not see the fill (run r21: a net beside fill
  reads the same in its SPEF before and after), so sign-off's slack and
  clock figures of release 1.4 equal release 1.3's. The fill's effect is
  measured with the views' extraction, which holds each fill shape as
  grounded metal: pessimistic, since the fill floats. A floating-fill
  extraction was not run.
* fill/timing.tcl reports 67 pins over the fanout limit on both release 1.3
  and 1.4 and does not judge them; sign-off's electrical check passes.
* Hold at the fast corner with the fill is 2 ps better than without
  (+0.0327 against +0.0308 ns); the cause was not studied.
* The ECO's detailed route also rerouted seven nets whose pins did not
  change, among them the clock leaf net clknet_5_19_0_clk_regs and the reset
  tree net reset_tree_875_net (run r19). The own clock report reads release
  1.2's figures to the picosecond but for one SRAM clock pin's arrival
  (+1 ps). The goal allows one such neighbour for each changed net; its
  first bound (35, the changed nets alone) failed.
* Every case of the patched bench changes, because every case held LLRs at
  -16. Sign-off takes at most twelve bench runs, all of them used, so the
  frame made for the clamp is a sixth frame of short_frames and not a run of
  its own.
* The mutants that survive, and why no test at the ports reaches them, are
  listed in doc/plan.rst; the patched copy's draw leaves the same six.
* The abstract reads the ports on the divided clocks (s_axis_* and
  m_axis_*, which the chip times with multicycle paths) up to 0.34 ns
  pessimistic at func slow, against 2% of their period (0.457 ns); the
  cause was not studied.
* Two of the 207 late-tap registers lie 0.006 ns below their window
  (2.874 ns against 2.88), and four of the six SRAM clock pins after theirs
  (up to 2.868 ns against 2.65); the clock report notes both, and the
  windows are the flow's own, not the specification's.
* Release 1.2's own ECO stage reads hold with both corners loaded (-0.148 ns
  on r18), which mixes the divided clocks' latencies; sign-off reads +0.035
  ns. The LLR range ECO reads each corner in a session of its own and gave
  +0.035 ns. Release 1.2's stage was left as it is, since a change would
  rebuild another database.
* Every stage runs at 8 threads. Whether another count routes differently
  was not measured; a build at another count is not the release build.
* The antenna rounds read every pin's ratio from check_antennas's report.
  The margin (80% of each limit) is the flow's own choice, not the
  specification's.

Sign-off: in run r29, at a6a406e in run r27's clean clone brought forward
with `git pull`, `make signoff` gave SIGNOFF PASS for carthage_dil (31
passed), carthage_dil_eco (33), carthage_dil_fill (33), carthage_dil_spare
(33) and carthage_dil_gap (33), with the lock check passing in each,
SIGNOFF OPEN for all three density configurations (drc open on TM2.c alone,
the row that signoff/pending lists for each), and every own step passing on
all five databases ("make signoff: every step passed"). A drc run with the
kit's extra rules on release 1.6's GDS passed (862 rules, 0 markers, run
r28's run without the release bars). The GDS layer XOR found release 1.6's
base layers equal to release 1.5's (runs r28 and r29).
Earlier, in run r27, at 71b4184 in a clean clone, `make signoff` gave
SIGNOFF PASS for carthage_dil (31 passed), carthage_dil_eco (33),
carthage_dil_fill (33) and carthage_dil_spare (33), with the lock check
passing in each, SIGNOFF OPEN for both density configurations (drc open on
TM2.c alone, the row that signoff/pending lists for each), and every own
step passing on all four databases ("make signoff: every step passed"). A drc run with the kit's extra rules on
release 1.5's GDS passed (862 rules, 0 markers, run r25's record run).
The metal-only rehearsal's trial configuration passed frozen (base_layers)
and equiv (runs r25, r26 and r27). Run r26, at 8e22b53 in a clean clone,
gave the same verdicts but for carthage_dil_spare, which failed rebuilt on
stale committed abstracts. Earlier, in run r24, at 76b428a, `make signoff`
gave SIGNOFF PASS for all four release runs with the first spare set, whose
utilization (52.35%) the own floorplan check failed.
Earlier, in run r22, at 65dfb12 in a clean clone, `make signoff` gave
SIGNOFF PASS for carthage_dil (30 passed), carthage_dil_eco (32 passed) and
carthage_dil_fill (32 passed), and SIGNOFF OPEN for carthage_dil_density
(30 passed, drc open on TM2.c alone, which signoff/pending lists); the lock
check was not applicable in that clone, and `signoff run CONFIG --only
lock` passed for all four configurations after it. A drc run of its own
with the kit's extra rules on release 1.4's GDS passed (862 rules, 0
markers). Earlier, in run r20, `make signoff` gave SIGNOFF PASS for both
configurations in their release runs (SIGNOFF PASS carthage_dil: 31 passed, frozen, levels and faults not applicable; SIGNOFF PASS carthage_dil_eco: 33 passed, levels not applicable), and every own step passed on both databases. A drc run of its own
on r18's build B, without the release bars, ran the kit's 862 rules with its
extra rules and passed, and one on run r19's ECO GDS (the same database as
r20's) passed too.

## Acceptance latency

`make latency-table` runs the bench cases that hold the acceptance frames on
the RTL and on the final netlist (Verilator, zero delay, func mode) and
tabulates the latency of each frame, counted in clk_core cycles from the
aligned clk_div4 edge. Release 1.2 from run r18's netlist (build B's `make
signoff`), release 1.3 from run r20's ECO netlist with the patched RTL and
bench (`make eco-checks`), release 1.6 from run r28's ECO netlist with its
patched RTL and bench:

| Frame type | Bench run | 1.2 RTL | 1.2 netlist | 1.3 RTL | 1.3 netlist | 1.6 RTL | 1.6 netlist |
|---|---|---|---|---|---|---|---|
| short QPSK | short_frames, frame 1 (1.3 and 1.6: and frame 5, the clamp frame) | 24 | 24 | 24 | 24 | 24 | 24 |
| short 8PSK (pilots) | short_frames, frame 2 | 24 | 24 | 24 | 24 | 24 | 24 |
| short 16APSK | short_frames, frame 3 | 24 | 24 | 24 | 24 | 24 | 24 |
| short 32APSK | short_frames, frame 4 | 24 | 24 | 24 | 24 | 24 | 24 |
| normal 32APSK | long_frames, frame 0 | 24 | 24 | 24 | 24 | 24 | 24 |

Counted from the capture edge of the frame's last beat, the frames take 24
to 26 cycles, the same on the RTL and on the netlist.

## Hand-off views

`make views` builds them from the final database into build/views/ (about
five minutes), and `make signoff` builds them too. doc/integration.rst says
what each holds and how the chip should use it.

| View | Built file | Committed |
|---|---|---|
| GDS | gds/carthage_dil.gds | no |
| Netlist for STA, and with supply pins for LVS | verilog/carthage_dil.v, carthage_dil_pg.v | no |
| LEF abstract | lef/carthage_dil.lef | views/lef/ |
| Liberty abstract, func and shift at slow, typ and fast | lib/carthage_dil_MODE_CORNER.lib | views/lib/ |
| SPEF at slow, typ and fast | spef/carthage_dil_CORNER.spef | no |
| SDC for func and shift, self-contained | sdc/carthage_dil_MODE.sdc | no |
| Pin order | flow/carthage_dil.pins (doc/pin_table.rst) | yes |

`make update-views` copies the built LEF and Liberty into views/, and
sign-off's rebuilt check holds the committed copies equal to the built ones.
For release 1.3, `make eco-views` builds the same views from the ECO's
database into build/eco/llr_range/views/, and `make eco-update-views`
copies its LEF and Liberty into views/llr_range/, which the ECO's
configuration holds. Its LEF equals release 1.2's. For release 1.6, `make
gap-views` and `make gap-update-views` do the same with build/eco/gap/views
and views/gap; its LEF equals release 1.5's (`make gap-lef`).
The checks of the views are `make check-lef` (pins against the pin order
file and the floorplan's sides) and `make check-abstract` (port slacks
through the Liberty abstract against the block's own).

## RTL freeze

RTL freeze is declared from commit a7d62c3 on. From there an RTL change
needs a reason from a report, a review or a failing test, named in its
commit; none was made since. The outline is fixed: die 2620.80 x 1791.72
um, core 2600.64 x 1769.04 um (1.47 to 1), and sign-off's goal holds the die
area to 4,696,000 um2 (doc/plan.rst, Floorplan).

## Tools

The project needs these installed tools: `signoff` (the sign-off command;
only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with
OpenROAD, OpenSTA and Yosys, Verilator, Icarus Verilog, KLayout, Python 3
with pytest (and KLayout's Python module in `$PYTHON_EXE`), and the IHP
SG13G2 kit in `$PDK_ROOT`.

## Use

The test command, which CI runs:

    make ci

It runs the model tests, `signoff run signoff/carthage_dil.toml --only
lock,design,bench,coverage,mutants`, the four-state check, the flow through
global placement with the floorplan check, `signoff run --early` on the
placed database, and the scan shift check; then, for release 1.3, `make
eco-source`, the patched model's tests and `signoff run
signoff/carthage_dil_eco.toml --only lock,design,bench,mutants,faults` on
the patched copy. It also runs `--only lock` for release 1.4's two
configurations, `--only lock` for release 1.5's two, and `make
spare-tools-test` (the wiring comparison on the committed cases in
tests/cases/spare, which must pass one and fail the other, and the spare
finder on spare/inventory.csv). For release 1.6 it runs `make gap-source`,
the patched model's tests, `signoff run signoff/carthage_dil_gap.toml
--only lock,design,bench,mutants,faults`, `--only lock` for its density
configuration, and `make gap-tools-test` (the wiring comparison with listed
nets and the leaf cost on tests/cases/gap, each passing one case and
failing another). It took 9.1 minutes in a clean clone at bdf8771 with an
empty HOME and nothing else running, and 10.4 minutes at 915f3ce at nice
10 beside a rebuild of release 1.6's ECO stage. It took 7.4 minutes in a clean clone at a53e356 with an empty HOME
(nothing else running), and 8.4 minutes at 76b428a at nice 19 beside run
r24's `make signoff`; 7.2 minutes in a clean clone at 593df7d with an empty HOME
(run r22's machine, nothing else running); 11.7 minutes at 3e1b78e with an
empty HOME (10.5 at cbd02d4, with `make signoff` beside it).

`make` with no target builds release 1.2's GDS. The stages are `synth`,
`floorplan`, `global_place`, `place`, `cts`, `route`, `clock_trim`, `eco`
and `final`; each saves its database under `build/flow/results` and is
redone only when the content of its inputs changes (doc/plan.rst, Flow).
Every thread count is fixed in the Makefile (FLOW_THREADS = 8 for every flow
stage, CHECK_THREADS = 8 for the own checks; NUM_CORES is not read), so that
a rebuild writes the same database at every stage (doc/plan.rst, Repeatable
build). `make hashes` lists each stage's database hash with the thread
count from its log. From an empty build, `make final` took 2 hours 5
minutes in run r20, with other runs on the machine.

Release 1.3 (mk/eco.mk): `make eco-source` applies eco/llr_range's patches
to a copy in build/eco/llr_range/src, `make eco-synth` synthesizes the
patched RTL (sign-off's reference netlist), `make eco-route` runs the ECO
stage on release 1.2's final database (building that first if needed) and
`make eco-final` runs ORFS's final stage and GDS on it, in
build/eco/llr_range/flow. `make eco-hashes` lists the ECO's database
hashes, `make eco-views` builds its views and `make eco-checks` runs the own
checks on its database. In run r20 the ECO stage took 14 minutes (12 for the edit
session) and its final stage and GDS 4 more.

Release 1.4 (mk/fill.mk): `make fill-route` runs the fill stage on release
1.3's final database (fill/fill.tcl: decaps, clock keep-out, metal fill and
the router's checker with the fill), `make fill-final` runs ORFS's final
stage and GDS and then fill/activ.py, which adds the Activ fill to the GDS,
in build/fill/flow. `make fill-hashes` lists its database hashes and the
GDS's, `make fill-views` builds its views, `make fill-timing` times both
modes at both corners with the fill in the extraction, and `make
fill-checks` runs the own checks on its database.

Release 1.5 (mk/spare.mk): `make spare-route` runs the spare stage on
release 1.3's final database in build/spare/flow (spare/spare.tcl, then the
tie nets routed in a scratch design, spliced in, and every net's wiring
compared), and `make spare-final` runs release 1.4's fill stage on it, then
ORFS's final stage and the Activ fill, in build/spare_fill/flow, at
SPARE_THREADS = 4. `make spare-hashes` lists both folders' hashes, `make
spare-views` builds the views, `make spare-checks` runs the own checks
(those of release 1.4 and the wiring comparison on the final database, and
the inventory), `make spare-wires-bad` shows the comparison failing on a
bad input, `make spare-update-inventory` writes spare/inventory.csv, and
`make spare-rehearsal` runs the metal-only rehearsal and its trial
configuration (signoff/carthage_dil_rehearsal.toml, `--only
frozen,equiv`).

Release 1.6 (mk/spare_gap.mk): `make gap-source` applies release 1.3's and
then eco/gap's patches to a copy in build/eco/gap/src, `make gap-synth`
synthesizes it, `make gap-route` runs the ECO stage on release 1.5's final
database (eco/gap/eco.tcl with eco/gap/mapping.json, the held-net routing
of release 1.5's spare stage in up to three rounds, eco/gap/refill.tcl),
and `make gap-final` runs ORFS's final stage, the GDS and the Activ fill,
in build/eco/gap/flow, at GAP_THREADS = 4. `make gap-timing` reads the new
paths at each corner, `make gap-wires` compares every net's wiring with
release 1.5's, `make gds-xor` XORs the GDS with release 1.5's layer by
layer (scripts/gds_xor.py, mk/xor.mk) and `make gds-xor-bad` shows it
failing on release 1.5 against 1.4, `make gap-leaf-cost` measures the
leaves that gained a flop, `make gap-inventory` checks
spare/inventory_1_6.csv, `make gap-hashes` lists the hashes, `make
gap-views` builds the views, `make gap-checks` runs every own check on
release 1.6, and `make gap-picture` draws the changed nets.

`make signoff` first builds releases 1.2 and 1.3 in turn (`final`,
`eco-final`), then release 1.4 beside releases 1.5 and 1.6 (`fill-final`
at 8 threads, and `spare-final` then `gap-final` at 4). Then four jobs run side by side, each with its
views, own checks and signoff run: release 1.2 (`make views` and its
checks, both clock reports, `fourstate`, `latency-table`, `check-floorplan`
and `scan-shift` on the final database, `signoff run
signoff/carthage_dil.toml`), release 1.3 (the same on the ECO's database
but the tree-database clock report, `signoff run
signoff/carthage_dil_eco.toml`), release 1.4 (the same on the filled
database with `fill-timing`, `signoff run signoff/carthage_dil_fill.toml`),
release 1.5 (the same as 1.4 with `spare-wires-final` and
`spare-inventory`, `signoff run signoff/carthage_dil_spare.toml`), release
1.6 (the same as 1.5 with its own steps, `signoff run
signoff/carthage_dil_gap.toml`), and the three density runs
(signoff/carthage_dil_density.toml, carthage_dil_spare_density.toml and
carthage_dil_gap_density.toml), four jobs at a time, and it prints each
density run's verdict and failing rules at the end. The five release runs take SIGNOFF_ARGS, `--release` unless given, and must end
SIGNOFF PASS; the density runs are not release runs, since they keep the
chip's TopMetal2 rule open, and must end SIGNOFF OPEN or PASS. Each signoff
run has SIGNOFF_JOBS = 4. Every step runs even when one fails, and the
target fails at the end if any did. signoff takes `--record` and
`--release` only in separate runs, so the records are written by runs of
their own (`signoff run CONFIG --record --only` the checks that give
figures: r18 for release 1.2, r19 for 1.3, r21 for 1.4 and its density
configuration). The release run leaves out the kit's extra DRC rules on a
block of over 10,000 cells; a drc run without `--release` runs them (about
70 minutes of DRC in runs r14 and r16).

### Reproducing the releases

    git clone REPOSITORY carthage_dil && cd carthage_dil && git checkout v1.6
    make             # release 1.2's GDS, at the fixed thread counts
    make hashes      # must give runs/r18_release_1_2.rst's hashes
    make signoff     # all five releases: databases, views, own checks and
                     # release runs, and the three density runs
    make eco-hashes  # must give runs/r20_release_1_3.rst's hashes
    make fill-hashes # must give runs/r22_release_1_4.rst's hashes
    make spare-hashes  # must give runs/r25_spares_within_utilization.rst's hashes
    make gap-hashes  # must give runs/r28_release_1_6_gap_eco.rst's hashes
    make hashes      # (after make signoff) every release's hashes in turn

v1.2 and v1.3 build their own releases in the same way (without a tag,
check out the commit that the status table gives).

Other targets: `picture PICTURE_STAGE=6_final` (BUILD=build/eco/llr_range
for the ECO, BUILD=build/fill for release 1.4, BUILD=build/spare_fill for
1.5; PICTURE_BOX=x0,y0,x1,y1 in um shows one box), `pin-table`, `flow-run SCRIPT=...` (a script of one's own in
ORFS's environment). `python3 model/make_cases.py` regenerates
`tests/cases/`, and eco/llr_range/make_cases_patch.sh and
eco/gap/make_cases_patch.sh regenerate the ECOs' cases.patch from the
patched models.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level testbench and the benches of the own checks |
| model/ | the Python reference model and the case generator |
| tests/cases/ | generated bench cases, the bad inputs of the own checks, the faults' patches, and the cases of the spare and gap tools (tests/cases/spare, tests/cases/gap) |
| constraints/ | func.sdc and shift.sdc, and flow.sdc for the flow only |
| flow/ | ORFS configuration, our hooks, clock targets and the pin order |
| mk/ | make targets of the views, their checks, the ECOs, the fill stage, the spare stage and the GDS XOR |
| eco/llr_range/ | the LLR range ECO: patches, the ECO stage's scripts, the cases.patch generator |
| eco/gap/ | the gap ECO of release 1.6: patches, the spare mapping, the edit, refill and timing scripts, the wiring comparison with listed nets, the leaf cost, the cases generators |
| fill/ | the fill stage of release 1.4: decaps and metal fill, the fill rules, Activ fill in the GDS, timing with the fill |
| spare/ | the spare stage of release 1.5: the plan's figures, placement and ties, held-net routing and splice, the wiring comparison, the inventory (generated) and finder, the metal-only rehearsal |
| scripts/ | own checks, view builders and the layout picture |
| views/ | committed LEF and Liberty abstracts (release 1.3's in views/llr_range/, release 1.4's in views/fill/, release 1.5's in views/spare/, release 1.6's in views/gap/) |
| signoff/ | signoff configurations (carthage_dil for release 1.2, carthage_dil_eco for 1.3, carthage_dil_fill and carthage_dil_density for 1.4, both including release_1_4.toml, carthage_dil_spare and carthage_dil_spare_density for 1.5, both including release_1_5.toml, carthage_dil_gap and carthage_dil_gap_density for 1.6, both including release_1_6.toml, and the rehearsal's trial configuration), the locked limits and the pending list |
| doc/ | plan, interface, integration notes, design review |
| runs/ | the run table and a record of each run |
