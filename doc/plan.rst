Carthage-DIL plan
=================

Carthage-DIL is the DVB-S2X superframe and VL-SNR soft deinterleaver of the
terminal demodulator. It takes equalized symbols from the header decoder on
its west side, strips PL headers, superframe fields and pilots, descrambles,
combines VL-SNR spread pairs, demaps every payload symbol to 5-bit LLRs and
deinterleaves them through six 2048x64 single-port SRAMs. The LDPC/BCH
decoder on the east side receives each frame as 100-bit beats of 20 LLRs.
The block is flat (top module ``carthage_dil``), in IHP SG13G2, with
clk_core at 87.5 MHz.

Everything seen at the ports is specified in :doc:`interface`. This note
covers how the block meets it, and derives the main sizes and margins. No
synthesis, placement or bench run has been made yet, so every count and
timing figure below is an estimate unless a run is named.

Units
-----

The data flows west to east through these units. The cell counts are our
estimates at synthesis, and the measured counts are added beside them after
the first synthesis run.

=========================  ===================  =============================================================  ================
Unit                       Clock                Job                                                            Cells (estimate)
=========================  ===================  =============================================================  ================
West receiver              clk_div2, clk_core   registers each beat, hands both symbols to clk_core            400
Parser and tables          clk_core             decodes configuration beats, holds the per-beam context        5,000
                                                table and the per-modcod table, queues answers, counters       at depth 16
Stripper                   clk_core             drops superframe fields and PL headers, descrambles, drops     2,500
                                                pilots, combines spread pairs
Demapper                   clk_core             max-log LLRs for all five modulations, one symbol a cycle      12,000
Deinterleaver writer       clk_core             column accumulators (double-buffered), write queue             4,000
Memory interface           clk_core             six SRAM wrappers, input and DOUT registers, read mux          2,000
Read packer                clk_core, clk_div4   reads a set in column order, packs 20 LLRs a beat, merges      4,500
                                                answers
Clocks and resets          all                  phase counter, divider gates, root mux, reset synchronizers    200
**Total**                                                                                                      **30,600**
=========================  ===================  =============================================================  ================

The context table sets the area. CONTEXT_DEPTH was planned at 16, and at
the first synthesis we set it to the value between 8 and 32 that comes
nearest to 31,000 cells. Throughput does not depend on it. A context entry
holds 23 bits (superframe format, LLR shift, gold_init), and the modcod table
holds 40 entries of 18 bits (five modulations by eight rates).

The flow's synthesis (ABC's area script, hierarchy kept) counted 36,301
cells at depth 16 in run r01. Each entry costs about 60 cells, so every
allowed depth is above 31,000, and depth 8 comes nearest. CONTEXT_DEPTH is
8. Run r03, with the retimed RTL, counted 36,206 cells, about 17% above the
plan. The demapper accounts for most of the difference: about 17,900 cells
where we planned 12,000. The cause of the difference has not been found. We
add nothing to reach a count and cut no function to meet one.

For one frame:

* The descriptor on the frame-start beat selects the context entry and the
  modcod entry. Both are read once, so a configuration write during a frame
  takes effect from the next frame.
* The stripper counts the frame's symbols from its descriptor, so it flags
  the last symbol when it arrives. The last symbol is always a payload
  symbol because no pilot block follows the last slot.
* The Gold code runs over every symbol after the PL header. Pilots are
  dropped and spread pairs combined only after descrambling.
* The demapper has the same depth for every modulation. It feeds up to five
  LLRs a cycle to the column accumulators, and after 12 rows up to five
  words go to the write queue, one written per cycle.
* The frame end travels east through a fixed delay line and starts the
  reader, which reads the set in column order.

Clocks and the divider
----------------------

=========  ==========  ===========  =================================================
Clock      Frequency   Period (ns)  Source
=========  ==========  ===========  =================================================
clk_core   87.5 MHz    11.428       chip clock generator, north port
clk_div2   43.75 MHz   22.857       clock gate on the clk_core tree
clk_div4   21.875 MHz  45.714       clock gate on the clk_core tree
scan_clk   25 MHz      40.0         north port, shift mode only
=========  ==========  ===========  =================================================

The divider is a two-bit phase counter on clk_core. Two clock gates (wrappers
around sg13g2_slgcp_1) take clk_div2 and clk_div4 from the clk_core tree,
enabled from that counter, so the divided clocks rise on every second and
every fourth clk_core edge. Their high phase is one clk_core high phase, and
only rising edges are used. We chose gates over divider flops because a
divider flop and its mux would need about 0.95 ns of lead over the divided
leaves, which the clk_core skew budget cannot carry (see the clock tree
section).

The phase counter and the sync_strobe sampler have no reset. No domain reset
can stop a divided clock or move its phase, and a strobe during the start-up
reset is never lost. The strobe loads the counter so that edge S + 2 is the
first common divided edge, as :doc:`interface` defines. Every core-side use
of the phase reads this one counter, and phase_div2 and phase_div4 show it at
the boundary. The two ports have registers of their own, which repeat the
counter's phase: shared with the gate enables, the combinational outputs
missed their 5.7 ns budget by 0.81 ns after the clock tree in run r06.

scan_clk enters through one clock mux right after the clk_core port. In
shift the mux selects scan_clk and test_mode holds both divider gates open.

All functional clocks come from one root, so every crossing is timed as an
ordinary path. The tightest relation between a clk_core edge and a divided
edge is one clk_core period, and the RTL is built so that every crossing
path fits in one period. We plan no false path, no clock group and no
multicycle path between functional clocks. Any multicycle path added later
gets a written reason and a bench assertion.

Modes
-----

=====  =========  =======  =============================================
Mode   test_mode  scan_en  Clocks
=====  =========  =======  =============================================
func   0          0        clk_core, with clk_div2 and clk_div4 from it
shift  1          1        scan_clk on every flop
=====  =========  =======  =============================================

Both pins are set by case analysis in each mode's constraints. There is no
capture mode in sign-off.

Resets
------

There is one active-low reset port per domain. The ports are asynchronous,
but both edges of every reset are synchronized (reset_sync has no
asynchronous path), so assertion and release both land on the domain's own
clock edges. We do it this way because an asynchronous assertion reaches
clk_core logic that keeps running, and can miss its setup window.

* Each reset port has a two-stage synchronizer in every domain that acts on
  it.
* Another domain's reset is used only as synchronous data. clk_core's view
  of the east port's reset is taken from the clk_div4 synchronizer's
  output, so clk_core never sees the port ready before the port can launch a
  beat.
* Registers that feed a running domain are cleared synchronously.
* The west port registers are also cleared while the clk_core logic is in
  reset, from the clk_core synchronizer's output, so that the port takes no
  beat that the logic behind it cannot receive. Their release follows the
  clk_div2 synchronizers, which come after clk_core's.
* With test_mode at 1 the synchronizer passes its port straight through, so
  scan data in a synchronizer never clears a domain during shift.

The outcome of each reset alone is tabled in :doc:`interface`. In short, a
clk_div2 reset drops the frame being received, a clk_div4 reset abandons or
drops the frames due at the east port while answers wait, and a clk_core
reset clears tables, counters, queue and frames.

Latency
-------

East beats leave only on clk_div4 edges, while the beat holding a frame's
last symbol is captured on a clk_div2 edge ``C`` in either half of a clk_div4
cycle. A count from ``C`` itself therefore cannot be constant. We count from
``E``, the first clk_div4 edge at or after ``C``, and launch the first beat on
``E + 24`` for every modcod, length, pilot and spread setting.

Every clk_div4 edge is a clk_div2 edge and every second clk_div2 edge is a
clk_div4 edge, so ``E - C`` is 0 or 2 cycles. Counted from ``C`` the latency
is 24 or 26 cycles, within the specification's 28.

The first beat holds LLRs 0 to 19 of the east stream, which were written at
the start of the frame. The reader therefore needs only the frame-end event,
not the frame's last LLRs. The tighter case is ``E = C``:

=================================================================  ==================  ============
Step                                                               Cycles (estimate)   Done by
=================================================================  ==================  ============
clk_core takes both symbols of the last beat                       1                   C + 1
the stripper sees the last symbol and raises the frame end         1                   C + 2
delay line                                                         11                  C + 13
reader, from its start to a packed beat                            about 10            C + 23
packed beat set up at the clk_div4 port register                   1                   C + 24
=================================================================  ==================  ============

The reader's ten cycles cover the address, the macro read, the DOUT
register, the read mux stages and the packer. The delay line takes whatever
the other steps leave, so stages added for timing shorten it and do not
move the latency. About 11 cycles are spare today.

The frame's own last LLRs reach the column accumulators 16 cycles after
``C`` (FRONT_LATENCY in dil_pkg). Up to five last words are then queued and
written, with one or two cycles of wait where the reader holds the macro,
so the set is complete by about ``C + 23``. Those words are first read at the
end of column 0. The shortest column 0 is in a short 32APSK frame (3,240
LLRs, 162 beats), so the read comes at least 648 cycles after the first
beat.

Throughput
----------

The west port carries at most two symbols per clk_div2 beat, which is 87.5
Msym/s, one symbol per clk_core cycle. The east port carries 20 LLRs per
clk_div4 beat, so a frame of ``N`` LLRs leaves in ``N / 5`` cycles. The
shortest frame of each length is 32APSK without pilots or spreading, which
is the PL header plus ``N / 5`` symbols:

======  ======  =====  ==================  ===============  ================  ==============
Length  LLRs    Beats  Output (us)         Shortest frame   Input at 87.5     Input at 80
                                           (symbols)        Msym/s (us)       Msym/s (us)
