# Carthage-DIL

Carthage-DIL is the DVB-S2X superframe and VL-SNR soft deinterleaver of a beam-hopping
satellite terminal demodulator. It takes equalized symbols on a 32-bit AXI4-Stream port
on the west, strips headers, superframe fields and pilots, descrambles, combines VL-SNR
spread pairs, demaps to 5-bit LLRs and deinterleaves each frame through six 2048x64
SRAMs, and sends it east to the LDPC/BCH decoder as 100-bit beats of 20 LLRs. It is one
flat block in IHP SG13G2 at clk_core = 87.5 MHz, with clk_div2 and clk_div4 divided on
the block and scan_clk for scan shift.

<img src="runs/r33_release_1_8.png" width="480" alt="Release 1.8, routed with spares and fill, run r33">

The picture shows release 1.8 (run r33): two rows of three macros face the channel of
logic, with decaps, 313 spares and 128 ties in it.

## Status

| Release | Tag | Commit | What it is | Run | Sign-off |
|---|---|---|---|---|---|
| 1.8 | `v1.8` | the tagged commit, documents after 2fc622c (make signoff in run r33) | **the one to tape out**: release 1.6's function with EN 302 307-1's 16APSK and 32APSK labels and the west port held in reset with the logic behind it, laid out again from synthesis (run r32) and from the tree stage (run r33), then spares and fill; needs new base masks | r32, r33 | SIGNOFF PASS with --release (signoff/carthage_dil_labels.toml); density SIGNOFF OPEN on TopMetal2 only (signoff/carthage_dil_labels_density.toml); every own check passes |
| 1.7 | none | 0925c22 (built in run r31) | release 1.6's function rebuilt with the clock tree's leaf drivers resized, at 37.37 mW; not to tape out: fast hold fell to +0.0320 ns and the routed clock report fails the plan's windows, and it keeps release 1.6's labels | r30, r31 | SIGNOFF PASS with --release (signoff/carthage_dil_power.toml, run r31); own clock checks fail |
| 1.6 | `v1.6` | a6a406e (make signoff in run r29) | release 1.5 with the gap flag (east TUSER bit 2) made of spare cells by metal changes alone; superseded, since its 16APSK and 32APSK labels are not the standard's | r28, r29 | SIGNOFF PASS (signoff/carthage_dil_gap.toml); density SIGNOFF OPEN on TopMetal2 only |
| 1.5 | `v1.5` | 71b4184 (make signoff in run r27) | release 1.3 with 310 spare gates and flops and 126 ties, then release 1.4's fill | r25 to r27 | SIGNOFF PASS (signoff/carthage_dil_spare.toml); density SIGNOFF OPEN on TopMetal2 only |
| 1.4 | `v1.4` | c1f8166 (built at 65dfb12) | release 1.3 with fill | r21, r22 | SIGNOFF PASS (signoff/carthage_dil_fill.toml); density SIGNOFF OPEN on TopMetal2 only |
| 1.3 | `v1.3` | 95c4e98 (built at cbd02d4) | release 1.2 with the LLR range ECO (every LLR within -15 to 15) | r19, r20 | SIGNOFF PASS (signoff/carthage_dil_eco.toml) |
| 1.2 | `v1.2` | 9e328c1 | the repeatable build | r18, rebuilt in r20 | SIGNOFF PASS (signoff/carthage_dil.toml) |

A clone without tags finds each release at the commit above. Releases 1.2 to 1.7 demap
16APSK and 32APSK with labels that are not EN 302 307-1's, so no decoder can decode those
frames, and their west port can capture a beat after the clk_core logic behind it has
entered reset. doc/releases.rst has every release's history, 1.1 and 1.0 too.

## Targets and measured figures

The figures are release 1.8's, from run r33 on the development build, laid out at
25ef9a7: sign-off's runs and the own checks of `make signoff` at 2fc622c, which passed
in full (release run SIGNOFF PASS with --release, density run SIGNOFF OPEN on TM2.c). A clean
clone at 25ef9a7 (build E) built release 1.8 again with the same GDS
(28e79f6cf3cf39fb97ba) and the same hash at every stage but global route's database
(runs/r33_release_1_8_tree.rst). doc/releases.rst has earlier releases'.

