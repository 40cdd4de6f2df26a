# Carthage-DIL

Carthage-DIL is the DVB-S2X superframe and VL-SNR soft deinterleaver of a
beam-hopping satellite terminal demodulator. It takes equalized symbols on a
32-bit AXI4-Stream port on the west, strips headers, superframe fields and
pilots, descrambles, combines VL-SNR spread pairs, demaps to 5-bit LLRs and
deinterleaves each frame through six 2048x64 SRAMs, and sends it east to the
LDPC/BCH decoder as 100-bit beats of 20 LLRs. It is one flat block in IHP
SG13G2 at clk_core = 87.5 MHz, with clk_div2 and clk_div4 divided on the
block and scan_clk for scan shift.

<img src="runs/r18_final.png" width="480" alt="Routed design, run r18">

The picture is the routed design of run r18, release 1.2: two rows of
three macros facing the west-to-east channel that holds the logic, with the
Metal5 and TopMetal1 grid over them (cells and grid, not the signal wires).

## Status

The figures below come from run r18 (runs/r18_release_1_2.rst): two clean
checkouts of commit dfcf55a, each with an empty build folder, built side
by side by `make route`, then brought to commit b1509e4 with `git pull`
(whose changes to the flow touch the ECO stage only) and finished by `make
final`. Both builds gave the same database at every stage (the hashes are
in the record). Build A built the views and wrote the record (a sign-off
run of every check but drc, `--record`), committed in 5327785. Build B,
pulled to 5327785, ran `make signoff` with no arguments: the views, every
own check and the release run. The later commits change documents and
runs/ only.

* **Release 1.2** is that database, tagged `v1.2`. `make signoff` in build
  B, with no arguments: every own step passed, and its release run ended
  **SIGNOFF PASS** (31 passed; frozen, levels and faults had nothing to
  judge), with every figure within 2% of the record of build A's run. The
  block is signed off.
* Release 1.1 (tag `v1.1`, run r15) is signed off only as the one database
  that r15 built. Its checkout does not rebuild it: a clean rebuild (run
  r16) built another clock tree, because a hook sorted clock nets by their
  memory addresses, and its ECO stage passed on a database with one net
  over an antenna rule. Both causes are fixed in release 1.2 (runs r16,
  r17).
* Release 1.0 (tag `v1.0`, commit a446f00, run r13) was not signed off.

## Targets and measured figures

Every figure comes from run r18 (build A's record run and views, build B's
`make signoff`; the two are one database) unless the row names another run.