======  ======  =====  ==================  ===============  ================  ==============
normal  64,800  3,240  148.1               13,050           149.1             163.1
medium  32,400  1,620  74.1                6,570            75.1              82.1
short   16,200  810    37.0                3,330            38.1              41.6
======  ======  =====  ==================  ===============  ================  ==============

At the full line rate every frame takes at least 90 cycles longer to arrive
than to leave. Back-to-back frames of one length therefore never meet the
overlap rule. Mixed lengths can, and the dwell-plan condition for them is
given in :doc:`integration`. The demapper takes one symbol a cycle, which is
the full line rate, and spread frames and pilots only leave it idle
cycles.

Memory organisation
-------------------

Two sets of three RM_IHPSG13_1P_2048x64_c2_bm_bist macros alternate as ping
and pong. A frame is written into one set while the previous frame is read
from the other. A set holds words 0 to 6,143, word ``w`` in macro
``w / 2048`` at address ``w mod 2048``. Each word holds 12 LLRs in bits 59:0,
and bits 63:60 are masked off at write. A_DLY is tied to 1 and the BIST
inputs are tied inactive.

For 8PSK, 16APSK and 32APSK each column starts at a whole word and is padded
to a whole word. pi/2-BPSK and QPSK frames are stored as one stream in
demapping order.

=================  ==================  ==================  ===============================
Modulation         normal              medium              short
=================  ==================  ==================  ===============================
pi/2-BPSK, QPSK    5,400               2,700               1,350
8PSK               3 x 1,800 = 5,400   3 x 900 = 2,700     3 x 450 = 1,350
16APSK             4 x 1,350 = 5,400   4 x 675 = 2,700     4 x 338 = 1,352 (337.5 padded)
32APSK             5 x 1,080 = 5,400   5 x 540 = 2,700     5 x 270 = 1,350
=================  ==================  ==================  ===============================

The largest frame takes 5,400 of the 6,144 words of a set. Only short
16APSK needs padding.

The reader has priority at each macro and reads whenever the packer needs a
word. That is five reads in 12 cycles on average (5 LLRs a cycle) and six at
a padded column end, where one beat spans two columns. Reader and writer meet
on one set only at a frame's end, while the writer's last words wait one or
two cycles for the macro.

SRAM timing
-----------

Each A_DOUT goes straight into a register at the macro's edge, with no logic
in between. The macro is clocked from the same tree as these registers and
gets no useful skew. The read path at the slow corner, from the kit's
Liberty:

=======================================================  ===========
Item                                                     ns
=======================================================  ===========
clk_core period                                          11.43
clock to A_DOUT (9.0 to 9.2 ns over the load range)      -9.20
5% OCV on the macro's delay                              -0.46
setup uncertainty                                        -0.34
DOUT register setup                                      about -0.15
wire and unshared clock branches (estimate)              about -0.25
**slack**                                                **about 1.0**
=======================================================  ===========

The macro inputs need 0.85 to 1.05 ns of hold at the slow corner (A_MEN the
most) and about 0.4 ns at the fast corner. A register's clock to Q is about
0.35 ns slow and 0.15 ns fast, and one sg13g2_dlygate4sd3_1 adds about 0.6
ns slow and 0.25 ns fast. With the 50 ps hold uncertainty, one delay cell
covers most inputs and two are needed where the shortfall is largest.

Each macro has 74 driven inputs (A_ADDR 11, A_DIN 60, A_MEN, A_WEN and
A_REN). A_BM, A_DIN[63:60], A_DLY and the BIST inputs are constants and need
no fix. Six macros give 444 driven inputs and 444 to 888 delay cells, and we
budget about 1,000. The input paths have about 9 ns to spare at the slow
corner, so two delay cells cost no setup.

The kit's fast SRAM view is characterized at -55 C and its fast cells at
-40 C. The flow names the SRAM fast view explicitly, and sign-off's fast
corner pairs the two.

Floorplan
---------

Each macro is 784.48 x 626.7 um, so the six cover 2.95 mm2. They stand in two
rows of three with 40 um between columns:

* The width of a row is 3 x 784.48 + 2 x 40 = 2,433.4 um.
* The height of both rows and a 450 um channel is 2 x 626.7 + 450 =
  1,703.4 um.

We expect about 0.75 mm2 of standard cells after scan, clock tree and repair
(estimate). We measure utilization as standard-cell area over the core less
the macro footprints. At 52% that gives 0.75 / 0.52 = 1.44 mm2 of free area,
so the core is 2.95 + 1.44 = 4.39 mm2, or about 2.57 x 1.71 mm at 1.5 to 1.
The height matches the two rows and the channel. The first floorplan set
the core to 2,569.92 x 1,708.56 um (4.39 mm2, 1.50 to 1), with a channel of
455 um and strips of about 68 um west and east of the array.

That channel did not route (runs r04 and r05). The global router cannot use
Metal5 over the macros while Metal5 is the top routing layer, so every
route stays in the channel, and its west end, where the parser, the tables
and the stripper sit at 71 to 78% density, overflowed. The clock tree and
repair had also brought the cells to 0.85 mm2. We therefore moved free area
into the channel as planned: the core is now 2,600.64 x 1,769.04 um
(4.60 mm2, 1.47 to 1), with a 516 um channel and 83.5 um strips. After the
tree that is 51.5% by our count and 82.6% with the macros (run r05, build
e2). The outline is fixed again from the measured cell area after routing
at RTL freeze.

RTL freeze (from commit a7d62c3): after routing, run r08 measures 46,066
standard cells in 854,651 um2 without fill (buffers, antenna diodes, tie
cells and lock-up latches included), 51.8% of the core less the macros and
82.7% with them. At 52% and 1.5 to 1 the core would be 2,624.64 x 1,750.14
um (5,468 sites by 463 rows, 4.59 mm2; die 2,644.80 x 1,772.82 um with the
present margins of 10.08 and 11.34 um). The present core, 2,600.64 x
1,769.04 um, has 0.2% more area than that; it stays, since its lower ratio
gives the channel the added height that routing needed.

Run r10 (repair to 1.0 ns of slew, with setup, hold and capacitance margins,
commit 78e4f4b) measures 866,040 um2 after routing, 52.46% of the core less
the macros: over the 52% that the outline was fixed for. Against run r09 it has
11,439 um2 more: 8,254 um2 of repair buffers and 3,347 um2 of hold buffers,
less some antenna diodes and reset-tree buffers. The item is open in
signoff/pending.

Up to run r08 the Metal5 straps of the grid were 37.8 um (ten rows) apart, so
each VSS strap lay over a VDD rail, and the core grid's VDD stacks to
TopMetal1 passed through it; the final stage cut the straps around those
stacks (flow/final_supply.tcl). From commit 78e4f4b each strap is centred on
a rail of its own supply: a VDD strap five rows up, the VSS strap nine rows
after it, at a pitch of twenty rows. The floorplan of that commit has no
Metal5 overlap between the supplies (612 in r08's), and the final stage's cut
stays as a guard.

Both utilization figures are reported by our own script. Sign-off's
utilisation_pct is the second:

============================================  ===================  ==========================
Count                                         Utilization          Core needed for 52%
============================================  ===================  ==========================
cells over core less macros (ours)            0.75 / 1.44 = 52%    4.39 mm2, macros 67% of it
cells and macros over core (OpenROAD)         3.70 / 4.39 = 84%    7.1 mm2, macros 42% of it
============================================  ===================  ==========================

We count without the macros because the specification says the macros
block Metal1 to Metal4 over most of the area. That holds only for the
smaller core, where they cover 67% of it.

* Set A is the north row, in R0, flush with the core's north edge. Set B is
  the south row, in MX, flush with the south edge. Every macro's pin edge
  faces the channel.
* The logic follows the data along the channel: west receiver, parser,
  tables and stripper at the west end, the demapper next, the writer in the
  middle, then the read mux and packer at the east end.
* Each macro column's DOUT registers and input drivers sit along its macro
  edge. The read mux is a chain of registered stages running east from
  column to column.
* Halos of 10 um surround each macro, with soft blockages where the placer
  would crowd the channel mouths.

Most cells sit in the channel. In the first floorplan it held 42,700 of
45,200 cells after the tree (run r04). We judge it at placement and global
route.

The ports are placed on three sides:

* West: the 57 s_axis ports on Metal3 across the channel's west mouth.
* East: the 126 m_axis ports on Metal3 across the east mouth.
* North: the 26 other signal ports on Metal2, over the gap between the
  first and second north macros. Metal2 to Metal4 cannot cross a macro, so
  these nets come down that gap into the channel.

Power grid
----------

* Metal1 followpins on every row.
* Metal5 horizontal straps over the whole core, crossing the macros'
  Metal4 VDD!, VDDARRAY! and VSS! pins. VDDARRAY! is on VDD.
* TopMetal1 vertical straps, which are the block's supply pins.
* TopMetal2 is left to the chip, and signals stay on Metal1 to Metal5.

64 of the 68 Metal4 ports of a macro's VDD! run only 38.8 um in from its pin
edge. A uniform Metal5 pitch can miss that band, so a VDD and VSS pair of
Metal5 straps is placed inside the band of each macro, found by query from
the macro's pins.

Static IR drop is held to 2% per rail (24 mV at 1.20 V) at the workload's
power. The block is flat, so it takes the whole 2%. No power or IR figure
exists yet.

Clock tree
----------

==================================================  ===================
Target                                              Value
==================================================  ===================
clk_core mean insertion delay, slow corner          2.7 ns
clk_div2 and clk_div4 mean insertion delay          3.2 ns
skew within a domain, macro clock pins included     0.6 ns
skew between crossing registers                     0.5 ns
sinks per leaf cluster                              8 at most
==================================================  ===================

The clk_core tree has root delay cells ahead of a balanced tree. The divided
trees start at the divider gates on that tree, one gate longer than
clk_core. The insertion delays balance the block with its neighbours on the
same root.

The two means alone put crossing registers 0.5 ns apart, which is the whole
budget. Every divided-domain register is a port or crossing register and
sits at 3.2 ns. The clk_core registers that meet them are moved to late
taps, which leaves room at the crossings. The lag of a divided register
behind its clk_core source is added to hold at those paths.

We derive one arrival window for each group of sinks (slow corner, each
arrival midway between early and late). flow/clock_targets.tcl holds the
numbers, flow/post_cts.tcl pads into them, and scripts/clock_report.tcl
checks them.

==========================  ===============  ==============================================
Group                       Window (ns)      Derivation
==========================  ===============  ==============================================
clk_div2, clk_div4 sinks    3.08 to 3.38     3.2 ns mean, 0.3 ns wide (half the domain skew)
clk_core sinks, SRAMs too   2.45 to 3.05     2.7 ns mean, 0.6 ns wide, its late end set by
                                             the late taps
late taps (crossing         2.88 to 3.05     the divided window's late end less 0.5 ns, up
clk_core registers)                          to clk_core's late end
SRAM clock pins             2.45 to 2.65     clk_core's early end (a goal that the flow
                                             does not pad yet, reported only)
