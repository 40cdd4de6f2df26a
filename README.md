# Carthage-DIL

Carthage-DIL is the DVB-S2X superframe and VL-SNR soft deinterleaver of a
beam-hopping satellite terminal demodulator. It takes equalized symbols on a
32-bit AXI4-Stream port on the west, strips headers, superframe fields and
pilots, descrambles, combines VL-SNR spread pairs, demaps to 5-bit LLRs and
deinterleaves each frame through six 2048x64 SRAMs, and sends it east to the
LDPC/BCH decoder as 100-bit beats of 20 LLRs. It is one flat block in IHP
SG13G2 at clk_core = 87.5 MHz, with clk_div2 and clk_div4 divided on the
block and scan_clk for scan shift.

![Routed design, run r10](runs/r10_final.png)

The picture is the routed design of run r10: two rows of three macros facing
the west-to-east channel that holds the logic, with the Metal5 and TopMetal1
grid over them. (The picture shows cells and the grid, not the signal wires.)

## Status

The block is routed and streamed to GDS by `make` from a clean checkout, and
has had whole `signoff run`s in both modes on those layouts. It is **not
signed off**: the misses below stand in signoff/pending.

* Run r09 (clean checkout of commit f41ab84, `make`): the first layout that
  `make` alone rebuilt; whole sign-off run ending SIGNOFF OPEN, DRC passing
  on the final GDS, setup -0.565 ns, hold -0.049 ns, slew and capacitance
  misses.
* Run r10 (clean checkout of commit 78e4f4b, `make`): Metal5 straps on
  rails of their own net, lock-up latches at the launching flop, repair to
  1.0 ns of slew with setup, hold and capacitance margins. Whole sign-off
  run, recorded in runs/signoff.csv: setup, hold, slew and capacitance pass,
  DRC and LVS pass; one antenna net failed.
