# Carthage-DIL

Carthage-DIL is the DVB-S2X superframe and VL-SNR soft deinterleaver of a beam-hopping
satellite terminal demodulator. It takes equalized symbols on a 32-bit AXI4-Stream port
on the west, strips headers, superframe fields and pilots, descrambles, combines VL-SNR
spread pairs, demaps to 5-bit LLRs and deinterleaves each frame through six 2048x64
SRAMs, and sends it east to the LDPC/BCH decoder as 100-bit beats of 20 LLRs. It is one
flat block in IHP SG13G2 at clk_core = 87.5 MHz, with clk_div2 and clk_div4 divided on
the block and scan_clk for scan shift.

<img src="runs/r25_final.png" width="480" alt="Routed design with spares and fill, run r25">

The picture shows the cells and grid of release 1.5 (run r25), which release 1.6
keeps, since its ECO changes only metal and vias (runs/r28_eco_nets.png). Two
rows of three macros face the channel of logic, full of decaps and 436 spares and ties.

## Status

| Release | Tag | Commit | What it is | Run | Sign-off |
|---|---|---|---|---|---|
| 1.7 | none yet | 0925c22 (built in run r31) | release 1.6's function rebuilt from synthesis with the clock tree's leaf drivers resized, at 37.37 mW against 1.6's 43.78; needs new base masks; **not to tape out yet**: fast-corner hold fell to +0.0320 ns and the routed clock report fails the plan's windows | r30, r31 | SIGNOFF PASS with --release (signoff/carthage_dil_power.toml, run r31), but own clock checks fail and the hold margin fell, as listed below |
| 1.6 | `v1.6` | a6a406e (make signoff in run r29) | **the one to tape out**: release 1.5 with the gap flag (east TUSER bit 2) made of seven spare cells by metal and via changes alone | r28, r29 | SIGNOFF PASS (signoff/carthage_dil_gap.toml); density SIGNOFF OPEN on TopMetal2 only (signoff/carthage_dil_gap_density.toml); every own check passes, the GDS layer XOR among them |
| 1.5 | `v1.5` | 71b4184 (make signoff in run r27) | release 1.3 with 310 spare gates and flops and 126 ties in free sites, then release 1.4's fill | r25, r26, r27 | SIGNOFF PASS (signoff/carthage_dil_spare.toml); density SIGNOFF OPEN on TopMetal2 only (signoff/carthage_dil_spare_density.toml); every own check passes |
| 1.4 | `v1.4` | c1f8166 (built at 65dfb12) | release 1.3 with fill: decaps in the rows, metal fill on Metal2 to TopMetal1, Activ fill in the GDS | r21, r22 | SIGNOFF PASS (signoff/carthage_dil_fill.toml); density SIGNOFF OPEN on TopMetal2 only (signoff/carthage_dil_density.toml) |
| 1.3 | `v1.3` | 95c4e98 (built at cbd02d4) | release 1.2 with the LLR range ECO (every LLR within -15 to 15) | r19, r20 | SIGNOFF PASS (signoff/carthage_dil_eco.toml) |
| 1.2 | `v1.2` | 9e328c1 | the repeatable build | r18, rebuilt in r20 | SIGNOFF PASS (signoff/carthage_dil.toml) |

A clone without tags finds each release at the commit above, and v1.2 and v1.3 build
their own releases in the same way as below. Release 1.6's base masks are release 1.5's.
Releases 1.2 and 1.3 have no fill and break the kit's density rules, 1.4 has no spare
cell and 1.5 no gap flag. doc/releases.rst has every release's history, 1.1 and 1.0 too.

## Targets and measured figures

The figures are release 1.6's, from run r28 on build A (commits 6880090 to a6a406e)
unless the Run column says otherwise. Run r29, a clean clone at a6a406e, rebuilt the
same databases (the same hashes at every stage, GDS d385db852f8810022206) and its
release runs repeated sign-off's figures. doc/releases.rst has earlier releases'.