==========================  ===============  ==============================================

* A late tap and a divided sink are at most 3.38 - 2.88 = 0.50 ns apart,
  which is the crossing limit, and a divided sink can never be earlier
  than a late tap.
* clk_core's window is 3.05 - 2.45 = 0.6 ns, the domain limit. Its mean
  stays near 2.7 ns because the late taps hold about 200 of 6,800 sinks.
* The SRAM clock pins at the early end would give hold margin at the SRAM
  inputs and setup margin on their outputs. The tree builder leaves them
  where it balances them (2.67 to 2.87 ns in run r10), and no tap moves
  them yet.

Each late tap is an sg13g2_buf_4 that drives at most four registers, behind
a chain of delay cells that drives only that buffer. In run r10 a single
delay cell drove seven or eight clock pins and gave 61 pins over sign-off's
150 ps at the typical corner. The chain is chosen from the shortfall.

The padding is closed loop. After the taps are placed, and again after the
repair has added its hold buffers, flow/post_cts.tcl legalizes, measures and
trims, up to eight rounds each time:

* The last clk_core root delay cell moves one step a round along a ladder
  from sg13g2_dlygate4sd3_1 to sg13g2_buf_16 until the clk_core mean is
  within 0.04 ns of 2.7 ns. That cell drives the wire to the tree's root
  buffer, so its drive sets its delay more than its type does. Delay at the
  root is common to every clk_core path, so it costs no skew.
* Each tap whose registers leave the late-tap window moves by the chain
  step that comes closest to the window's middle. A tap with an empty chain
  that is still late is removed.
* Each clk_core clock gate (the divider gates left out) whose earliest
  clock pin lies less than 0.02 ns above clk_core's window gets an
  sg13g2_buf_4 ahead of its clock input, placed at the gate, and another in
  a later round if the branch is still early. Gates are judged only in a
  round that leaves the root chain alone, since a root swap moves every
  branch. The tree builder balances gated branches against free ones
  coarsely: in run r32 three modcod-table entry gates came out at 2.450 to
  2.467 ns, one clock pin under the window by less than 0.5 ps. The margin
  covers the drift that legalizing the repair buffers brings after a trim.

In run r12 the taps were in their window after the first trim and 0.1 to
0.3 ns late after the hold buffers, whose legalization had moved them up to
100 um, and the clk_core mean drifted 0.11 ns. The second trim is there for
that.