| Target (specification) | Measured | Run, check |
|---|---|---|
| clk_core 87.5 MHz, setup at the slow corner with 5% OCV, both modes | +0.441 ns (func, slow corner; r15: +0.460 ns); shift +7.896 ns | r18 sign-off (slack) |
| Hold at every corner, both modes | +0.035 ns (fast corner, both modes) | r18 sign-off (slack) |
| Slew, capacitance and fanout within Liberty's limits | no pin over | r18 sign-off (electrical) |
| Clock slew at register clock pins, 150 ps at the typical corner | no pin over, worst 127.1 ps; 106.2 ps worst with placement estimates at the clock-tree stage | r18 sign-off (clocks), flow/clock_slew.tcl |
| Antennas | no net over; in the ECO stage no pin above 80% of its limit | r18 sign-off (antenna), flow/antenna_rounds.tcl |
| Port budgets (input 10.3/1.0 ns on clk_div2, output 18.3/1.0 ns on clk_div4, 5.7/1.0 ns on clk_core) | held by the sdc check, all port paths met | r18 sign-off (sdc, slack) |
| Latency at most 28 cycles, the same for every frame | 24 cycles from the aligned clk_div4 edge on every frame, at most 26 from the capture edge, RTL and netlist | bench, r18 latency table |
| Throughput up to 80 Msym/s | 87.5 Msym/s sustained over three normal 32APSK frames | bench (workload run) |
| Insertion delay 2.7 ns (clk_core), 3.2 ns (divided), slow corner | clk_core 2.719 ns, clk_div2 3.176 ns, clk_div4 3.214 ns with extracted parasitics | r18, own clock report |
| Skew 0.6 ns in a domain, macro clock pins included | clk_core 0.529 ns at the slow corner extracted, 0.215 ns at the fast corner; divided 0.129 and 0.063 ns | r18, own clock report |
| Skew 0.5 ns between crossing registers | -0.319 ns (clk_div2, capture before launch) and +0.351 ns (clk_div4) at the slow corner extracted; -0.145 and +0.126 ns at the fast corner | r18, own clock report |
| Utilization 52% (cells over core less macros), about 1.5:1 | 51.61% after routing (851,950 um2), 82.64% with macros, core 2600.64 x 1769.04 um, 1.47:1 | r18, own floorplan check |
| Die area fixed at RTL freeze, at most 4,696,000 um2 | 4,695,740 um2 (2620.80 x 1791.72 um) | r18 sign-off (goals) |
| Static IR drop within 2% per rail | 0.080% on VDD (0.96 mV) and 0.070% on VSS (0.83 mV) at 43.7 mW (typical corner, workload activity; estimate) | r18 sign-off (ir, power) |
| DRC and LVS clean, no waiver | DRC 0 markers over the kit's 590 KLayout rules in the release run, and over 862 with the kit's extra rules in a drc run of its own (82 minutes); density not checked by sign-off and failing the kit's density deck (below), LVS 10 of 10; the SRAM macros are the kit's black boxes | r18 sign-off (drc, lvs) |
| Pins west, east and north; signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | held; LEF pins equal to the pin order file | r18 floorplan check, check-lef, sign-off routing |
| Scan: every flop in eight chains, shift at 25 MHz | 8 chains of 846 flops, 193 lock-up latches; the shift simulation passes on the final database | r18 scan-shift |
| Timing abstract within 2% of the period (or 20 ps) of the block's port slack | every group passes in both modes at slow and fast; worst on clk_core ports scan_in setup +0.085 ns against 0.229 | r18, make check-abstract |
| About 31,000 cells | 36,360 synthesized at CONTEXT_DEPTH 8, the nearest of the allowed depths | sign-off (size) |

## Closed and open

Closed: the specification and interface (doc/), the reference model and its
cases, the full RTL, the testbench (12 runs), coverage and mutants, both mode
SDCs, the floorplan, grid, pins and pin order file, scan chains with lock-up
latches, routing with no marker, the GDS, setup, hold, slew, capacitance,
fanout, clock-pin slew, antennas, IR drop and power, utilization after
routing, insertion delay, skew and crossing skew on the routed database
with extracted parasitics (both corners), the hand-off views with the LEF,
SDC and abstract checks, the acceptance latency table, a build that repeats
(two clean builds of one commit gave the same database at every stage, and
the same views), antenna repair with a margin, and `make` and `make
signoff` from a clean checkout. signoff/pending is empty.

Open: the change of the LLR range to -15 to 15, to be made as an ECO on
release 1.2's database (release 1.3), is not started.

Known weaknesses and what was not done, each in the run record or
doc/plan.rst:

* DRC density fails. Sign-off's drc does not check density; the kit's
  density deck (`run_drc.py --density_only`), run by hand on the GDS of r15
  and of r18, breaks 12 rules (M1.j to M5.j, TM1.c, TM2.c, AFil.g, M2Fil.h
  to M5Fil.h): on r18 Activ covers 32.6% (at least 35%), Metal1 to Metal5
  8.8 to 33.1% (at least 35%) and TopMetal1 5.8% (at least 25%) of the die.
  The block's GDS has no fill shapes; the chip's fill must add them
  (doc/integration.rst), or the block needs a fill step of its own, which
  it does not have.
* The mutants that survive, and why no test at the ports reaches them, are
  listed in doc/plan.rst.
* The abstract reads the ports on the divided clocks (s_axis_* and
  m_axis_*, which the chip times with multicycle paths) up to 0.34 ns
  pessimistic at func slow, against 2% of their period (0.457 ns); the
  cause was not studied.