| Target (specification) | Release 1.6 | Run | Check |
|---|---|---|---|
| clk_core 87.5 MHz, setup at the slow corner with 5% OCV, both modes | +0.440 ns; shift +7.888 ns | r28 | sign-off (slack) |
| Hold at every corner, both modes | +0.035 ns | r28 | sign-off (slack) |
| Slew, capacitance and fanout within Liberty's limits | no pin over | r28 | sign-off (electrical) |
| Clock slew at register clock pins, 150 ps at the typical corner | worst 127.1 ps | r28 | sign-off (clocks) |
| Antennas | no net over | r28 | sign-off (antenna) |
| Port budgets (input 10.3/1.0 ns on clk_div2, output 18.3/1.0 ns on clk_div4, 5.7/1.0 ns on clk_core) | all port paths met | r28 | sign-off (sdc, slack) |
| Latency at most 28 cycles, the same for every frame | 24 cycles from E; 24 or 26 from the last symbol's capture (sign-off: 26), RTL and ECO netlist | r28 | bench, latency table |
| Throughput up to 80 Msym/s | 87.5 Msym/s | r28 | bench (workload run) |
| Insertion delay 2.7 ns (clk_core), 3.2 ns (divided), slow corner | clk_core 2.729 ns, clk_div2 3.183 ns, clk_div4 3.227 ns (with the fill in the extraction) | r28 | own clock report |
| Skew 0.6 ns in a domain, macro clock pins included | clk_core 0.531 ns (slow), 0.214 ns (fast); divided 0.129 and 0.068 ns | r28 | own clock report |
| Skew 0.5 ns between crossing registers | -0.317 and +0.352 ns (slow); -0.145 and +0.126 ns (fast) | r28 | own clock report |
| Utilization 52% (cells over core less macros), about 1.5:1 | 51.99% (858,316 um2); core 1.47:1 | r28; outline r18 | own floorplan check |
| Die area fixed at RTL freeze, at most 4,696,000 um2 | 4,695,740 um2 | r28 | sign-off (goals) |
| Static IR drop within 2% per rail | 0.082% VDD, 0.071% VSS at 43.78 mW (estimate) | r28 | sign-off (ir, power) |
| DRC and LVS clean, no waiver | 0 markers over 590 rules (release run) and over 862 with extra rules; the density deck passes every rule but TopMetal2's TM2.c; LVS 10 of 10 | r29 release run; r28 extra rules; r29 density | sign-off (drc, lvs) |
| Pins west, east and north; signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | held; LEF equal to release 1.5's | r28 | floorplan check, check-lef, routing |
| Scan: every flop in eight chains, shift at 25 MHz | 8 chains, 846 flops but chains 6 and 7 with 847 (the two used spare flops); shift simulation passes | r28 | scan-shift |
| Timing abstract within 2% of the period (or 20 ps) of the block's port slack | every group passes; worst scan_in setup +0.087 ns against 0.229 | r28 | check-abstract |
| About 31,000 cells | 36,496 in the resynthesis of the patched RTL (sign-off's reference only; the database keeps release 1.5's cells) | r28 | sign-off (size) |

## Closed and open

Closed: every target above, the design from specification to hand-off views, a build
that repeats, the stages of releases 1.3 to 1.6 with their own sign-off configurations,
and `make signoff` of all five from a clean checkout (run r29), release 1.6's power split
by group (run r30), and release 1.7's database, built twice with the same hashes (run r31).
Nothing of release 1.6's
targets is open. Its open items and known weaknesses follow. A release in parentheses
names the section of doc/releases.rst that explains it, and rNN the record in runs/.

* Open: release 1.7, the power recovery (doc/plan.rst, Power (release 1.7), r31). Its 37.37 mW meets the 39.4 mW goal, and builds A and D gave the same hashes at every stage. Fast-corner hold fell from +0.0347 to +0.0320 ns (+0.0084 ns with the fill in the extraction), and the routed clock report leaves 17 clk_core pins and 1 clk_div2 pin outside the plan's windows, with the specification's skew and crossing limits met. Its release run ended SIGNOFF PASS (33 checks, the 39.4 mW goal among them); its density run's DRC fails TM2.c alone (the run's last checks were still going), and `make signoff` of six releases has not run.
* Open: release 1.7 keeps release 1.5's 310 spares, though its utilization (50.17%) leaves room for more (r31).
* Open: TopMetal2's global density (TM2.c), the chip's layer, in all density configurations; signoff/pending holds one row each.
* Open: release 1.5's 310 spares (0.7% of the logic) are half the 1.5% first planned, since more does not fit under 52%, and 303 are left (Release 1.5).