The divided roots are fed from buffers at the root mux over long wires. The
placement estimate of run r10's tree put the clk_div4 root wire at 0.664 ns
where the extraction of the routed wire gave 0.384 ns, so the routed clk_div4
mean came out at 2.945 ns. Each divided root wire gets a repeater every
250 um (the tree builder's own spacing), so that the padding sees a wire
whose estimate holds.

The tree builder's dummy loads (563 cells, 6,632 um2 in run r13) are removed
before global routing, to keep the cell area within 52%.

The padding above works on placement estimates, and the extraction of the
routed block does not follow them evenly. Run r13 met every window at the
clock-tree stage, but its routed database, extracted, read the clk_core mean
0.09 ns earlier (2.580 ns), the inputs of the late taps 0.1 to 0.2 ns
earlier and clk_div2 0.07 ns later (3.318 ns). The ECO stage therefore
trims once more on the routed database, at the slow corner, on the
extracted parasitics (flow/eco_clock.tcl):

* It swaps the cells that the padding owns: the clk_core root chain for the
  clk_core mean, the cells from the root mux to each divider gate copy for
  the mean of that copy's sinks, and each late tap's chain for its
  registers. A swapped cell keeps its nets and their parasitics, so every
  candidate is timed on the extraction. A single swap is tried first; a
  root or copy group that no single swap improves tries pairs.
* A tap that no swap brings into its window gets a delay cell more, or
  loses the one next to its buffer.
* The changed cells are legalized with every other cell locked, the nets
  whose pins changed are routed again, and the database is extracted again
  before the next round; at most three rounds.
* The session holds the slow corner alone: with both corners loaded, the
  divided clocks' latency up to their gates mixes the corners, and the
  first trial read the clk_div2 sinks 0.78 ns early.

On run r13's routed database the first round took the clk_core mean from
2.583 to 2.768 ns, clk_div2 from 3.319 to 3.161 ns and the taps out of their
window from 68 to 14 (the rerouted root wire moved the mean 0.06 ns from
the swap's reading). In run r14 two rounds brought every group into its
window, and the own clock report on the final database, extracted at the
slow corner, read a clk_core mean of 2.690 ns, a clk_core skew of 0.574 ns,
clk_div2 and clk_div4 at 3.161 and 3.201 ns and crossing skews of 0.335 and
0.355 ns. A swap that is legalized and routed can land up to 0.07 ns from
its reading, so a tap inside its window is left alone.

The clock-tree stage then holds every register clock pin to 130 ps at the
typical corner with placement-estimate parasitics (flow/clock_slew.tcl),
which leaves 20 ps for the routed wires, and stops the flow before routing
if one is over.

Sign-off's clock figures cover only the level's own registers, so insertion
delay, skew and crossing skew are measured by our own script: at the
clock-tree stage with placement-estimate parasitics (the early warning), and
on the routed database with the extracted parasitics of the slow and the
fast corner.

Scan and clock gating
---------------------

* Every flop is scanned, in eight chains of about equal length stitched by
  location. Chain lengths follow from the flop count at synthesis.
* No chain ends on the first stage of a synchronizer.
* Lock-up latches are placed where a chain passes from one clock net to
  another (at the flow's global placement, before the tree is built). Each is
  an sg13g2_dllrq_1 with its reset tied high, open while the launching clock
  is low, so the two branches may differ by up to half a shift cycle. From
  commit 78e4f4b each stands at its launching flop, among the sinks of the
  clock net that it hangs on; in run r08 they stood at the capturing flop and
  had the worst clock-pin slews of the block. The
  chains are ordered by clock net within each slice to keep them few: 193 in
  run r07.
* Clock gates are wrappers around sg13g2_slgcp_1 with scan_en as test
  enable. They gate each context entry, the modcod table and the answer
  queue on their write enables, and the datapath stages on frame activity.
* In shift the reset synchronizers pass their ports through and the tester
  holds the resets inactive.

Flow
----

The Makefile runs ORFS stage by stage, with our own hooks, and saves a
database after each. A stage runs again only when the content of its inputs
changes.

=============  ==============================================================
Stage          Our hooks
=============  ==============================================================
synth          hierarchical synthesis from the RTL, with read_slang
floorplan      tracks, macro placement, pins from flow/carthage_dil.pins,
               taps, power grid, scan flop replacement
global_place   scan stitching with lock-up latches, then tie sharing
place          repair to 1.0 ns of slew (constraints/flow.sdc), legalization
cts            divider gates, root and divided padding, late taps, reset
               tree, repair, then the clock-pin slew check
route          dummy clock loads removed, global route with antenna diodes,
               detailed route (10 iterations)
clock_trim     clock trim on the extraction of the routed database
eco            extraction, timing report, macro output loads, antennas and
               the router's markers
final          fill, supply guard, net names, GDS
=============  ==============================================================

* The floorplan step gives every constant pin a tie cell of its own (1,941
  in run r10, 14,087 um2, 1.6% of the cell area). flow/tie_merge.tcl lets
  the loads in one 40 um square share a tie, eight at most, which is the
  Liberty's default max_fanout. On r10's placed database it kept 469 ties
  and removed 1,472 (about 10,700 um2).
* Repair works to 1.0 ns of slew, a setup margin of 0.1 ns, a hold margin
  of 0.08 ns and a capacitance margin of 25%. Run r08 without them missed
  setup by 0.41 ns and slew on 62 nets at sign-off.
* The clock trim (flow/eco_clock.tcl and flow/clock_trim.tcl, see Clock
  tree) works on the detailed router's database in a session that loads the
  slow corner alone. The ECO stage then extracts the trimmed database and
  reports setup, hold, slew, capacitance, fanout and antennas at the slow
  and fast corners, with the capacitance scaled as sign-off scales it
  (mk/corners.mk).
* An SRAM output over its 64 fF limit whose only load is a buffer gets that
  buffer moved in front of the pin, outside the macro's halo, with every
  other cell locked. In run r14 the repair at global route had left the
  buffer on macro_dout[29] 80 um from the pin (75.6 fF at sign-off's slow
  corner).
* The ECO stage then mends antennas (flow/antenna_rounds.tcl) and reroutes
  the nets that the router's checker still marks, twice at most. Each
  antenna round gives every gate pin above 80% of its antenna limit a diode
  of its own beside it, with every other cell locked, and routes the nets
  whose pins changed again; the rounds end when no pin is above 80%, after
  six at most, and the stage stops with an error if a net still breaks the
  rule, so that no such database reaches the final stage. The margin is
  there because another build routes some wires a little differently: the
  rebuild of release 1.1 (run r16) ended with one net at a ratio of 292
  against 200 after rounds that had mended only the nets over the rule. It repairs
  no timing: a timing round on the routed database made setup and slew worse
  in runs r07 and r08, because its buffers were legalized up to 500 sites
  from their nets, and timing has passed at sign-off without it since r10.

Repeatable build
----------------

Two builds of one commit must write the same database at every stage, so
that the committed views and the record stand for what ``make`` rebuilds.
The rules that the flow keeps for it:

* Every thread count is fixed in the Makefile: FLOW_THREADS (8) for every
  flow stage, which ORFS takes as NUM_CORES and the ECO stages' extraction
  sessions take too, and CHECK_THREADS (8) for our own checks, which write
  no database. The views run on one thread. A NUM_CORES given to make is
  not read.
* Our hooks visit objects in an order that follows the database: by name,
  by position with ties kept in the database's order, or in the order that
  a database query returns. An odb object's handle holds a memory address,
  so a list of handles is never sorted. flow/clock_fanout.tcl sorted its
  clock nets so up to release 1.1, and two clock-tree runs on one placed
  database inserted its buffers in different orders (runs r16 and r17).
* ``make hashes`` lists each stage's database hash with the thread count
  from the stage's log (scripts/stage_hashes.sh). Each run record gives it
  from this run on.

ECO: LLR range (release 1.3)
----------------------------

From release 1.3 every LLR lies within -15 to 15 (:doc:`interface`,
Demapping), because the decoder's input stage converts each LLR into a sign
and a 4-bit magnitude. The change is made as an ECO on release 1.2's final
database, so that rtl/, model/, tb/, tests/ and the flow's scripts stay as
released and ``make`` still rebuilds release 1.2 exactly.

Patches
~~~~~~~

eco/llr_range holds the change as patches for ``patch -p1``.
``make eco-source`` applies them to a copy of rtl/, model/, tb/, tests/ and
design.json in build/eco/llr_range/src, and writes the copy's design
description (build/eco/llr_range/design.json, scripts/eco_design.py), whose
paths name the copy.

==============  ================================================================
Patch           Change
==============  ================================================================
rtl.patch       demapper.sv: ``scaled < -15`` gives 5'h11 (-15) in place of
                ``scaled < -16`` giving 5'h10
model.patch     sat5 clamps at -15; the model test; make_cases.py adds a sixth
                frame to short_frames (below)
tb.patch        the bench reads its cases from the copy
cases.patch     every case regenerated by the patched generator, and the case
                table of tests/cases/README.txt; written by make_cases_patch.sh
==============  ================================================================

Every case changes, because every case holds LLRs at -16: 42,100 of them
over the eleven cases that read files. The bench already has twelve runs,
the most that sign-off takes, so the new frame joins short_frames rather
than a run of its own. It is a short QPSK frame at 0.79 of the nominal
amplitude with a total LLR shift of 10, and the generator checks that at
least 100 of its LLRs fall, before the clamp, in each of five groups: below
-16, at -16, at -15, at 15 and above 15.

Patch logic
~~~~~~~~~~~

Synthesis of the patched RTL is no source of cells for the database. It
gives 36,449 cells against release 1.2's 36,360, and ABC restructures every
lane's subtract, shift and clamp, so that most of the demapper's netlist
differs from release 1.2's in cells and names. Copying the changed registers'
cones would replace that logic, and its placement and wiring, in all five
lanes.

The change itself is small. Release 1.2 writes 5'h10 into a lane exactly
when ``D >>> s`` is -16 or below, because no other value in -15 to 15 has
that code and a lane that the modulation does not use is held at zero. The
patched value therefore differs from release 1.2's only in bit 0:

``bit0 = d0 | (d4 & ~(d1 | d2 | d3))``

where ``d0`` to ``d4`` are the nets on the lane's five llr_data D pins.
eco/llr_range/eco.tcl adds one sg13g2_nor3_1 and one sg13g2_a21o_1 for each
lane, feeds them from those nets and moves bit 0's D pin to the AO21's
output. The resynthesized netlist is sign-off's reference: equiv proves the
ECO's netlist against it, register by register, and rtl against the patched
RTL.

ECO stage
~~~~~~~~~

``make eco-route`` copies release 1.2's 6_final.odb and runs, in ORFS's
environment and at FLOW_THREADS:

* the edit session (eco/llr_range/eco.tcl): the fillers are taken out, the
  ten gates are created at their lane's bit-0 register and legalized with
  every other cell locked, the nets whose pins changed lose their wires and
  are routed again (incremental global route, then detailed route), the
  antenna rounds of release 1.2's ECO stage run (flow/antenna_rounds.tcl, a
  diode at every gate pin above 80% of its limit), the stage stops on any
  router marker, and each filler goes back where it was unless a new cell
  covers it; the holes left are filled with ``ECO_FILLER_N`` cells
* one timing session at the slow corner for setup and one at the fast
  corner for hold (eco/llr_range/timing.tcl), each with only its own
  Liberty and its own extraction loaded, as sign-off reads them.

``make eco-final`` then runs ORFS's final stage and GDS on the ECO's
results in build/eco/llr_range/flow. No placement, tree or full route is
made again.

Frozen and targets
~~~~~~~~~~~~~~~~~~

signoff/carthage_dil_eco.toml signs off the ECO with the same locked limits.
Its [frozen] table starts from release 1.2's 6_final.odb and keeps the
ports, pins, pin order, outline, clock tree and placement. [frozen] counts
no fillers, so the gates' sites, which fillers held, are no change to it.
The patch gives these bounds, which the configuration holds as goals:

==============  =====  ===========================================================
Figure          Bound  From
==============  =====  ===========================================================
cells_added     45     10 gates, and at most one antenna diode for each of the 35
                       nets whose pins change
cells_removed   0      no cell of release 1.2 is taken out
cells_resized   0      no cell changes its master
cells_moved     0      every start cell is locked
nets_rerouted   70     35 nets whose pins change (five a lane, d0 to d4, and the
                       two new ones), and at most one neighbour for each of them
                       that the detailed router rips up where a new pin or wire
                       meets its wires
==============  =====  ===========================================================

The first bound for nets_rerouted was 35, the changed nets alone. Run r19
rerouted 42: the detailed router also took up seven neighbours (among them
the clock leaf net clknet_5_19_0_clk_regs and a net of the reset tree) to
clear the shorts that the new pins and wires made in its first iteration.
The bound now counts them. The gates stand on 19 fillers' sites; listed as
exceptions, those failed as names that match no change, so the table has no
exception. The clock tree's cells and sinks are unchanged, so the own clock
report on the ECO's database must give release 1.2's figures within a few
picoseconds.

Fill (release 1.4)
------------------

Release 1.4 is release 1.3's final database with fill, so that the block's
GDS meets the kit's density rules on every layer that the block owns. The
chip's fill cannot reach these layers: the LEF obstructs Metal1 to Metal5
over the whole outline, and the chip never sees the block's Activ. The fill
is a stage of its own on release 1.3's database, in build/fill, and
releases 1.2 and 1.3 are built and signed off as before.

The kit's rules, and release 1.3's GDS against them (KLayout, flat and
merged, drawn and fill datatypes together; the density deck gave the same
figures):

==========  ===========  ====================  ======================
Layer       Release 1.3  Global range          800 um windows
==========  ===========  ====================  ======================
Activ       32.59%       35 to 55% (AFil.g)    25 to 65% (AFil.g2/3)
GatPoly     20.87%       at least 15%          none
Metal1      32.91%       35 to 60% (M1.j/k)    25 to 75% (M1Fil.h/k)
Metal2      27.48%       35 to 60%             25 to 75%
Metal3      31.22%       35 to 60%             25 to 75%
Metal4      33.11%       35 to 60%             25 to 75%
Metal5      8.84%        35 to 60%             25 to 75%
TopMetal1   5.84%        25 to 70% (TM1.c/d)   none
TopMetal2   0%           25 to 70% (TM2.c/d)   none
==========  ===========  ====================  ======================

The worst windows before fill were Metal2 at 18.0% and Metal4 at 20.0%,
both over the logic channel, where the macros' own metal is absent.

Activ
~~~~~

Activ is short by 113,000 um2, 2.4% of the die. Fill in the GDS may only go
where no cell lies, and the rows hold no gap: fillers cover 663,230 um2 and
logic 852,059 um2. Outside every cell and macro there are 230,649 um2: the
ring between core and die edge (95,104 um2) and the macro halos and the
channels between macros (135,546 um2). After the kit's Activ fill
keep-outs (0.42 um from Activ, 1.1 um from GatPoly and Cont, 1.0 um from
NWell edges, nBuLay and TRANS, 1.5 um from PWell:block edges) and 1.1 um
from the die edge, 182,856 um2 remain, which the kit's tile (3.4 um squares
on a 5 um pitch) covers only to 26%. That alone reaches 33.6%.

The rest comes from the rows. The kit's fillers already carry Activ (34% of
sg13g2_fill_4, 37% of sg13g2_fill_8), and sg13g2_decap_4, of the same width
as a fill_4, carries 49%. The fill stage puts a decap_4 in every four-site
slot of a fill_4 or fill_8 (82,543 slots in release 1.3), unless the decap's
Metal1 would come within 0.18 um (M1.b) of a Via1 landing, the only signal
Metal1 outside the cells, since signals run on Metal2 and up. The closest
slot lies 0.185 um from a landing, so every slot takes a decap. The decaps
add 73,000 um2 of Activ, and Metal1 goes from 32.9% to 37.5% with them.
They connect to VDD and VSS only and add about 33 uW of leakage at the
typical corner (82,543 times 396 pW).