| Target (specification) | Release 1.8 | Run | Check |
|---|---|---|---|
| clk_core 87.5 MHz, setup at the slow corner with 5% OCV, both modes | +0.714 ns; shift +8.644 ns | r33 | sign-off (slack) |
| Hold at every corner, both modes | +0.028 ns | r33 | sign-off (slack) |
| Slew, capacitance and fanout within Liberty's limits | no pin over | r33 | sign-off (electrical) |
| Clock slew at register clock pins, 150 ps at the typical corner | worst 104.3 ps | r33 | sign-off (clocks) |
| Antennas | no net over; the strict deck of 'signoff help closing' finds no marker | r33 | sign-off (antenna), strict deck |
| Port budgets (input 10.3/1.0 ns on clk_div2, output 18.3/1.0 ns on clk_div4, 5.7/1.0 ns on clk_core) | all port paths met | r33 | sign-off (sdc, slack) |
| Latency at most 28 cycles, the same for every frame | 24 cycles from E; 24 or 26 from the last symbol's capture (sign-off: 26), RTL and netlist | r33 | bench, latency table |
| Throughput up to 80 Msym/s | 87.5 Msym/s | r33 | bench (workload run) |
| 16APSK and 32APSK labels of EN 302 307-1 | every point of both constellations in label order, and the worked example (LLR 3 of (71, 71) at shift 6 is +15) | r33 | bench (short_frames), model tests, fault labels_1_6 |
| No port accepts a transfer while the logic behind it is in reset | the west port captures no beat from the clk_core edge at which that logic enters reset | r33 | assertion in every RTL bench run, fault west_reset_lag |
| Insertion delay 2.7 ns (clk_core), 3.2 ns (divided), slow corner | clk_core 2.693 ns, clk_div2 3.202 ns, clk_div4 3.243 ns (routed) | r33 | own clock report |
| Skew 0.6 ns in a domain, macro clock pins included | clk_core 0.569 ns (slow), 0.239 ns (fast); divided 0.197 and 0.035 ns (slow) | r33 | own clock report |
| Skew 0.5 ns between crossing registers | -0.385 and -0.338 ns (slow); +0.166 and -0.112 ns (fast) | r33 | own clock report |
| Utilization 52% (cells over core less macros), about 1.5:1 | 51.82% (855,455 um2); core 1.47:1 | r33; outline r18 | own floorplan check |
| Die area fixed at RTL freeze, at most 4,696,000 um2 | 4,695,740 um2; outline, pins and pin order release 1.6's | r33 | sign-off (goals, frozen) |
| Static IR drop within 2% per rail | 0.088% (1.06 mV) at 43.82 mW (estimate) | r33 | sign-off (ir, power) |
| DRC and LVS clean, no waiver | 0 markers (release run's rule set); the density deck passes every rule but TopMetal2's TM2.c; LVS 10 of 10 | r33 | sign-off (drc, lvs) |
| Pins west, east and north; signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | held; LEF equal to release 1.6's | r33 | floorplan check, check-lef, routing |
| Scan: every flop in eight chains, shift at 25 MHz | 8 chains of 845 to 846 flops; shift simulation passes | r33 | scan-shift |
| Timing abstract within 2% of the period (or 20 ps) of the block's port slack | every group passes; worst scan_in setup gap 0.092 ns against 0.229 | r33 | check-abstract |
| About 31,000 cells | 36,387 in synthesis | r33 | sign-off (size) |

## Closed and open

Closed: every target above, the design from specification to hand-off views, release
1.8's patch set with its tests and faults, its layout from synthesis with spares and
fill, its tree stage's clock window (run r33), its sign-off configurations and `make
signoff` passing in full, and the documents' corrections (the interface's label
tables, reset timing, answer wait bound and rules left open, the answers at a strobe
that moves the phase, the latency row, the plan's cell count, review item R4). Release
1.6's power split by group (run r30) and release 1.7's database (run r31) stay as records. A release in parentheses names the section of
doc/releases.rst that explains an item, and rNN the record in runs/.

* Open: TopMetal2's global density (TM2.c), the chip's layer, in every density configuration; signoff/pending holds one row each.
* Open: with the fill in the extraction (fill-timing), release 1.8 holds at the fast corner by +0.0011 ns and meets setup by +0.084 ns, against +0.028 and +0.714 ns in sign-off, whose extraction does not see the fill. The setup path runs through fanout buffers of size 1 with loads up to 0.15 pF; they were not resized (Release 1.8, r33).
* Open: release 1.7's power recovery (37.37 mW against 43.82) is not in release 1.8, since its hold margin and clock windows were never mended (Release 1.7, r31).
* Open: the 313 spares (0.7% of the logic) are half the 1.5% first planned, since more does not fit under 52% (Release 1.5).

* The west port's check is an RTL assertion, since the bench may not reach inside the design; only reset_core catches the old reset, and gate-level runs do not carry the assertion (Release 1.8).
* flow/scan_stitch.tcl keeps synchronizer first stages off chain ends only; the routed ECO stage moves a flop where one would launch into a lock-up latch (Release 1.8).
* The tree stage's clock slew check reads the placement estimate, which missed six routed clk_div2 clock pins (three in r32); the routed ECO stage mends such pins (Release 1.8).
* Two builds of release 1.8 gave different global route databases (5_1_grt) and the same databases from detailed routing on, GDS included; the cause was not studied (Release 1.8, r33).
* eco/labels/cases.patch is 8.9 MB, since the labels change most frames of ten cases (Release 1.8).
* The gap flag's same-cycle rule cannot occur at the ports and is tested in the model only, as is a phase drop with the flag set (Release 1.6).
* The clamp frame and the two label frames are in short_frames, since sign-off takes at most twelve bench runs (Releases 1.3 and 1.8).
* Five mutants survive, listed in doc/plan.rst with the reason no port test reaches them (Release 1.2).
* Only the inverter, NAND2 and NOR2 spares lie within 170 um of every logic cell; spare flops have tied clock and scan pins (Release 1.5).
* Sign-off's extraction does not see the fill, and fill/timing.tcl reports 66 pins over the fanout limit on release 1.8 (r33) without judging them, while sign-off's electrical check passes (Release 1.4).
* The abstract reads the divided-clock ports up to 0.34 ns pessimistic, cause not studied (Release 1.2; doc/integration.rst, Timing abstract).
* The flow's own ECO stage reads hold at -0.143 ns with both corners loaded, where sign-off, one corner at a time, reads +0.028 ns. 'signoff help closing' names the likely cause (with several corners loaded, a divided clock takes the slow corner's latency up to its divider at the fast corner too); this was not checked on the block (Release 1.2, r33).
* Thread counts are fixed, and whether another count routes differently was not measured; the antenna margin (80% of each limit) is the flow's own choice (Release 1.2).

## Tools

The project needs these installed tools: `signoff` (the sign-off command; only its
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD, OpenSTA and
Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with pytest (and KLayout's Python
module in `$PYTHON_EXE`), and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

The test command, which CI runs, is `make ci`. It writes release 1.8's patched copy and
runs its model tests, sign-off's lock, design, bench, coverage, mutants and faults
checks, the lock check of its density configuration, the spare tools' and the power
table's own tests, the four-state check, release 1.8's flow through global placement
with the floorplan check, `signoff run --early` on the placed database and the scan
shift check. It took 7.0 minutes in a clean clone at 2fc622c with an empty HOME, while release 1.8's
`make signoff` shared the machine.

`make` with no target builds release 1.8's GDS (build/labels_fill/flow/results), and
`make labels-views` its hand-off views (doc/integration.rst, Hand-off views). `make
signoff` builds release 1.8 and runs its views, own checks and release run, which must
end SIGNOFF PASS, and its density run, which must end SIGNOFF OPEN or PASS:

    git clone REPOSITORY carthage_dil && cd carthage_dil
    make             # release 1.8's GDS, at the fixed thread counts
    make hashes      # must give runs/r33_release_1_8_tree.rst's hashes
    make signoff     # release 1.8's checks, release run and density run
    make labels-checks  # the own checks alone

The stages, ECO scripts, patches and configurations of releases 1.2 to 1.7 stay in the
tree, outside `make signoff` and CI. `make signoff-earlier` and `make hashes-earlier`
run them as `make signoff` and `make hashes` did before release 1.8. `make signoff`
last built and signed off releases 1.2 to 1.6 at a6a406e (tag v1.6, run r29), and
release 1.7's stage ran at 3bb31ba (run r31). Release 1.8's copy is built on the
patches of releases 1.3 and 1.6 (eco/llr_range, eco/gap), which stay in use.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of release 1.2, one module per file; later releases patch a copy |
| tb/ | the top-level testbench and the benches of the own checks |
| model/ | the Python reference model and the case generator |
| tests/cases/ | generated bench cases, the bad inputs of the own checks, the faults' patches, and the cases of the spare and gap tools |
| constraints/ | func.sdc and shift.sdc, and flow.sdc for the flow only |
| flow/ | ORFS configuration, our hooks (the tree, the routed ECO stage), clock targets and the pin order |
| mk/ | make targets of release 1.8 (labels.mk), the views and their checks, and the stages of releases 1.3 to 1.7 |
| eco/ | the patch sets: llr_range/ (release 1.3), gap/ (release 1.6), labels/ (release 1.8), with the ECO stages' scripts of 1.3 and 1.6 and each cases.patch's generator |
| fill/ | the fill stage: decaps and metal fill, the fill rules, Activ fill in the GDS, timing with the fill |
| spare/ | the spare stage: the plans (plan.json, plan_1_8.json), placement and ties, held-net routing and splice, the inventories (generated), the rehearsal |
| scripts/ | own checks, view builders, the [frozen] start and the layout picture |
| views/ | committed LEF and Liberty abstracts: release 1.8's in views/labels/, earlier releases' in views/, llr_range/, fill/, spare/, gap/ and power/ |
| signoff/ | signoff configurations (carthage_dil_labels and carthage_dil_labels_density for release 1.8, both including release_1_8.toml, and those of releases 1.2 to 1.7), the locked limits and the pending list |
| doc/ | plan, interface, integration notes, design review, releases |
| runs/ | the run table, the sign-off record and a record of each run |
