# Carthage-DIL

Carthage-DIL is the DVB-S2X superframe and VL-SNR soft deinterleaver of a
beam-hopping satellite terminal demodulator. It takes equalized symbols on a
32-bit AXI4-Stream port on the west, strips headers, superframe fields and
pilots, descrambles, combines VL-SNR spread pairs, demaps to 5-bit LLRs and
deinterleaves each frame through six 2048x64 SRAMs, and sends it east to the
LDPC/BCH decoder as 100-bit beats of 20 LLRs. It is one flat block in IHP
SG13G2 at clk_core = 87.5 MHz, with clk_div2 and clk_div4 divided on the
block and scan_clk for scan shift.

![Placed design, run r03](runs/r03_place.png)

The picture is the placed design of run r03: two rows of three macros facing
the west-to-east channel that holds the logic, with the Metal5 and TopMetal1
grid over them.

## Status

The block is placed and globally routed, not yet detail-routed, and **not
signed off**. The figures below come from commit 61111c1 (the RTL of
59fddf4, the flow of 84f7e3d) and the runs named beside them.

| Target (specification) | Measured | Where |
|---|---|---|
| clk_core 87.5 MHz, setup at the slow corner with 5% OCV | WNS 0.00 ns, worst slack +0.03 ns at global route, after the tree | run r06 |
| Hold at the fast corner | -0.47 ns at global route, on a scan shift path | run r06, open |
| Input 10.3/1.0 ns on clk_div2, output 18.3/1.0 ns on clk_div4 | in constraints/func.sdc, held to the limits by `signoff --early`; not timed after routing | CI |
| Latency at most 28 cycles, the same for every frame | 24 from the aligned clk_div4 edge on every frame, at most 26 from the capture edge | `signoff --only bench` |
| Throughput up to 80 Msym/s | 87.5 Msym/s sustained over three normal 32APSK frames | `signoff --only bench` |
| Insertion delay 2.7 ns (clk_core), 3.2 ns (divided) | 2.782, 3.290 and 3.326 ns (clk_div4 outside our 0.1 ns band) | run r06, clock report |
| Skew 0.6 ns in a domain, 0.5 ns at crossings | 0.435 / 0.075 / 0.129 ns in the domains; 0.511 and 0.514 ns at the crossings | run r06, open |
| Utilization 52% (cells over core less macros), 1.5:1 | 51.5% after the tree (82.6% with macros), core 2600.64 x 1769.04 um, 1.47:1 | run r05 |
| Pins west, east and north | all 209 signal pins on their edges | floorplan check, CI |
| Signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | settings and placed database hold it | floorplan check, CI |
| Static IR drop within 2% per rail | not run | open |
| About 31,000 cells | 36,206 at CONTEXT_DEPTH 8, the nearest of the allowed depths | run r03 |

Closed: the specification and interface (doc/), the reference model and its
cases, the full RTL, the testbench (12 runs pass), coverage (lines 99.2%,
branches 98.4%), mutants (26 of 30 and 18 of 20), both mode SDCs, the
floorplan, grid, pins and scan chains, placement within the period, and a
global route without overflow.

Open, and listed in signoff/pending: the clock tree's clk_div4 mean and
crossing skews, detailed routing (run r06 stopped in its antenna round),
the GDS, the whole `signoff run`, IR drop, the hand-off views, hold on the
shift paths, fanout on the first buffer of small gated trees, the
phase_div4 output budget, and lock-up latches. RTL freeze is not declared.
The mutants that survive, and why no test at the ports reaches them, are
listed in doc/plan.rst.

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

Other targets: `synth`, `floorplan`, `global_place`, `place`, `cts`,
`route`, `final` (each saves its database under `build/flow/results` and is
redone only when the content of its inputs changes), `check-floorplan`,
`fourstate`, `scan-shift`, `picture`. `python3 model/make_cases.py`
regenerates `tests/cases/`.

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