The kit's own filler script (filler.py, which runs the kit's Activ and
GatPoly fill macro) fills only inside a seal ring, which a block has not. A
copy with the die standing for the seal ring's hole read every layer of the
die, the SRAMs' insides too, and was stopped by the machine at 44 GB after
15 minutes, with no output. fill/activ.py therefore draws the kit's tile
with the kit's keep-outs into the top cell alone, reading only the shapes
near the free area (under a minute), and fills the strips that the tile
leaves with 1.6 um squares on a 2.2 um pitch (within AFil.a1, 1.0 um, and
AFil.b, 0.42 um). GatPoly (20.9%) needs no fill.

Metal
~~~~~

Metal2 to Metal5 and TopMetal1 get fill in the database from OpenROAD's
density_fill (fill/rules.json), so that the GDS stream, sign-off's
comparison of the GDS with the database and the views carry it. Metal1
needs none once the decaps are in. density_fill has no density target: it
fills every free place with the largest shape that fits, so the sizes and
spacings set the result.

==========  ===========================  ==========  ===========
Layer       Shapes (um)                  To fill     To wires
==========  ===========================  ==========  ===========
Metal2      5x5, 2x5, 1x5, 2x2, 1x2      0.6 um      0.6 um
Metal3      5x5, 5x2, 2x2, 2x1           0.6 um      0.8 um
Metal4      5x5, 2x5, 2x2, 1x2           0.6 um      0.8 um
Metal5      5x2, 2x2                     1.2 um      1.0 um
TopMetal1   10x10, 5x10, 5x5             3.0 um      3.0 um
==========  ===========================  ==========  ===========

The kit's fill rules bound the shapes: 1 to 5 um wide on Metal1 to Metal5
(MFil.a2 and the extra rules' MnFil.a1), 0.42 um from other fill and from
metal (MnFil.b, MFil.c), and 5 to 10 um wide and 3 um from TopMetal1
(TM1Fil.a, a1, b, c). Within those bounds the spacing to wires is as large
as each layer's density allows, to keep the coupling onto signal nets
small. Metal2 is the tight layer: over the channel it carries most of the
routing, and it reaches 35% with 0.6 um to wires but not with 0.8 um. The
platform's fill.json (5x2 and 2x5 shapes at 1.2 and 1.0 um) leaves Metal1 to
Metal3 under 35% and fills TopMetal2, which is the chip's.

Clock wires keep fill 2.0 um away on every layer, because the tree's
figures lie close to their windows: clk_core's skew is 0.529 ns against
0.6, and its insertion delay 2.719 ns against 2.7 ns. density_fill has no
spacing by net, so each clock wire, grown by the difference, becomes a
shape of a temporary special net that the fill must clear, which is
destroyed before the database is written. The 2 um keep-out costs Metal2
about 1.3 points of density.

TopMetal1 and TopMetal2
~~~~~~~~~~~~~~~~~~~~~~~

The block fills TopMetal1 between its straps. The layer carries the block's
grid and no signal of the chip, and its density rule (TM1.c, at least 25%)
is global, so the block meets it itself rather than leave the chip to fill
over it. The LEF therefore obstructs TopMetal1 between the straps, with the
layer's spacing around each strap, and the chip connects to the straps from
TopMetal2 only. TopMetal2 belongs to the chip (specification, Targets): the
block draws nothing on it, and the chip's fill must bring it to 25 to 70%
over the block as elsewhere. TM2.c is the one rule that stays open in the
block's density run.

Fill stage
~~~~~~~~~~

``make fill-route`` copies release 1.3's 6_final.odb into build/fill/flow
and runs fill/fill.tcl in ORFS's environment at FLOW_THREADS: the decaps,
the clock keep-out, density_fill, and then the router's checker with every
fill shape as an obstruction on its layer, since the checker reads no fill
shape itself. ``make fill-final`` runs ORFS's final stage and GDS, and
fill/activ.py, which flattens the stream's metal fill cell into the top cell
and adds the Activ fill there, writes 6_final.gds.

The extractor reads no fill shape either. The views' extraction
(scripts/abstract/extract.tcl) therefore turns each fill shape of a database
into a wire of a special ground net for the session alone, so that the
views' SPEF, the Liberty abstracts, the own clock report and ``make
fill-timing`` (fill/timing.tcl, the worst setup at the slow corner and hold
at the fast one in each mode) hold the fill as grounded metal. Sign-off's
own extraction does not see the fill (see the run record).

Frozen and targets
~~~~~~~~~~~~~~~~~~

signoff/carthage_dil_fill.toml signs off release 1.4 with the same locked
limits, and signoff/carthage_dil_density.toml runs the same checks with the
kit's density rules. Both include signoff/release_1_4.toml. Its [frozen]
table starts from release 1.3's 6_final.odb and keeps the netlist,
placement, clock tree, ports, pins, pin order and outline. [frozen] counts
no decap, as it counts no filler (both are the kit's CORE SPACER cells), so
the table has no exception: listed under except, the decaps failed as names
that match no change (run r21). The goals:

==============  =====  ==========================================================
Figure          Bound  From
==============  =====  ==========================================================
cells_added     0      decaps take fillers' sites and are not counted
cells_removed   0      fillers are not counted
cells_resized   0      no cell changes its master
cells_moved     0      no cell moves
nets_rerouted   1      the fill, which [frozen] counts as one rerouted net (the
                       database with its fill removed gives 0); no net's wires
                       change
==============  =====  ==========================================================

Spare cells (release 1.5)
-------------------------

Release 1.4 holds no spare cell: every free site is a decap or a filler, so
a logic fix after tape-out would need every mask again. Release 1.5 is
release 1.3's final database with spare gates and flops in sites that it
leaves to fillers, then release 1.4's fill stage on top. A later fix can
then change the metal and via masks alone, with [frozen] keeping
base_layers. Releases 1.2, 1.3 and 1.4 are built and signed off as before.

Area
~~~~

The specification fixes the outline at RTL freeze for die cost, at a
utilization of 52% (Targets: "Utilization 52% ... fixed at RTL freeze for
die cost"), counted as standard-cell area over the core less the macros.
Fillers and decaps hold free sites and do not count. The spares do:

* the core less the macros is 1,650,834 um2, so 52% is 858,434 um2 of
  cells;
* release 1.4's cells (release 1.3's, since the fill adds only fillers and
  decaps) cover 852,059 um2, 51.61%;
* so the spares and their ties may add 6,375 um2 at most.

The first version of the stage (runs r23 and r24) put 10 spares and 3 ties
in each of 62 clusters, 620 spares and 186 ties, 1.4% of the logic cells,
near the 1.5% first planned. They added 12,156 um2 and took release 1.5 to
52.35%, and the own floorplan check failed it. About 1.5% of the logic in
spares does not fit in this outline at 52%, and the specification rules. The
stage was therefore cut down to the budget above, and the mix, count and
reach below are derived from it. The set now in place adds 6,257.9 um2
(run r25), 51.99%.

Mix
~~~

A late fix in this block is most likely a gate or two in a clk_core path.
The LLR range ECO (release 1.3) needed NOR3 and A21O gates. A small state
fix needs a flop of the design's own kind, sg13g2_sdfrbpq_1, a scan flop
with reset (63.5 um2, the largest spare by far).

Every cluster holds the three kinds from which any function can be built,
an inverter, a NAND2 and a NOR2 (29.0 um2). The rest is shared out between
two cluster kinds, which alternate over the grid like a chessboard's
squares, so that every cell has both kinds near it:

=========================  ===========  ===========  ===========  ========
Kind                       Cluster A    Cluster B    Cluster AB   Cluster C
=========================  ===========  ===========  ===========  ========
inverter                   inv_2        inv_2        inv_2        inv_2
NAND2, NOR2                nand2_2,     nand2_2,     nand2_2,     nand2_2,
                           nor2_2       nor2_2       nor2_2       nor2_2
scan flop with reset       sdfrbpq_1                 sdfrbpq_1
2-to-1 mux                              mux2_2       mux2_2
NOR3, A21O                              nor3_2,      nor3_2,
                                        a21o_2       a21o_2
ties (tiehi, tielo)        1, 1         1, 1         1, 2         1, 1
area (um2)                 107.0        94.3         165.1        43.5
=========================  ===========  ===========  ===========  ========

The grid's 57 clusters alternate A and B (29 A, 28 B). The clusters off
the grid (Spread, below) are: in the gap between the north macros, AB at
both ends and B in the middle, since those three stand 200 to 290 um apart
in a line and a single kind would be far from half the gap; in the two
dense pockets, C, since they were added for the near reach alone.

In all, 62 clusters with 310 spares (31 flops, 31 each of MUX2, NOR3 and
A21O, 62 each of inverter, NAND2 and NOR2) and 126 ties: 6,257.9 um2, 0.7%
of release 1.3's 44,418 logic cells (standard cells other than fillers and
antenna diodes; the block has no tap cells).

The kinds that the budget leaves out are each one or two spares of a
single cluster away:

* a buffer is two inverters, or a NAND2 with one input left high;
* AND2 and OR2 are an A21O with one input pair left as tied (A1 high for
  OR2, B1 low for AND2), or a MUX2 with a data pin tied;
* AOI21 and OAI21 are an A21O and an inverter, or NAND2 and NOR2 pairs;
* XOR2 and XNOR2 are a MUX2 and an inverter (S on one signal, the other on
  A0 and, inverted, on A1).

The gates are two-drive cells, so that a spare can drive a wire across its
reach (next section).

Reach
~~~~~

The reach comes from what a fix path can spend in wire at the slow corner
(1.08 V, 125 C):

* Worst slack: release 1.4's worst func setup slack with the fill is
  +0.394 ns (run r22, fill-timing).
* The spare's own delay: a two-drive spare gate at 0.17 ns input slew and a
  light load takes 0.07 to 0.21 ns in the slow Liberty.
* So a fix put into the block's worst path can spend about 0.2 ns in wire.
* Cost of the wire: the flow's estimate is 0.173 fF/um (platform setRC).
  A one-drive cell of the design (4.5 ns/pF) driving the wire to the spare
  spends 0.78 ps/um. The two-drive spare (2.3 ns/pF) driving the wire back
  spends 0.39 ps/um. There and back, that is 1.17 ps/um of reach.
* The wire's own RC is small: 170 um of wire is 0.35 kohm and 29 fF, so
  about 5 ps.
* So 0.2 ns / 1.17 ps/um = 170 um. The near reach is 170 um (Manhattan,
  between cell centres).

Most of the block has far more slack than its worst path. Release 1.3's
routed database, timed at the slow corner with the flow's extraction (an
estimate, run r25), has 42,264 logic cells with a timed output. Their worst
setup slack is 0.41 ns, and only 18 of them (0.04%, the SRAM read path) have
less than 0.8 ns; 44 have less than 1.0 ns.