* The gap flag's same-cycle rule cannot occur at the ports and is tested in the model only, so an RTL fault in it would survive the bench. A phase drop with the flag set is tested in the model only too (Release 1.6, r28).
* The first gap specification was wrong about a beat lost to a clk_div4 reset, and the bench failed on it. Text, model and cases were corrected, and the RTL did not change (Release 1.6, r28).
* m_axis_tuser[2]'s clock-to-output arc is not new, and release 1.5's views have it too (Release 1.6).
* eco/gap/eco.tcl and refill.tcl repeat code of the rehearsal and the fill stage rather than share it (Release 1.6).
* The GDS XOR compares merged geometry of the flattened top cell, so shapes cut anew over the same area are not seen, and texts by string and place only (Release 1.6).
* The buf_4 late tap that gained a spare flop delays its old sinks up to +13.5 ps at the slow corner, a third above the 10 ps derived, and r28's first reading is void (Release 1.6, r29).
* Metal2 density passes by 0.56 points and Activ by 0.63 (35.56% and 35.63% against 35%), and the chip's 800 um windows must be checked on the chip's GDS (Release 1.6, r29).
* The worst shift setup path with the fill fell from +7.4968 to +7.4782 ns and was not traced (Release 1.6, r29).
* Only the inverter, NAND2 and NOR2 spares lie within 170 um (NAND2 at 168.72 um), and the 18 cells of the SRAM read path have only these in reach (Release 1.5, r25).
* Spare flops have tied clock and scan pins. A fix changes a clock leaf and leaves the flop out of scan test unless it stitches it in (Release 1.5).
* Sign-off's extraction does not see the fill, the views' extraction grounds it (pessimistic), and no floating-fill extraction was run (Release 1.4, r21).
* fill/timing.tcl reports 67 pins over the fanout limit and does not judge them, while sign-off's electrical check passes (Release 1.4).
* Hold at the fast corner is 2 ps better with the fill, and the cause was not studied (Release 1.4).
* The LLR range ECO's route took up seven unchanged nets, a clock leaf net and a reset tree net among them (Release 1.3, r19).
* The clamp frame is a sixth frame of short_frames, since sign-off takes at most twelve bench runs (Release 1.3).
* Six mutants survive, listed in doc/plan.rst with the reason no port test reaches them (Release 1.2).
* The abstract reads the divided-clock ports up to 0.34 ns pessimistic against 0.457 ns, cause not studied (Release 1.2; doc/integration.rst, Timing abstract).
* Two late-tap registers lie 0.006 ns below their window and four SRAM clock pins after theirs, windows of the flow's own (Release 1.2).
* Release 1.2's own ECO stage reads hold at -0.148 ns with both corners loaded, where sign-off reads +0.035 ns (Release 1.2, r18).
* Thread counts are fixed, and whether another count routes differently was not measured (Release 1.2).
* The antenna margin (80% of each limit) is the flow's own choice (Release 1.2).

## Tools