* Two of the 207 late-tap registers lie 0.006 ns below their window
  (2.874 ns against 2.88), and four of the six SRAM clock pins after theirs
  (up to 2.868 ns against 2.65); the clock report notes both, and the
  windows are the flow's own, not the specification's.
* The ECO stage reads hold with both corners loaded (-0.148 ns on r18),
  which mixes the divided clocks' latencies; sign-off reads +0.035 ns.
* Every stage runs at 8 threads. Whether another count routes differently
  was not measured; a build at another count is not the release build.
* The two builds of r18 were started at commit dfcf55a and brought to
  b1509e4 before the clock trim, whose changes touch only the ECO stage's
  inputs; no build ran from synthesis at b1509e4 or later.
* The antenna rounds read every pin's ratio from check_antennas's report.
  The margin (80% of each limit) is the flow's own choice, not the
  specification's.

Sign-off on r18 (build B's release run, SIGNOFF PASS): lock, rebuilt (the
committed LEF and Liberty equal to the built ones), design, size, bench,
placement, structure, grid, antenna, coverage, parasitics, electrical,
corners, macros, slack, crossings, equiv, exceptions, clocks, constrained,
sdc, gatesim, power, mutants, routing, ir, rtl, lvs, drc (the kit's decks, 0
markers; extra rules and density not run), goals and record (every figure
within 2% of runs/signoff.csv) pass; frozen, levels and faults had nothing to
judge. A drc run of its own on build B, without the release bars, ran the
kit's 862 rules with its extra rules and passed.

## Acceptance latency

`make latency-table` runs the bench cases that hold the acceptance frames on
the RTL and on the final netlist (Verilator, zero delay, func mode) and
tabulates the latency of each frame, counted in clk_core cycles from the
aligned clk_div4 edge. From run r18's netlist (build B's `make signoff`):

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
placed database, and the scan shift check. It took 13 minutes in a clean
clone at 0a8be78, with other runs on the machine.

`make` with no target builds the GDS. The stages are `synth`, `floorplan`,
`global_place`, `place`, `cts`, `route`, `clock_trim`, `eco` and `final`;
each saves its database under `build/flow/results` and is redone only when
the content of its inputs changes (doc/plan.rst, Flow). Every thread count
is fixed in the Makefile (FLOW_THREADS = 8 for every flow stage,
CHECK_THREADS = 8 for the own checks; NUM_CORES is not read), so that a
rebuild writes the same database at every stage (doc/plan.rst, Repeatable
build). `make hashes` lists each stage's database hash with the thread
count from its log. From an empty build, with a second build beside it on
the machine, `make route` took 75 minutes and `make final` 87
more (run r18).

`make signoff` builds the GDS, then runs `make views` and its checks, both
clock reports (`clock-report` on the tree database with placement-estimate
parasitics, `clock-report-routed` on the final database with extracted
parasitics at the slow and fast corners), `fourstate`, `latency-table`,
`check-floorplan` and `scan-shift` on the final database, and then
`signoff run` with SIGNOFF_ARGS, which is `-j 8 --release` unless given:
with no arguments `make signoff` is the release run. Every step runs even
when one fails, and the target fails at the end if any did. signoff takes
`--record` and `--release` only in separate runs, so the record is written
by a run of its own (in run r18, `signoff run signoff/carthage_dil.toml -j 8
--record --only` every check but drc). The release run leaves out the kit's extra DRC rules on a block
of over 10,000 cells; a whole run without `--release` runs them (about 70
minutes of DRC in runs r14 and r16).

### Reproducing release 1.2

    git clone REPOSITORY carthage_dil && cd carthage_dil && git checkout v1.2
    make            # the GDS, at the fixed thread counts
    make hashes     # must give runs/r18_release_1_2.rst's hashes
    make signoff    # views, own checks and the release run

The two builds of r18 began at dfcf55a and took the ECO stage's inputs
from b1509e4, which v1.2 keeps; no build has run from synthesis at v1.2
itself. `make hashes` shows whether a build gave r18's databases.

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
