# Carthage-DIL

Carthage-DIL is the DVB-S2X superframe and VL-SNR soft deinterleaver of a
beam-hopping satellite terminal demodulator. It takes equalized symbols on a
32-bit AXI4-Stream port on the west, strips headers, superframe fields and
pilots, descrambles, combines VL-SNR spread pairs, demaps to 5-bit LLRs and
deinterleaves each frame through six 2048x64 SRAMs, and sends it east to the
LDPC/BCH decoder as 100-bit beats of 20 LLRs. It is one flat block in IHP
SG13G2 at clk_core = 87.5 MHz, with clk_div2 and clk_div4 divided on the
block and scan_clk for scan shift.

<img src="runs/r15_final.png" width="480" alt="Routed design, run r15">

The picture is the routed design of run r15, the released database: two
rows of three macros facing the west-to-east channel that holds the logic,
with the Metal5 and TopMetal1 grid over them (cells and grid, not the
signal wires).

## Status

The figures below come from run r15 (runs/r15_clean_rebuild.rst): `make`
from a clean checkout of commit 6a38597 with an empty build folder (8
threads to routing, 12 from the clock trim on), then views, own checks and
sign-off at commit aa54f3e, whose changes touch no flow stage. The later
commits change documents, runs/ and runs/signoff.csv only.

* Sign-off release run on r15 (`signoff run --release`, whole run,
  `-j 12`, 30 minutes, with the record below in the work tree):
  **SIGNOFF PASS** (31 passed; frozen, levels and faults had nothing to
  judge). The block is signed off.
* `make signoff` at aa54f3e: every own step passed (views and their checks,
  both clock reports, four-state, latency table, floorplan check, scan
  shift). Its sign-off step stopped at once, because signoff takes
  `--record` and `--release` only in separate runs; the record was then
  written by a run of every check but drc (runs/signoff.csv).
* **Release 1.1** is this database, marked in runs/r15_clean_rebuild.rst
  and tagged `v1.1`. Release 1.0 (tag `v1.0`, commit a446f00, run r13) was
  not signed off: its abstract check failed, and its routed clock missed
  skew, insertion delay and crossing skew.

## Targets and measured figures

Every figure comes from run r15 unless the row names another run.

| Target (specification) | Measured | Run, check |
|---|---|---|
| clk_core 87.5 MHz, setup at the slow corner with 5% OCV, both modes | +0.460 ns (func, slow corner; r14: +0.425 ns); shift +7.835 ns | r15 sign-off (slack) |
| Hold at every corner, both modes | +0.028 ns (fast corner, both modes) | r15 sign-off (slack) |
| Slew, capacitance and fanout within Liberty's limits | no pin over | r15 sign-off (electrical) |
| Clock slew at register clock pins, 150 ps at the typical corner | no pin over, worst 125.3 ps; 106.2 ps worst with placement estimates at the clock-tree stage | r15 sign-off (clocks), flow/clock_slew.tcl |
| Antennas | no net over | r15 sign-off (antenna) |
| Port budgets (input 10.3/1.0 ns on clk_div2, output 18.3/1.0 ns on clk_div4, 5.7/1.0 ns on clk_core) | held by the sdc check, all port paths met | r15 sign-off (sdc, slack) |
| Latency at most 28 cycles, the same for every frame | 24 cycles from the aligned clk_div4 edge on every frame, at most 26 from the capture edge, RTL and netlist | bench, r15 latency table |
| Throughput up to 80 Msym/s | 87.5 Msym/s sustained over three normal 32APSK frames | bench (workload run) |
| Insertion delay 2.7 ns (clk_core), 3.2 ns (divided), slow corner | clk_core 2.680 ns, clk_div2 3.228 ns, clk_div4 3.187 ns with extracted parasitics | r15, own clock report |
| Skew 0.6 ns in a domain, macro clock pins included | clk_core 0.577 ns at the slow corner extracted, 0.261 ns at the fast corner; divided 0.128 and 0.066 ns | r15, own clock report |
| Skew 0.5 ns between crossing registers | 0.411 ns (clk_div2) and 0.363 ns (clk_div4) at the slow corner extracted, capture before launch; 0.173 and 0.106 ns at the fast corner | r15, own clock report |
| Utilization 52% (cells over core less macros), about 1.5:1 | 51.60% after routing (851,806 um2), 82.63% with macros, core 2600.64 x 1769.04 um, 1.47:1 | r15, own floorplan check |
| Die area fixed at RTL freeze, at most 4,696,000 um2 | 4,695,740 um2 (2620.80 x 1791.72 um) | r15 sign-off (goals) |
| Static IR drop within 2% per rail | 0.080% on VDD (0.96 mV) and 0.070% on VSS (0.83 mV) at 43.8 mW (typical corner, workload activity; estimate) | r15 sign-off (ir, power) |
| DRC and LVS clean, no waiver | DRC 0 markers over the kit's 590 KLayout rules (the release run leaves out the kit's extra rules on a block of over 10,000 cells; r14's whole run had them, with 0 violations; density not checked), LVS 10 of 10; the SRAM macros are the kit's black boxes | r15 sign-off (drc, lvs) |
| Pins west, east and north; signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | held; LEF pins equal to the pin order file | r15 floorplan check, check-lef, sign-off routing |
| Scan: every flop in eight chains, shift at 25 MHz | 8 chains of 846 flops, 193 lock-up latches; the shift simulation passes on the final database | r15 scan-shift |
| Timing abstract within 2% of the period (or 20 ps) of the block's port slack | every group passes in both modes at slow and fast; worst on clk_core ports scan_in setup +0.082 ns against 0.229 (nominal arcs on the same database: +0.238) | r15, make check-abstract |
| About 31,000 cells | 36,360 synthesized at CONTEXT_DEPTH 8, the nearest of the allowed depths | sign-off (size) |

