# Carthage-DIL

Carthage-DIL is the DVB-S2X superframe and VL-SNR soft deinterleaver of a
beam-hopping satellite terminal demodulator. It takes equalized symbols on a
32-bit AXI4-Stream port on the west, strips headers, superframe fields and
pilots, descrambles, combines VL-SNR spread pairs, demaps to 5-bit LLRs and
deinterleaves each frame through six 2048x64 SRAMs, and sends it east to the
LDPC/BCH decoder as 100-bit beats of 20 LLRs. It is one flat block in IHP
SG13G2 at clk_core = 87.5 MHz, with clk_div2 and clk_div4 divided on the
block and scan_clk for scan shift.

![Routed design, run r09](runs/r09_final.png)

The picture is the routed design of run r09: two rows of three macros facing
the west-to-east channel that holds the logic, with the Metal5 and TopMetal1
grid over them. (The picture shows cells and the grid, not the signal wires.)

## Status

The block is routed, streamed to GDS by `make` from a clean checkout, and
has had a whole `signoff run` in both modes on that layout (run r09, commit
f41ab84, recorded in runs/signoff.csv). It is **not signed off**: the misses
below stand in signoff/pending. RTL freeze is declared (below). The figures
come from run r09 unless another run is named beside them; runs/ holds the
records.

| Target (specification) | Measured | Where |
|---|---|---|
| clk_core 87.5 MHz, setup at the slow corner with 5% OCV | -0.565 ns, 41 of 14,164 endpoints (clock-gate enables of the modcod table) | r09 sign-off, open |
| Hold at every corner, both modes | -0.034 to -0.049 ns at SRAM address pins (sram_b2 A_ADDR[7] worst) | r09 sign-off, open |
| Slew and capacitance within Liberty's limits | 52 pins over the slew limit at the slow corner (worst 3.61 ns against 2.51), 45 over capacitance | r09 sign-off, open |
| Input 10.3/1.0 ns on clk_div2, output 18.3/1.0 ns on clk_div4 | held to the limits by the sdc check; no port path among the misses | r09 sign-off |
| Latency at most 28 cycles, the same for every frame | 24 from the aligned clk_div4 edge on every frame, at most 26 from the capture edge | bench |
| Throughput up to 80 Msym/s | 87.5 Msym/s sustained over three normal 32APSK frames | bench |
| Insertion delay 2.7 ns (clk_core), 3.2 ns (divided) | 2.780, 3.215 and 3.188 ns | r09, own clock report |
| Skew 0.6 ns in a domain, 0.5 ns at crossings | 0.597 / 0.075 / 0.034 ns in the domains; 0.258 and 0.200 ns at the crossings | r09, own clock report |
| Clock slew | 69 of 6,961 clock pins over 150 ps at the typical corner (worst 269 ps, a lock-up latch) | r09 sign-off, open |
| Utilization 52% (cells over core less macros), 1.5:1 | 51.8% after routing (82.7% with macros), core 2600.64 x 1769.04 um, 1.47:1 | r09, floorplan check |
| Static IR drop within 2% per rail | 0.070% on VDD and 0.069% on VSS, fed over the TopMetal1 pin shapes; power 44.46 mW on the workload at typical | r09 sign-off |
| Pins west, east and north | all signal pins on their edges | floorplan check |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | held | floorplan check, sign-off routing |
| About 31,000 cells | 36,360 synthesized at CONTEXT_DEPTH 8, the nearest of the allowed depths | r09 sign-off (size) |

Whole `signoff run signoff/carthage_dil.toml -j 8 --record` on run r09's
database and GDS, both modes, every corner (`--out` of its own; the summary
is in runs/r09_clean_checkout_pass.rst), ending SIGNOFF OPEN:

* Pass: lock, design, size, bench, coverage, mutants, gatesim (synthesized
  and final netlists), equiv, rtl, structure, placement, macros, grid,
  routing, antenna, power, ir, lvs, drc (862 KLayout rules on the final
  GDS), corners, parasitics, crossings, sdc, constrained, exceptions, goals.
  frozen, rebuilt, levels and faults have nothing to judge here; record
  wrote its 15 figures to runs/signoff.csv.
* Open, each in signoff/pending with its figure: slack (setup -0.565 ns on
  41 clock-gate enables; hold -0.034 to -0.049 ns on SRAM address pins),
  electrical (slew and capacitance on long routed nets), clocks (slew at the
  typical corner on 69 clock pins, lock-up latches worst).

Our own checks on the same database all pass: the floorplan check, the scan
shift through all eight chains, the clock report and the four-state run.

Closed: the specification and interface (doc/), the reference model and its
cases, the full RTL, the testbench (12 runs pass), coverage (lines 99.2%,
branches 98.4%), mutants (26 of 30 and 18 of 20), both mode SDCs, the
floorplan, grid, pins, scan chains with lock-up latches, the clock trees
(insertion, skew and crossing skew within the plan), routing with no marker,
the GDS, DRC, LVS, IR drop and power, and `make` from a clean checkout to
the GDS. The mutants that survive, and why no test at the ports reaches
them, are listed in doc/plan.rst.

Open, and listed in signoff/pending: setup on the modcod table's gate
enables, hold at SRAM address pins, slew and capacitance on long routed
nets, clock slew at the lock-up latches, the Metal5 strap offsets (the final
stage cuts the straps around the other supply's stacks for now), and the
ECO stage's timing round, which is off since it made timing worse.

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
placed database, and the scan shift check. It takes about 8 minutes.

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
`signoff run` takes about an hour on this machine, most of it in DRC.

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