* The kinds that every cluster holds must lie within the near reach of
  every logic cell, so that even the worst path has an inverter, a NAND2
  and a NOR2 to hand.
* The kinds that one cluster kind holds (MUX2, NOR3, A21O) must lie within
  the far reach of 300 um. There and back that spends 0.35 ns in wire,
  with the gate 0.56 ns: every logic cell but those 18 has that slack.
* A spare flop ends one path and starts the next, so each of those paths
  crosses the distance once. The path into D spends 0.78 ps/um and the
  path out of Q (sg13g2_sdfrbpq_1, 4.4 ns/pF) 0.76 ps/um: at 300 um, about
  0.23 ns each. The flop reach is 300 um too.

The far reach follows from the chessboard: every point of the channel lies
within 154 um of the centres of both cluster kinds (68.4 + 85.9 um from
the corner of a grid cell), and a spare may stand up to 90 um (gates) or
160 um (flops) from its centre (Spread, below). That bounds the distance
at 245 um for gates and 315 um for flops. Flops find sites near their
centres in most clusters, so 300 um was set for both before the run; run
r25 measured 281.5 um at worst.

spare/spare.tcl checks every logic cell of release 1.3 against each role of
the plan, on the spares' actual places, and fails if any cell misses. It
also reports the worst distance to each kind. Run r25: inverter 157.0,
NAND2 168.7, NOR2 161.9 um (near reach 170); MUX2 251.4, NOR3 265.7, A21O
246.8, flop 281.5 um (far reach 300); no logic cell beyond a reach.

Spread
~~~~~~

All release 1.3's logic lies in the channel between the macro rows,
including its west and east ends beside the macros. Only a few cells lie in
the gap between the first two north macros. The grid splits the channel
(2,600.64 x 515.64 um) into 3 rows and 19 columns of 136.9 x 171.9 um, with
a cluster centre at the middle of each cell. The farthest point of a cell is
then 68.4 + 85.9 = 154.3 um from its centre. That leaves about 15 um for
the cluster itself. Fewer rows or columns leave the channel's edges out of
reach: two rows alone put the edges 129 um away, before any column spacing.

The channel is not evenly full. Counted in the same grid, the free sites of
release 1.3 cover 9 to 53% of each cell, and a flop needs 35 free sites in
one row, which some cells lack altogether. The nearest run that long lies up
to 102 um from a grid centre (at r2c02, run r23). The spares are therefore
placed in three passes: first every flop (in the clusters that hold one),
then every gate, widest first, then the ties. Each spare takes the usable site nearest its
cluster's centre:

* gates within 30 um, else within 60 and then 90 um;
* flops within 30 um, else within 160 um.

The reach check above is then made on the spares' actual places.

Trials on release 1.3's placement (run r23) set the clusters off the grid:

* Three clusters cover the logic in the gap between the first two north
  macro columns (x about 890 to 906 um, up to 625 um north of the channel:
  flops, buffers and ties). They stand on the gap's centre line at
  y = 1,240, 1,530 and 1,730 um, and may spread 40 um, since the gap's
  rows are about 20 um wide.
* The grid alone left 80 cells in two dense pockets beyond the reach: the
  channel's east end (x above 2,550 um, y 800 to 1,000 um) and x 250 to
  450, y 950 to 1,100 um. Their nearest gates stood 171 to 191 um away,
  since the grid's clusters there found free sites only far from their
  centres.
* Two more clusters, placed before the grid's, stand in those pockets:
  x0 at (410, 1,040) and x1 at (2,595, 900).

Run r23 set these five clusters with the first version's mix, in which
every cluster held every role; Mix (above) gives their kinds now.

Sites and ties
~~~~~~~~~~~~~~

Spares use only sites that release 1.3 left as fillers. No cell of release
1.3 moves, is resized or goes. A site is usable under two conditions:

* the spare's Metal1 keeps 0.18 um (M1.b) from every Via1 landing and
  Metal1 wire, as the fill stage's decaps do;
* no Metal2 of another net comes within Metal2's spacing of any tied input
  or tie output, with the pin grown by half a Metal2 wire sideways and
  0.3 um along the track, so that the router can reach the pin at any of
  its access points without touching another net.

A first version asked only for one clear Metal2 track over each pin. The
scratch route then took other access points and left 71 shorts and spacing
faults with held nets (run r23). Where no site within a spare's last search
limit meets the stricter rule, it takes one clear track over each pin (one
spare, spare_g1_dff, in run r23; none in run r25, where the gap's middle
cluster holds no flop).

The fillers of each run of free sites that a spare took are placed again
around it.

Each input is tied through its own cluster's tie cells. A fix frees an
input by cutting metal alone. The Liberty's default fanout limit of 8 (as
in flow/tie_merge.tcl) sets how many ties a cluster needs:

* the high inputs are the NAND2's, the A21O's A1 and A2 and the MUX2's
  data pins, so that a fix that takes one input of a NAND2 finds the other
  already at its non-controlling value;
* every other input is tied low, the NOR2's and NOR3's among them (low is
  their non-controlling value) and the flop's RESET_B, so each spare flop
  is held in reset with Q at 0;
* so a cluster A has 8 inputs low and 2 high, B 8 and 6, AB 13 and 6, C 3
  and 2 (744 inputs in all);
* each cluster has one sg13g2_tiehi and one sg13g2_tielo, and AB a second
  tielo (126 ties);
* each tie holds the eight inputs nearest to it, or fewer.

Outputs stay unconnected. Spares, ties and tie nets are named
``spare_<cluster>_<kind>``, ``spare_<cluster>_tielo<n>`` (or ``tiehi``) and
``spare_<cluster>_lo<n>`` (or ``hi``). They are locked and marked
dont_touch, so that no repair moves or uses them.

Spare flops
~~~~~~~~~~~

The flops' clock pins are tied low, not put on clk_core's leaves. On the
tree, each flop would move its leaf's figures, and the leaf nets' wiring
would change, which the stage must not do. Tied, they leave release 1.3's
tree untouched. [frozen]'s clock_tree item still counts each added flop as
a change to the tree (run r23), so release_1_5.toml lists the 31
``spare_*_dff``
under except, with that reason.

A fix that uses one connects its CLK pin to a leaf net by metal. What that
costs:

* The leaves are sg13g2_buf_16 (1,254 of them) and sg13g2_buf_4 (73), with
  eight sinks at most.
* A leaf must therefore have fewer than eight sinks to take the flop within
  the fanout limit.
* Added load: 2.7 fF of clock pin and up to 170 um of clock wire at 0.145
  fF/um, about 27 fF in all.
* On a buf_16 leaf (0.27 ns/pF at the slow corner) that delays the leaf's
  sinks by about 7 ps, and the far flop by about 5 ps more through the
  wire. On a buf_4 leaf (1.1 ns/pF) the delay is about 30 ps.
* The leaf's slew rises in proportion. Against clk_core's skew of 0.531 ns
  (target 0.6 ns), a buf_16 leaf has room for it.

The spare flops stay out of the scan chains. Their SE and SI are tied low,
and the chains and the shift simulation are release 1.3's. A fix that uses
a spare flop puts an unscanned flop into the design. Its D cone is then not
observed in scan test and its Q is not controlled. To keep coverage, the
fix can stitch it in by metal: cut the chain between two scan flops within
reach, route the first one's Q to the spare's SI and the spare's Q on to the
second, and connect its SE to scan_en.