## Closed and open

Closed: the specification and interface (doc/), the reference model and its
cases, the full RTL, the testbench (12 runs), coverage and mutants, both mode
SDCs, the floorplan, grid, pins and pin order file, scan chains with lock-up
latches, routing with no marker, the GDS, setup, hold, slew, capacitance,
fanout, clock-pin slew, antennas, IR drop and power, utilization after
routing, insertion delay, skew and crossing skew on the routed database
with extracted parasitics (both corners), the hand-off views with the LEF,
SDC and abstract checks, the acceptance latency table, and `make` and
`make signoff` from a clean checkout. signoff/pending is empty.

Known weaknesses and what was not done, each in the run record or
doc/plan.rst:

* DRC density is not checked by any run.
* The mutants that survive, and why no test at the ports reaches them, are
  listed in doc/plan.rst.
* The abstract reads the ports on the divided clocks (s_axis_* and
  m_axis_*, which the chip times with multicycle paths) up to 0.34 ns
  pessimistic at func slow, against 2% of their period (0.457 ns); the
  cause was not studied.
* One of the 207 late-tap registers lies 0.002 ns below its window; the
  clock report notes it, and the windows are the flow's own, not the
  specification's.
* The ECO stage reads hold with both corners loaded (-0.175 ns on r15),
  which mixes the divided clocks' latencies; sign-off reads +0.028 ns.
* The stages ran with 8 threads to routing and 12 after; another thread
  count may route differently.

Sign-off on r15 (release run, SIGNOFF PASS): lock, rebuilt (the committed
LEF and Liberty equal to the built ones), design, size, bench, placement,
structure, grid, antenna, coverage, parasitics, electrical, corners, macros,
slack, crossings, equiv, exceptions, clocks, constrained, sdc, gatesim,
power, mutants, routing, ir, rtl, lvs, drc (the kit's decks, 0 markers;
extra rules and density not run), goals and record (every figure within 2%
of runs/signoff.csv) pass; frozen, levels and faults had nothing to judge.

## Acceptance latency

`make latency-table` runs the bench cases that hold the acceptance frames on
the RTL and on the final netlist (Verilator, zero delay, func mode) and
tabulates the latency of each frame, counted in clk_core cycles from the
aligned clk_div4 edge. From run r15's netlist:

| Frame type | Bench run | Latency on RTL | Latency on netlist |
|---|---|---|---|
| short QPSK | short_frames, frame 1 | 24 | 24 |
| short 8PSK (pilots) | short_frames, frame 2 | 24 | 24 |
| short 16APSK | short_frames, frame 3 | 24 | 24 |
| short 32APSK | short_frames, frame 4 | 24 | 24 |
| normal 32APSK | long_frames, frame 0 | 24 | 24 |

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
placed database, and the scan shift check. It took 13 minutes with three
threads on the machine that built r15.

`make` with no target builds the GDS. The stages are `synth`, `floorplan`,
`global_place`, `place`, `cts`, `route`, `clock_trim`, `eco` and `final`;
each saves its database under `build/flow/results` and is redone only when
the content of its inputs changes (doc/plan.rst, Flow). From an empty build,
`make route NUM_CORES=8` took 60 minutes and `make final NUM_CORES=12` 79
more (run r15, on a new machine).

`make signoff` builds the GDS, then runs `make views` and its checks, both
clock reports (`clock-report` on the tree database with placement-estimate
parasitics, `clock-report-routed` on the final database with extracted
parasitics at the slow and fast corners), `fourstate`, `latency-table`,
`check-floorplan` and `scan-shift` on the final database, and the whole
`signoff run`. Every step runs even when one fails, and the target fails at
the end if any did. `SIGNOFF_ARGS="-j 8 --record"` passes arguments to
signoff; `--record` and `--release` must be given to separate runs. A whole
`signoff run` took 30 minutes at `-j 12` with the release bars (run r15),
most of it in DRC; r14's run with the kit's extra DRC rules took about 70.

Other targets: `picture PICTURE_STAGE=6_final`, `pin-table`,
`flow-run SCRIPT=...` (a script of one's own in ORFS's environment).
`python3 model/make_cases.py` regenerates `tests/cases/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the top-level testbench and the benches of the own checks |
| model/ | the Python reference model and the case generator |
| tests/cases/ | generated bench cases and the bad inputs of the own checks |
| constraints/ | func.sdc and shift.sdc, and flow.sdc for the flow only |
| flow/ | ORFS configuration, our hooks, clock targets and the pin order |
| mk/ | make targets of the views and their checks |
| scripts/ | own checks, view builders and the layout picture |
| views/ | committed LEF and Liberty abstracts |
| signoff/ | signoff configuration, the locked limits and the pending list |
| doc/ | plan, interface, integration notes, design review |
| runs/ | the run table and a record of each run |