* Run r11 (commit 474b3dc: the ECO stage with up to four antenna rounds;
  `make` in r10's build, which redid only the ECO and final stages, since the
  earlier stages' inputs are unchanged): antenna passes. Its whole sign-off
  run passed every check but clocks (open, as in r10) before its DRC, which
  had not finished when this status was written; r11 therefore has no DRC
  result and no verdict of its own (runs/r11_antenna_rounds.rst).

The figures below come from run r10's sign-off unless another run is
named. RTL freeze is declared (below); runs/ holds the records.

| Target (specification) | Measured | Where |
|---|---|---|
| clk_core 87.5 MHz, setup at the slow corner with 5% OCV | +0.712 ns, both modes | r10 and r11 sign-off |
| Hold at every corner, both modes | +0.055 ns (fast corner) | r10 and r11 sign-off |
| Slew and capacitance within Liberty's limits | no pin over | r10 and r11 sign-off |
| Antenna | one net over (ratio 551 against 200) in r10; none in r11 | r10, r11 sign-off |
| Input 10.3/1.0 ns on clk_div2, output 18.3/1.0 ns on clk_div4 | held to the limits by the sdc check; all port paths met | r10 sign-off |
| Latency at most 28 cycles, the same for every frame | 24 from the aligned clk_div4 edge on every frame, at most 26 from the capture edge | bench |
| Throughput up to 80 Msym/s | 87.5 Msym/s sustained over three normal 32APSK frames | bench |
| Insertion delay 2.7 ns (clk_core), 3.2 ns (divided) | 2.764, 3.144 and 3.257 ns | r10, own clock report |
| Skew 0.6 ns in a domain, 0.5 ns at crossings | **clk_core 0.710 ns, over**; 0.086 / 0.018 ns in the divided domains; crossings -0.237 and 0.293 ns | r10 and r11, own clock report, open |
| Clock slew 150 ps | **61 of 6,961 clock pins over at the typical corner** (worst 186 ps), all on late taps | r10 sign-off, open |
| Utilization 52% (cells over core less macros), 1.5:1 | **52.46% after routing, over** (82.9% with macros), core 2600.64 x 1769.04 um, 1.47:1 | r10 and r11, floorplan check, open |
| Static IR drop within 2% per rail | 0.066% on VDD and 0.079% on VSS, fed over the TopMetal1 pin shapes; power 44.62 mW on the workload at typical | r10 sign-off |
| Pins west, east and north | all signal pins on their edges | floorplan check |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | held; no Metal5 overlap between the supplies | floorplan check, sign-off routing |
| About 31,000 cells | 36,360 synthesized at CONTEXT_DEPTH 8, the nearest of the allowed depths | sign-off (size) |

Whole `signoff run signoff/carthage_dil.toml --record` on run r10's
database and GDS, both modes, every corner (`--out` of its own; the summary
is in runs/r10_flow_margins.rst):

* Pass: lock, design, size, bench, coverage, mutants, gatesim, equiv, rtl,
  structure, placement, macros, grid, routing, power, ir, lvs, drc (862
  KLayout rules on the final GDS), corners, parasitics, crossings, sdc,
  constrained, exceptions, goals, and slack and electrical once their stale
  pending rows are gone. frozen, rebuilt, levels and faults have nothing to
  judge here; record wrote its 15 figures to runs/signoff.csv.
* Fail: antenna (one net; passes in r11).
* Open, in signoff/pending with its figure: clocks (slew on 61 clock pins of
  the late taps, where a delay cell drives seven or eight flops).

Our own checks on r10's and r11's databases: the scan shift through all
eight chains and the four-state run pass; the floorplan check fails on
utilization (52.46% against 52%) and the clock report on clk_core skew
(0.710 ns against 0.6). Both are in signoff/pending.

Closed: the specification and interface (doc/), the reference model and its
cases, the full RTL, the testbench (12 runs pass), coverage (lines 99.2%,
branches 98.4%), mutants (26 of 30 and 18 of 20), both mode SDCs, the
floorplan, grid, pins, scan chains with lock-up latches, routing with no
marker, the GDS, setup, hold, slew, capacitance, antennas, DRC, LVS, IR
drop and power, and `make` from a clean checkout to the GDS. The mutants
that survive, and why no test at the ports reaches them, are listed in
doc/plan.rst.

Open, and listed in signoff/pending: clock slew at the late taps, clk_core
skew, utilization after routing (the repair buffers of r10 cost 1.3% of
cell area), and the ECO stage's timing round, which is off.

## RTL freeze

RTL freeze is declared from commit a7d62c3 on. From here an RTL change needs
a reason from a report, a review or a failing test, named in its commit.
Measured after routing (run r08, `6_final.odb`, without fill): 46,066
standard cells (buffers, antenna diodes and lock-up latches included) in
854,651 um2; six macros in 2,949,802 um2; core 4,600,636 um2. Utilization is
51.8% of the core less the macros, and 82.7% with them. At 52% of the free
area and 1.5 to 1, longer west to east, the core would be 2624.64 x 1750.14
um (5,468 sites by 463 rows; die 2644.80 x 1772.82 um with the present
margins). The block keeps its present outline, core 2600.64 x 1769.04 um
(1.47 to 1, 51.8%), within 0.2% of that area: the lower ratio puts the
added area into the channel (doc/plan.rst, Outline).

## Tools

The project needs these installed tools: `signoff` (the sign-off command;
only its SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts with
OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout, Python 3 with pytest,
and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

The test command, which CI runs:

    make ci

It runs the model tests, `signoff run signoff/carthage_dil.toml --only
lock,design,bench,coverage,mutants`, the four-state check, the flow through
global placement with the floorplan check, `signoff run --early` on the
placed database, and the scan shift check. It takes about 11 minutes.

`make` with no target builds the GDS. The stages are `synth`, `floorplan`,
`global_place`, `place`, `cts`, `route`, `eco` (flow/eco.tcl on the router's
database: antenna and marker rounds; its timing round runs only with
ECO_TIMING=1) and `final` (each saves its database under
`build/flow/results` and is redone only when the content of its inputs,
flow/config.mk among them, changes). `make signoff` builds the GDS, runs our
own checks on it and then the whole `signoff run`. Other targets:
`check-floorplan`, `clock-report`, `fourstate`, `scan-shift`, `picture`,
`flow-run SCRIPT=...` (a script of one's own in ORFS's environment).
`python3 model/make_cases.py` regenerates `tests/cases/`. A whole
`signoff run` takes about 100 minutes on this machine, most of it in DRC
(runs r09 and r10).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level testbench and the benches of the own checks |
| model/ | the Python reference model and the case generator |
| tests/cases/ | generated bench cases and the bad inputs of the own checks |
| constraints/ | func.sdc and shift.sdc |
| flow/ | ORFS configuration and our hooks |
| scripts/ | own checks and the layout picture |
| signoff/ | signoff configuration and the locked limits |
| doc/ | plan, interface, integration notes, design review |
| runs/ | the run table and a record of each run |