The project needs these installed tools: `signoff` (the sign-off command; only its
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with OpenROAD, OpenSTA and
Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with pytest (and KLayout's Python
module in `$PYTHON_EXE`), and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

The test command, which CI runs, is `make ci`. It runs the model tests, sign-off's
lock, design, bench, coverage and mutants checks (faults in place of coverage on the
patched copies of releases 1.3 and 1.6 and on release 1.7's configuration, lock alone for the other configurations), the
spare and gap tools' tests, the four-state check, the flow through global placement with
the floorplan check, `signoff run --early` on the placed database, release 1.7's flow through
global placement with `signoff run --early` on it, the power table's own test and the scan
shift check. It took 13.8 minutes in a clean clone at 0925c22 with an empty HOME, while
two signoff runs shared the machine (9.1 minutes at bdf8771 with nothing else running).

`make` with no target builds release 1.2's GDS, and `make views` its hand-off
views (doc/integration.rst, Hand-off views). `make signoff` builds all six
releases with their views, own checks and release runs, which must end SIGNOFF
PASS, and the four density runs, which must end SIGNOFF OPEN or PASS. Until
release 1.7's misses are mended it fails on release 1.7's clock report. It has
not been run since release 1.7 joined it. `make power-table` splits a signoff
run's power by group (run r30):

    git clone REPOSITORY carthage_dil && cd carthage_dil && git checkout v1.6
    make             # release 1.2's GDS, at the fixed thread counts
    make hashes      # must give runs/r18_release_1_2.rst's hashes
    make signoff     # all six releases and the four density runs
    make eco-hashes  # must give runs/r20_release_1_3.rst's hashes
    make fill-hashes # must give runs/r22_release_1_4.rst's hashes
    make spare-hashes  # must give runs/r25_spares_within_utilization.rst's hashes
    make gap-hashes  # must give runs/r28_release_1_6_gap_eco.rst's hashes
    make power-hashes  # must give runs/r31_release_1_7_leaves.rst's hashes
    make hashes      # (after make signoff) every release's hashes in turn

Each release's own targets (doc/releases.rst gives them all):
* Release 1.3 (mk/eco.mk): `eco-source`, `eco-synth`, `eco-route`, `eco-final`, `eco-views`, `eco-checks`.
* Release 1.4 (mk/fill.mk): `fill-route`, `fill-final`, `fill-views`, `fill-timing`, `fill-checks`.
* Release 1.5 (mk/spare.mk): `spare-route`, `spare-final`, `spare-views`, `spare-checks`, `spare-rehearsal`.
* Release 1.6 (mk/spare_gap.mk): `gap-source`, `gap-route`, `gap-final`, `gap-views`, `gap-checks`, `gds-xor`.
* Release 1.7 (mk/power.mk): `power-release`, `power-views`, `power-checks`, `power-inventory`, `power-hashes`, `power-table`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level testbench and the benches of the own checks |
| model/ | the Python reference model and the case generator |
| tests/cases/ | generated bench cases, the bad inputs of the own checks, the faults' patches, and the cases of the spare and gap tools (tests/cases/spare, tests/cases/gap) |
| constraints/ | func.sdc and shift.sdc, and flow.sdc for the flow only |
| flow/ | ORFS configuration, our hooks, clock targets and the pin order |
| mk/ | make targets of the views, their checks, the ECOs, the fill stage, the spare stage, the GDS XOR and release 1.7's rebuild |
| eco/ | llr_range/, the LLR range ECO of release 1.3: patches, the ECO stage's scripts, the cases.patch generator; gap/, the gap ECO of release 1.6: patches, the spare mapping, the edit, refill and timing scripts, the wiring comparison with listed nets, the leaf cost, the cases generators |
| fill/ | the fill stage of release 1.4: decaps and metal fill, the fill rules, Activ fill in the GDS, timing with the fill |
| spare/ | the spare stage of release 1.5: the plan's figures, placement and ties, held-net routing and splice, the wiring comparison, the inventory (generated) and finder, the metal-only rehearsal |
| scripts/ | own checks, view builders and the layout picture |
| views/ | committed LEF and Liberty abstracts (release 1.3's in views/llr_range/, release 1.4's in views/fill/, release 1.5's in views/spare/, release 1.6's in views/gap/, release 1.7's in views/power/) |
| signoff/ | signoff configurations (carthage_dil for release 1.2, carthage_dil_eco for 1.3, carthage_dil_fill and carthage_dil_density for 1.4, both including release_1_4.toml, carthage_dil_spare and carthage_dil_spare_density for 1.5, both including release_1_5.toml, carthage_dil_gap and carthage_dil_gap_density for 1.6, both including release_1_6.toml, carthage_dil_power and carthage_dil_power_density for 1.7, both including release_1_7.toml, and the rehearsal's trial configuration), the locked limits and the pending list |
| doc/ | plan, interface, integration notes, design review, releases |
| runs/ | the run table and a record of each run |