Routing the ties alone
~~~~~~~~~~~~~~~~~~~~~~

In release 1.3 the ECO's detailed router also rerouted seven neighbours, the
clock leaf net clknet_5_19_0_clk_regs among them. This stage uses the
technique of sign-off's closing notes for held nets instead:

* spare/spare.tcl writes the spared database.
* In memory, it then turns every other net's wires into special wires of
  the same shapes and vias (spare/held.tcl), with metal fill, where there
  is any, as a special net of its own. It writes that as a scratch DEF.
* spare/route.tcl reads the DEF into a fresh session, whose routers treat
  special wiring as fixed. It routes the tie nets (global route with the
  flow's layer adjustments, then ten detailed iterations) and must leave no
  marker.
* spare/splice.tcl copies each tie net's wiring into the spared database,
  path by path and via by via, and runs the router's checker on the whole
  design.

spare/wires.tcl writes every net's wiring, opcode by opcode, for release
1.3's database and the spliced one. spare/compare_wires.py fails on any net
of release 1.3 whose wiring changed, on any missing net, and on any new net
that is not a tie net. The same comparison runs on release 1.5's final
database.

Targets
~~~~~~~

signoff/carthage_dil_spare.toml signs off release 1.5 with the same locked
limits, and signoff/carthage_dil_spare_density.toml runs the same checks
with the kit's density rules. Both include signoff/release_1_5.toml. Its
[frozen] table starts from release 1.3's final database and keeps
placement, clock tree (the spare flops excepted, see Spare flops), ports,
pins, pin order and outline. The netlist is not kept, since the spares are
new cells. The goals, stated in signoff/release_1_5.toml before run r25
built the present set:

==============  =====  ==========================================================
Figure          Bound  From
==============  =====  ==========================================================
cells_added     436    310 spares and 126 ties (Mix)
cells_removed   0      only fillers, which are not counted, give up sites
cells_resized   0      no cell changes its master
cells_moved     0      no cell moves
nets_rerouted   127    the 126 tie nets, and the fill, which [frozen] counts as
                       one net; no other net's wires change
==============  =====  ==========================================================

ECO: gap flag (release 1.6)
---------------------------

From release 1.6, east TUSER bit 2 (``gap``) is 1 on the first beat of the
first frame after an overlap drop (:doc:`interface`, East TUSER), so that the
decoder learns of a missed frame without reading counter 2. The change is a
metal-only ECO on release 1.5's final database, made of its spare cells, so
that release 1.6's base masks are release 1.5's.

Patches
~~~~~~~

eco/gap holds the change as patches, applied by ``make gap-source`` on top of
release 1.3's (eco/llr_range) to a copy in build/eco/gap/src, with the
copy's design description in build/eco/gap/design.json.

==============  ================================================================
Patch           Change
==============  ================================================================
rtl.patch       frame_scheduler.sv: ``gap_pending``, set by an overlap drop and
                cleared in the slot that sends a first beat, and
                ``stage_gap = send_first & gap_pending``; read_packer.sv puts
                ``stage_gap`` into bit 2 of the staging register; carthage_dil.sv
                connects the two
model.patch     the model computes ``gap``; the model test; the case generator
tb.patch        the bench compares bit 2 with the model, with cover points
cases.patch     every case regenerated by the patched generator
==============  ================================================================

Patch logic
~~~~~~~~~~~

The synthesis of the patched RTL (``make gap-synth``) gives the change three
registers and four gates:

* ``gap_pending``, an sg13g2_dfrbpq_1 on clk_core with core_rst_n on its
  reset, D = ``done_overlap | gap_pending & ~send_first`` (an o21ai_1 and a
  nand2_1)
* ``stage_user[2]``, on clk_core with a synchronous clear like the other
  staging bits, D = ``~rst & (~stage_load & stage_user[2] | stage_gap)``
  (an a22oi_1 and a nor2_1), with ``stage_gap`` a nor2b_1
* ``m_axis_tuser[2]`` on clk_div4, D = ``east_rst_n & beat_user[2]`` (a
  nand2_1 and an inv_1).

Release 1.2's synthesis already has the port flop and its two gates, with
``beat_user[2]`` on a tie cell (u_packer/u_east/_517_ and _518_, the same
names in both netlists). The port bit therefore needs only the tie's pin moved
to the new staging bit. The other two registers and their gates come from
spares.

Spare mapping
~~~~~~~~~~~~~

eco/gap/mapping.json gives the mapping, written before the first layout run
and chosen with spare/nearest.py. eco/gap/eco.tcl reads it, checks that
each spare is unused, and fails on a net that would exceed the fanout limit
of 8.

=================  =======================  ==========================================================
Spare              Function                 Pins
=================  =======================  ==========================================================
spare_r2c16_dff    ``gap_pending``          CLK clknet_leaf_168_clk_regs (4 sinks), RESET_B
                                            reset_tree_927_net (core reset, 7 loads), D from r2c15
spare_r2c15_a21o   next ``gap_pending``     ``gap_pending & ~send_first | done_overlap``; ~send_first
                                            from u_scheduler/net3425, the buffered copy that has room
spare_r2c17_mux2   ``stage_gap``            S stage_first, A0 its cluster's low tie, A1 ``gap_pending``
spare_r2c17_a21o   load value               ``~stage_load & stage_user[2] | stage_gap``; ~stage_load
                                            from u_packer/net3436
spare_r2c18_inv    inverted load value
spare_r2c18_nor2   synchronous clear        ``~(~core_rst_n | ~load)``; ~core_rst_n from
                                            u_packer/_2412_, as the other staging bits take it
spare_r2c18_dff    ``stage_user[2]``        CLK u_packer/late_tap_net7720 (4 sinks), the late tap of
                                            stage_user[14], [20], [22] and [23]; RESET_B its
                                            cluster's high tie
=================  =======================  ==========================================================

The flops keep the RTL's resets: ``gap_pending`` clears asynchronously with
the scheduler's registers, and ``stage_user[2]`` synchronously through its D
pin, with RESET_B high. ``stage_gap`` needs no term for answers or for
``stage_load``, since ``send_first`` implies both that the slot is open and
that no answer is sent.

Each used flop goes into a scan chain between two flops on its own clock
net, so that no lock-up latch is needed. ``gap_pending`` stands between
u_scheduler/waiting_descriptor[16] and [17] on clknet_leaf_168_clk_regs, and
``stage_user[2]`` between stage_user[23] and [14] on late_tap_net7720. Each
SE pin goes to a buffered scan_en net with room for one more load (net7441,
u_packer/net7603). The two chains grow by one flop each.

Paths
~~~~~

* ``done_overlap`` to ``gap_pending``: about 350 um from the scheduler's
  drop decode to r2c16, through r2c15, in a clk_core cycle of 11.4 ns.
* ``gap_pending`` and ``stage_first`` to ``stage_user[2]``: about 300 um
  through r2c17 and r2c18.
* ``stage_user[2]`` to ``m_axis_tuser[2]``: the clk_core to clk_div4
  crossing, about 100 um from r2c18 to the port flop through the existing
  nand2 and inverter. The other staging bits needed two
  sg13g2_dlygate4sd3_1 each for hold at the fast corner, where the divided
  clocks arrive later. This bit is launched from the late tap as they are,
  and its hold slack is read from the ECO stage's fast-corner timing before
  anything else is changed. A miss is mended with spare inverter pairs on the
  path. Run r28 read +0.128 ns there at the fast corner, so no delay was
  added.

Clock cost
~~~~~~~~~~

Each used flop adds about 2.7 fF of clock pin and up to 40 um of wire, since
both flops stand within 15 um of a sink of their leaf. On the buf_16 leaf
clknet_leaf_168_clk_regs that is about 3 ps at the slow corner, and on the
buf_4 late tap about 10 ps (Spare flops gives the method). ``make
gap-leaf-cost`` measures both against release 1.5 with the views' SPEF: the
old sinks moved by +1.0 to +1.6 ps and +13.2 to +13.5 ps at the slow corner
(run r29). The late tap's cost is a third above the estimate.

ECO stage
~~~~~~~~~

``make gap-route`` copies release 1.5's 6_final.odb and runs, at
GAP_THREADS:

* the edit (eco/gap/eco.tcl), which also removes the metal fill within 15
  um of the box around each changed net's pins, as the rehearsal does
* the changed nets routed alone with every other net held (spare/held.tcl,
  route.tcl, splice.tcl), in up to three rounds that free a held neighbour
  named by a router marker (spare/free_nets.py)
* the fill fitted again in the cleared windows (eco/gap/refill.tcl):
  density_fill with fill/rules.json and the clock keep-out of fill/fill.tcl,
  the fill next to each window held as keep-out, and the router's check with
  every fill shape as an obstruction.

``make gap-timing`` then reads the new paths at each corner in a session of
its own (eco/gap/timing.tcl), and ``make gap-final`` runs ORFS's final stage
and GDS and fill/activ.py, as for release 1.5.

Frozen and targets
~~~~~~~~~~~~~~~~~~

signoff/carthage_dil_gap.toml signs off release 1.6, and
signoff/carthage_dil_gap_density.toml runs the kit's density rules on it.
Both include signoff/release_1_6.toml, whose files are the ECO's database and
GDS and the resynthesis of the patched RTL. [frozen] starts from release
1.5's final database and keeps base_layers, ports, pins, pin order and
outline. The goals, stated before the first layout run:

==============  =====  ==========================================================
Figure          Bound  From
==============  =====  ==========================================================
cells_added     0      spares only
cells_removed   0      no cell is taken out
cells_resized   0      no cell changes its master
cells_moved     0      no cell moves
nets_rerouted   55     27 nets whose pins change (7 new, 12 existing that gain
                       or lose a pin, 6 spare tie nets, and the two ties left
                       with one pin, which lose their wires), the fill, which
                       [frozen] counts as one net, and at most one neighbour
                       for each changed net that a router marker frees
==============  =====  ==========================================================

Run r28 met every goal: no cell added, removed, resized or moved, and 28
nets rerouted, the 27 changed nets and the fill, since the first routing
round left no marker and freed no neighbour.

Power (release 1.7)
-------------------

Release 1.6 is signed off at 43.78 mW, at the typical corner on the bench's
workload run (run r28). Release 1.7 rebuilds the same function from
synthesis, with the same outline, pins and pin order, to reach at most
39.4 mW (10% less) on the same workload. Every other target stays as it is.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

scripts/power_table.tcl splits sign-off's figure by group, unit and cell
(``make power-table``, run r30):

=============================================  =======  ======  =====
Group                                          Cells    mW      %
=============================================  =======  ======  =====
Clock tree buffers, inverters and delay cells  1,860    16.43   37.5
Clock gates and divider flops                  97       0.19    0.4
Register clock pins                            6,985    13.49   30.8
Registers, data                                         4.83    11.0
Combinational logic                            135,808  5.28    12.1
Repair buffers (hold, fanout, wire)            6,852    2.45    5.6
SRAM macros                                    6        1.05    2.4
Leakage                                                 0.05    0.1
=============================================  =======  ======  =====

The cell count of the logic group includes fillers and decaps, which draw
nothing. These are the findings:

* The tree builder drives every leaf and level with sg13g2_buf_16. The 575
  leaf buffers draw 9.00 mW and the 1,008 upper buffers 5.87 mW, mostly
  the buffers' own internal power. A leaf drives at most eight clock pins.
* The 3,422 clk_core registers without a functional clock gate draw
  12.86 mW at their clock pins. The 3,339 behind one draw 0.43 mW, because
  their gates are open in under 7% of cycles (the packer's stage gate, at
  25%, is the busiest).
* The SRAMs are enabled only when they are accessed. Each normal frame
  makes 5,407 reads and 5,407 writes, against the 5,400 of each that the
  data flow needs, so their 1.05 mW offers nothing to recover.
* The 2.7 ns clk_core insertion delay comes from the builder's own levels,
  which place repeaters every 250 um, together with 51 latency buffers on
  the macro branch (0.94 mW). The root chain holds two delay cells.

Change 1: leaf drivers
~~~~~~~~~~~~~~~~~~~~~~

flow/clock_leaves.tcl runs as the clock tree's hook, ahead of post_cts.tcl.

* Each leaf buffer takes the smallest of sg13g2_buf_4, _8 and _16 that
  keeps its clock pins under 0.12 ns at the slow corner.
* Each buffer of the level above the leaves takes the smaller of
  sg13g2_buf_8 and _16 that keeps its leaf inputs under 0.15 ns.

We estimated the saving by swapping the cells in release 1.6's own database,
with its parasitics and activity unchanged. Leaves of buf_8 gave 40.04 mW,
leaves of buf_4 gave 38.04 mW, and leaves of buf_4 with buf_8 one level up
gave 37.09 mW, 6.7 mW below release 1.6.

The post_cts.tcl tree hooks then pad and trim the means as before, so
insertion delay, windows and skew are held to the same targets and checked
by the clock report. Their root tolerance rises from 0.04 to 0.05 ns in this
configuration alone. With these leaves the ladder's neighbours put the mean
0.042 ns under and 0.047 ns over 2.70 ns, and the trim would alternate
between them without settling.

Cell area falls by about 35,000 um2, which leaves more room for spares under
52%. Routing sees smaller cells on the same nets.

A first try gave the tree builder a buffer list of sg13g2_buf_4 and _8 for
the whole tree. It put the SRAM clock pins at 2.63 to 3.34 ns, outside
their 2.45 to 2.65 ns window, with clk_core skew at 0.80 ns and a clk_div2
crossing at -0.515 ns. We dropped it.

Result of change 1
~~~~~~~~~~~~~~~~~~

Run r31 built release 1.7 with change 1. Sign-off's power check reads
37.37 mW, 14.6% under release 1.6's 43.78 mW, and the tree falls from 16.43
to 10.12 mW. Setup gains 0.36 ns at the slow corner. Two results are not yet
acceptable, so release 1.7 does not replace release 1.6:

* Hold at the fast corner falls from +0.0347 to +0.0320 ns (+0.0084 ns with
  the fill in the views' extraction, against +0.0325).
* The routed clock report leaves 17 clk_core pins outside the plan's window
  (the earliest at 2.441 ns). One clk_div2 pin is at 3.437 ns, and 54
  late-tap registers arrive before 2.88 ns. Insertion means, skew and
  crossing skew stay within the specification.

The next run keeps change 1 and mends these two in the tree and the routed
ECO stage, before any change aimed at power.

Next causes
~~~~~~~~~~~

If a later change has to give back power, the next attempt goes after the ungated
registers' clock pins (12.86 mW): clock gates on register banks whose
enables the workload shows idle, as an RTL patch in eco/ with the table's
figure as its reason. The slow transitions that r30 lists (1,659 pins over
the flow's 1.0 ns, mostly on four inverters of the demapper's merge
network) come after that.

Verification
------------

The specification (:doc:`interface`) and a Python reference model come
before the RTL. The model gives the east output and the latency of any west
stream. A self-checking SystemVerilog testbench is written from the
specification, independently of the RTL. Its runs cover:

* every modulation with short frames, normal and medium frames, a pilot-on
  normal 32APSK frame and a VL-SNR spread frame
* the sustained workload (workload run), with back-to-back normal 32APSK
  frames at the full line rate, which prints FIGURE msym_per_s
* configuration and answers up to a full queue, with a ninth request
* each reset alone in mid-traffic, with a beat or answer in the first cycle
  after it ends (reset runs, reset_div4 among them)
* sync_strobe (strobe run), and in every run a check of the divider phase
  against an independent divider
* every drop case (descriptor run), medium then short 32APSK, and normal
  then dummy then short 32APSK.

Every run checks the latency of 24 cycles from ``E`` on every frame, with
frames ending on both clk_div4 phases, and prints FIGURE latency_cycles (its
largest count from ``C``). The specification's goals are at least 80 Msym/s
and at most 28 cycles.

A twelfth run clocks the block from scan_clk with test_mode high and checks
the phase outputs against the divider.

Sign-off is the ``signoff`` command with signoff/carthage_dil.toml. CI runs
``signoff run --only lock,design,bench,coverage,mutants``, the four-state
check, the flow through global placement with the floorplan check,
``signoff run --early`` on the placed database, and the scan shift check.
For release 1.3 it also applies the ECO's patches, runs the patched model's
tests and ``signoff run signoff/carthage_dil_eco.toml --only
lock,design,bench,mutants,faults`` on the patched copy. For release 1.6 it
does the same with eco/gap's patches and signoff/carthage_dil_gap.toml, and
runs the tests of the gap ECO's own scripts (``make gap-tools-test``).

At commit 59fddf4 all twelve runs pass, coverage is 99.2% of lines and
98.4% of branches, and 26 of 30 mutants over all modules and 18 of 20 in
control logic are caught. The survivors, each of which we tried to reach
with a test at the ports:

* ``read_packer.sv``, bit 1 of ``fill`` inverted in ``fill <= 18``. The
  fill level is always even (it moves by 6, 12 or 20), so the inverted bit
  never crosses 18.
* ``status_counters.sv``, bit 14 of counter 4 stuck at 0. It needs 16,384
  east drops, which no short run produces.
* ``back_frame_size.sv``, the writer's medium column length for pi/2-BPSK
  and QPSK. Those frames have one column, and the writer reloads its address
  before it would use that value.
* ``deint_writer.sv``, accumulator slot 2 without reset. Every group
  writes slot 2 before it can be read.
* ``read_packer.sv``, bit 7 of the column count minus 5 stuck at 0. The
  count is used only for padded frames (short 16APSK), where that bit is
  already 0.
* ``config_parser.sv``, ``answer_valid`` without reset. It takes 0 on the
  first clock edge in reset, while the answer queue is still held in
  reset.
* A writer that ignores ``frame_abort`` (drawn earlier, not in the present
  draw) also survives the abort cases, because the next frame start clears
  or overwrites everything that the abort would.

Our own scripts cover what the command does not:

* scan shift simulation through every chain
* a short four-state Icarus run in which no control output is unknown after
  reset
* insertion delay, skew and crossing skew, at the clock-tree stage with
  placement estimates and on the routed database with extracted
  parasitics at the slow and fast corners
* utilization (both counts), aspect ratio and pin sides
* the acceptance latency of short QPSK, 8PSK, 16APSK and 32APSK frames and
  a normal 32APSK frame, on the RTL and on the final netlist
* the hand-off views: the LEF's pins against the pin order file, the
  hand-off SDC against each mode's own, and the Liberty abstract's port
  timing against the block's
* a CI check of the placed design and flow settings against the floorplan
  and scan targets (utilization, keep-outs, pin sides, macro orientation,
  chains, routing layers).

The block is one level, so no timing across a hierarchy is needed.
