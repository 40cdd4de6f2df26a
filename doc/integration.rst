Carthage-DIL integration notes
==============================

Carthage-DIL sits between the header decoder on its west side and the
LDPC/BCH decoder on its east side. It is one flat hard block in IHP SG13G2
with six 2048x64 SRAM macros inside, clocked from the chip's clk_core at
87.5 MHz. It makes its own clk_div2 and clk_div4 from clk_core and keeps
them in phase with its neighbours through sync_strobe. This note gives what
the chip needs to place, connect, power and time the block. Every rule seen
at the ports is in :doc:`interface`, and the sizes behind the figures are
derived in :doc:`plan`.

Release 1.2 is run r18, built twice by ``make`` from clean checkouts of one
commit with the same database at every stage; release 1.1 was run r15's and
release 1.0 run r13's. Release 1.3 is release 1.2's database with the LLR
range ECO, release 1.4 is release 1.3's database with fill, release 1.5 is
release 1.3's database with spare cells and the same fill, and release 1.6
is release 1.5's database with the gap ECO in spare cells. Release 1.8 is
release 1.6's function with two repairs, laid out again (see below). Each figure below names its run and source (the records are in
runs/). :doc:`releases` gives each release's sign-off runs, verdict and
known weaknesses.

Release 1.8
-----------

Release 1.8 is the release to take. It is release 1.6's function with two
repairs, laid out again from synthesis (run r32) and from the tree stage
(run r33, tag v1.8), then given release 1.5's spare stage and release 1.4's
fill (:doc:`releases`, Release 1.8). The views in views/labels are run
r33's. Against
release 1.6 the chip must know the following:

* 16APSK and 32APSK symbols are demapped with the labels of EN 302 307-1
  (:doc:`interface`, Demapping). The decoder gets the standard's LLRs on
  every 16APSK and 32APSK frame. pi/2-BPSK, QPSK and 8PSK are unchanged.
* When rst_core_n falls, the west port captures no beat from the clk_core
  edge at which the logic behind it enters reset (:doc:`interface`,
  Resets). Release is unchanged. Nothing else at the ports changes: latency,
  throughput, counters, answers and TUSER are release 1.6's.
* The outline, pins and pin order are release 1.6's (sign-off's [frozen]
  table against release 1.6's committed LEF). The LEF in views/labels
  equals release 1.6's byte for byte.
* It is a new placement, so every base mask is new.
* The Liberty views are new (views/labels) and pass check-abstract. The
  clk_core insertion delay on the routed database is 2.693 ns (release
  1.6: 2.729 ns). Power on the workload is 43.82 mW and the static drop
  0.088% (sign-off, run r33).
* With the fill in the extraction (fill-timing, run r33) hold at the fast
  corner is +0.0011 ns and setup at the slow corner +0.0839 ns; sign-off's
  extraction, which does not see the fill, reads +0.0277 and +0.714 ns.
  A chip fill that adds more coupling than release 1.4's fill on the
  block's nets can take that margin.
* It has 313 spares and 128 ties (spare/inventory_1_8.csv), placed by
  spare/plan_1_8.json.
* The eight scan chains hold 845 to 846 flops each (31 spare flops are off
  the chains, with tied clock and scan pins).
* A chip that takes release 1.8 takes its GDS, netlist, SPEF, LEF and
  Liberty together: ``make labels-views`` builds them in
  build/labels_fill/views, and the LEF and Liberty are committed in
  views/labels.

Release 1.7
-----------

Release 1.7 is release 1.6's function rebuilt from synthesis with smaller
clock leaf drivers (:doc:`plan`, Power (release 1.7)). It is not yet a
release to take. Its fast-corner hold margin and the plan's clock windows
are still open (:doc:`releases`, Release 1.7). When it is taken, the chip
must know the following against release 1.6:

* Nothing at the ports changes. The interface, the latency (24 cycles on
  every acceptance frame), the throughput and the eight scan chains of 846
  and 847 flops stay as they are. The LEF equals release 1.6's byte for byte
  (views/power), with the same outline, pins and pin order.
* It is a new placement, so every base mask is new.
* Power on the workload falls from 43.78 to 37.37 mW (sign-off, typical
  corner, run r31), and the static drop from 0.082% to 0.070% (0.84 mV).
* The Liberty views are new (views/power). They pass check-abstract within
  the same limits. The clk_core insertion delay on the routed database is
  2.703 ns (release 1.6: 2.729 ns).

Release 1.6
-----------

Release 1.6 is release 1.5's database with the gap ECO: east TUSER bit 2
(``gap``) is 1 on the first beat of the first frame after an overlap drop
(:doc:`interface`, East TUSER). The decoder can then tell that it missed a
frame without reading counter 2. Bit 2 was 0 in releases 1.2 to 1.5, so a
decoder that ignores it sees no change. Nothing else at the ports changes:
latency, counters, answers, ``first``, TLAST, descriptor bits and the west
port are release 1.5's.

* The change is made of release 1.5's spare cells by metal and via changes
  alone (:doc:`plan`, ECO: gap flag (release 1.6)): two spare flops, five
  spare gates, and one pin of the east port's existing gate for bit 2 moved
  from its tie to the new staging bit. No cell is added, removed, moved or
  resized, and the decaps and fillers stay.
* Release 1.6's base layers are release 1.5's: an XOR of the two GDS files
  finds differences only on metal and via layers (``make gds-xor``). A chip
  that has masks of release 1.5 needs new masks only for Metal1 to Metal5,
  TopMetal1, Via1 to Via4 and TopVia1.
* The LEF equals release 1.5's byte for byte. The Liberty files are new
  files of the same names (views/gap), with m_axis_tuser[2]'s
  clock-to-output arc within 0.1 ps of release 1.5's. The port flop of bit
  2 has been in the netlist since release 1.2, with its data tied low, so
  the arc is not new.
* The clock leaves clknet_leaf_168_clk_regs and u_packer/late_tap_net7720
  each gained a sink (measured cost below, Spare cells). Two scan chains
  grew by one flop each (see Scan).
* A chip that takes release 1.6 takes its GDS, netlist, SPEF, LEF and
  Liberty together.

Release 1.5
-----------

Release 1.5 is release 1.3's database with 310 spare gates and flops and
their 126 tie cells in sites that release 1.3 left to fillers, with release
1.4's fill on top. It replaces release 1.4 as the database to tape out.
Nothing at the pins changes (see Spare cells).

* The outline, pins and pin order, supply straps, clock tree and the place
  of every cell of release 1.3 are kept. The wiring of every net of release
  1.3 is unchanged, net by net (spare/compare_wires.py). The spares add
  cells and the 126 tie nets, and the decaps and fill stand where release
  1.4 has them but for the spares' sites.
* The LEF equals release 1.4's byte for byte (run r25). The Liberty files
  and SPEF are new files of the same names, built by ``make spare-views``
  into build/spare_fill/views and committed in views/spare. The netlist
  holds the spares, with tied inputs and unconnected outputs.
* A chip that takes release 1.5 takes its GDS, netlist, SPEF, LEF and
  Liberty together.

Release 1.4
-----------

Release 1.4 adds fill and changes nothing at the pins. Its GDS meets the
kit's density rules on every layer that the block owns, so that the chip
needs no fill over the block below TopMetal2 (see Density and fill).

* The netlist, the cells and their places, the routing, the clock tree and
  the pins are release 1.3's. The wider fillers in the rows became
  sg13g2_decap_4 cells, which connect only to VDD and VSS, and the
  database carries metal fill on Metal2 to TopMetal1.
* The LEF differs from release 1.3's in one layer: TopMetal1 is now
  obstructed between the supply straps, with 1.64 um around each strap,
  because the block fills it. The chip reaches the straps from TopMetal2.
* The views are built by ``make fill-views`` into build/fill/views, and the
  LEF and Liberty are committed in views/fill. The Liberty files and the
  SPEF hold the fill as grounded metal (see Timing with the fill).
* A chip that takes release 1.4 takes its GDS and LEF together, since the
  LEF's TopMetal1 obstruction stands for the fill in the GDS.

Release 1.3
-----------

Release 1.3 changes one thing that the chip sees: every LLR on
m_axis_tdata now lies within -15 to 15, so the decoder never receives
5'h10 (:doc:`interface`, Demapping). A value that release 1.2 clamped to
-16 now leaves as -15. Nothing else changes at the pins.

* The outline, the pins and their order, the supply straps, the clock tree
  and the place of every cell of release 1.2 are kept. Ten gates (two in
  each LLR lane of the demapper) are added among the demapper's registers,
  on sites that fillers held, and their nets are routed again.
* The ports' timing, the clock insertion delays and the budgets are those
  of release 1.2 within the figures that :doc:`releases` gives for each
  release.
* The views are new files of the same names: ``make eco-views`` builds them
  into build/eco/llr_range/views, and the LEF and Liberty are committed in
  views/llr_range/lef and views/llr_range/lib beside release 1.2's in
  views/lef and views/lib. The LEF equals release 1.2's byte for byte (run
  r19). The Liberty files differ in their timing values; the worst setup
  and hold slacks inside the block are release 1.2's.
* A chip that takes release 1.3 must take its GDS, netlist, SPEF and
  Liberty together, since the netlist holds the new gates.

Hand-off views
--------------

``make views`` builds every view from the final database into
build/views/, and ``make signoff`` builds them too. The LEF and the Liberty
files are small and committed in views/ (``make update-views`` copies them
there), and sign-off holds the committed copies equal to the built ones. The
GDS, netlists and SPEF are built, never committed. :doc:`releases` states
whether each release is signed off and lists every open item.

=================  =====================================  ==============================================================
View               File in build/views                    Content
=================  =====================================  ==============================================================
GDS                gds/carthage_dil.gds                   the routed block as streamed by the final stage, macros and
                                                          fill included
LEF                lef/carthage_dil.lef                   outline, signal pins as placed, VDD and VSS on the Metal5 and
                                                          TopMetal1 straps, obstructions on Metal1 to Metal5
netlist (timing)   verilog/carthage_dil.v                 final netlist without supply pins; fill and decap cells are
                                                          left out, antenna diodes are kept
netlist (LVS)      verilog/carthage_dil_pg.v              final netlist with VDD and VSS ports and every instance
Liberty            lib/carthage_dil_MODE_CORNER.lib       timing abstract, func and shift at slow, typ and fast
SPEF               spef/carthage_dil_CORNER.spef          extracted parasitics at slow, typ and fast
SDC                sdc/carthage_dil_func.sdc,             func and shift constraints with every value resolved on the
                   sdc/carthage_dil_shift.sdc             final database
pin order          flow/carthage_dil.pins                 in the repository (see Pin order)
=================  =====================================  ==============================================================

Abstract
~~~~~~~~

Metal1 and Metal4 are obstructed over the whole outline. Metal2 and Metal3
are obstructed everywhere except around each signal pin, where the pin is
grown by the layer's minimum spacing (0.21 um). Metal5 is obstructed except
over the supply straps, which are VDD and VSS pin shapes. TopMetal1 carries
only the vertical supply straps, which are the block's supply pins, and has
no obstruction in releases 1.2 and 1.3. In release 1.4, which fills
TopMetal1, the layer is obstructed like Metal5, everywhere but over the
straps and 1.64 um around them. The block draws nothing on TopMetal2, and
the LEF build fails if the GDS has a shape there. ``make check-lef`` holds the LEF's pins to the
pin order file and to the floorplan's pin sides. The LEF has no antenna
figures (ANTENNAGATEAREA, ANTENNADIFFAREA) and no SYMMETRY line.

Timing abstract
~~~~~~~~~~~~~~~

The Liberty abstract (cell ``carthage_dil``) is built from the routed
database with OpenSTA's write_timing_model, one file per mode and corner,
each with only its own corner's Liberty and SPEF loaded.

=======  =============  ======================================  ===================
Corner   Cells          SRAM view                               Capacitance
=======  =============  ======================================  ===================
slow     1.08 V, 125 C  RM_IHPSG13_1P_2048x64 slow_1p08V_125C   x 1.12
typ      1.20 V, 25 C   RM_IHPSG13_1P_2048x64 typ_1p20V_25C     x 1.00
fast     1.32 V, -40 C  RM_IHPSG13_1P_2048x64 fast_1p32V_m55C   x 0.88
=======  =============  ======================================  ===================

Parasitics come from OpenRCX with the kit's calibrated rule set. The slow and
fast corners scale capacitance by 12% and keep nominal resistance, so their
wire delays are estimates. The kit has no -40 C SRAM view, so the fast corner
uses the -55 C one, and fast figures on SRAM paths are estimates.

The clock arcs count from a clock pin driven as the block's SDC drives it
(sg13g2_buf_4). The data inputs are modelled without a driver, so the
chip's own driver delay adds to them.

The clock-to-output arcs are nominal: write_timing_model leaves the SDC's
derates out (the file is the same with and without them), so the chip's OCV
derate applies to them as to its own cells, and that reproduces the block's
5% on its clock and data paths, which move the same way.

The setup and hold arcs of the inputs carry the block's derates. Such an
arc is the difference of a data path and a capture clock path, which the
block's OCV moves in opposite directions, so no derate on the instance can
stand in for it. scripts/abstract/check_arcs.tcl times each input's worst
path, for each side and data transition, with the block's derates and again
without them, and adds the difference of data path minus required time to
the arc; the port's own arrival (its budget and any reference pin's clock
arrival) is left out, since the chip supplies it. The offsets are written
beside each built Liberty file (lib/carthage_dil_MODE_CORNER.offsets.tsv).
On run r18's views they are:

=======  ======================  ======================
View     Setup arcs (ns)         Hold arcs (ns)
=======  ======================  ======================
func     +0.007 to +0.183 slow   +0.143 to +0.186 slow
         +0.003 to +0.076 fast   +0.061 to +0.077 fast
shift    +0.126 to +0.369 slow   +0.195 to +0.238 slow
         +0.049 to +0.147 fast   +0.078 to +0.094 fast
=======  ======================  ======================

The chip must therefore derate no timing check of the instance
(set_timing_derate -cell_check); -cell_delay and -net_delay derates leave
check arcs alone. The arcs carry no clock reconvergence credit.

``make check-abstract`` times every port through the abstract in a small
wrapper, with the block's budgets, drivers, loads and derates, and compares
it with the block's own port slack at the same mode and corner, within 2% of
the period or 20 ps (slow and fast, both modes). On run r18 every group
passes. Gaps on some clk_core ports, model minus block (the check prints
every group):

========================  ===============  ===============  ========
Ports, func mode          Slow             Fast             Limit
========================  ===============  ===============  ========
scan_in setup, hold       +0.085, -0.059   -0.008, +0.011   0.229 ns
sync_strobe setup, hold   +0.020, -0.018   +0.005, -0.004   0.229 ns
phase_div2 setup, hold    -0.096, +0.154   -0.040, +0.077   0.229 ns
========================  ===============  ===============  ========

Before the check arcs carried the derates, the same database gave scan_in
setup +0.238 ns at func slow, over the limit (run r15, nominal arcs), as
r14 had given +0.241 ns. The ports on the divided clocks, which the check
lists rather than passes (next section), read the model up to 0.34 ns
pessimistic at func slow (r18: s_axis_* hold -0.338 ns, setup -0.301 ns,
against 2% of the clk_div2 period, 0.457 ns). The output arcs read up to
0.16 ns optimistic for hold and 0.10 ns pessimistic for setup at the slow
corner.

Ports on the divided clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

clk_div2 and clk_div4 are made inside the block, and Liberty relates a port
only to a clock pin. In the func views the west and east ports are therefore
timed against clk_core, which carries the right delays but not the edge. The
chip must add these multicycle paths, because the west registers capture on
every second clk_core edge and the east registers launch on every fourth.
They hold only while sync_strobe keeps the neighbours' dividers in phase
with ours.

.. code-block:: tcl

   set_multicycle_path -setup 2 -end -to [get_pins u_dil/s_axis_*]
   set_multicycle_path -hold 1 -end -to [get_pins u_dil/s_axis_*]
   set_multicycle_path -setup 4 -start -through [get_pins u_dil/m_axis_*]
   set_multicycle_path -hold 3 -start -through [get_pins u_dil/m_axis_*]

The check lists these ports and does not pass them.

===========================  ==================================================
Ports the abstract           Reason and chip constraint
does not time
===========================  ==================================================
rst_core_n, rst_div2_n,      Asynchronous. Inside, the block holds each pin to
rst_div4_n                   its first synchronizer stage with set_max_delay
                             3.4 ns -ignore_clock_latency (func) and 16.0 ns
                             (shift), without hold. Liberty cannot carry that
                             bound, and its setup arc against the clock must
                             not be taken as the reset's timing. Time the
                             chip's release paths with set_max_delay
                             -ignore_clock_latency and set_false_path -hold to
                             these pins.
test_mode, scan_en           Static: set_case_analysis 0 on both in func and 1
                             on both in shift.
scan_clk (func),             Unused in that mode.
clk_core (shift)
===========================  ==================================================

Hand-off SDC
~~~~~~~~~~~~

The hand-off SDC is written by OpenSTA from constraints/func.sdc and
constraints/shift.sdc on the final database, the slow-corner Liberty and the
final SPEF. A fresh timer reads it with the timing netlist, and the build
fails on any warning or on a worst setup or hold slack that differs from the
mode's own SDC. It differs from constraints/ in these points:

* The file sources nothing. constraints/ sources a helper of the sign-off
  installation that gives the mean clock arrival at the registers. In the
  hand-off SDC each port delay that asked for it names the register nearest
  that mean with -reference_pin, so the file belongs to one layout and is
  rebuilt with it.
* clk_div2 and clk_div4 are defined on the divider gate outputs that the
  layout holds, in place of the query over every copy of the gate.
* Every clock is propagated, and the file opens with set_units.
* The four derates become set_timing_derate -early 0.95 and -late 1.05
  without an object class, which applies to cell and net delays alike.
* Uncertainty is written per clock. Case analysis on test_mode and scan_en,
  the set_max_delay -ignore_clock_latency on the reset ports and the hold
  false path from them are kept.
* Port collections are expanded to single ports. The driving cell is given
  per input with zero input transition, and the load per output as
  -pin_load 0.0200 (pF).
* constraints/flow.sdc (scan_en free, 1.0 ns slew for repair) is for the flow
  only and is not part of the hand-off.

Clocks
------

Every clock of the block comes from one root. clk_core enters at the north
edge and passes the root mux (an sg13g2_mux2_2 in u_clock_reset), which
selects scan_clk instead when test_mode is 1. Behind the mux one tree with
root delay cells feeds every clk_core sink, the SRAM clock pins included.
Two clock gates (sg13g2_slgcp_1) on that tree, enabled from a two-bit phase
counter, give clk_div2 and clk_div4. The divided clocks are therefore
synchronous to clk_core, and every crossing is timed as an ordinary path.

=========  ==========  ===========  ==========================================
Clock      Frequency   Period (ns)  Source
=========  ==========  ===========  ==========================================
clk_core   87.5 MHz    11.428       north port, through the root mux
clk_div2   43.75 MHz   22.857       divider gate on the clk_core tree
clk_div4   21.875 MHz  45.714       divider gate on the clk_core tree
scan_clk   25 MHz      40.0         north port, through the root mux (shift)
=========  ==========  ===========  ==========================================

Insertion delay
~~~~~~~~~~~~~~~

The tree is built to a mean insertion delay at the slow corner of 2.7 ns
for clk_core and 3.2 ns for clk_div2 and clk_div4, counted from the clk_core
port. These figures balance the block with the header decoder and the LDPC/BCH
decoder on the same root. The port budgets count from the mean clock arrival
at the registers, so they line up across a boundary only when both blocks
keep these delays and the chip brings clk_core to the three ports with
matched delay.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target, slow (ns)
     - Own clock report, r18, slow, extracted (ns)
     - Own clock report, r18, fast, extracted (ns)
     - Sign-off port registers, r18, slow / typical / fast (ns)
   * - clk_core
     - 2.7
     - 2.719 (2.488 to 3.016, SRAM clock pins 2.533 to 2.868)
     - 1.149 (1.057 to 1.272)
     - 2.717 / 1.715 / 1.148
   * - clk_div2
     - 3.2
     - 3.176 (3.154 to 3.283)
     - 1.345 (1.336 to 1.401)
     - 3.176 / 2.004 / 1.346
   * - clk_div4
     - 3.2
     - 3.214 (3.165 to 3.228)
     - 1.325 (1.314 to 1.332)
     - 3.214 / 2.005 / 1.325
   * - scan_clk (shift)
     - none
     - not measured
     - not measured
     - 3.772 / 2.307 / 1.480

The own clock report (``make clock-report-routed``) reads every sink of the
final database with the views' extracted SPEF, one corner per run.
Sign-off's clocks check reads the port registers. The tree is padded on
placement-estimate parasitics and then trimmed on the routed database with
its extraction at the slow corner (:doc:`plan`, Clock tree).

Skew is held to 0.6 ns within a domain and 0.5 ns between crossing
registers. The own clock report of r18 gives:

==================================  ==========  ==========  ==========
Item                                Limit (ns)  Slow (ns)   Fast (ns)
==================================  ==========  ==========  ==========
clk_core skew                       0.6         0.529       0.215
clk_div2 skew                       0.6         0.129       0.065
clk_div4 skew                       0.6         0.063       0.018
crossings clk_core and clk_div2     0.5         -0.319      -0.145
crossings clk_core and clk_div4     0.5         +0.351      +0.126
==================================  ==========  ==========  ==========

A crossing figure is the capture clock's arrival minus the launch clock's.
The functional crossing registers of clk_core lie at 2.874 to 3.016 ns and
the divided ones at 3.154 to 3.283 ns at the slow corner.

Phase outputs
~~~~~~~~~~~~~

clk_div2 and clk_div4 are not ports. Their phase is shown at the boundary
so that the chip or a neighbour can compare its own divider with ours.

=============  ==========================================  ========================================
Port           High in the clk_core cycle that ends on     Driven from
=============  ==========================================  ========================================
phase_div2     a rising edge of clk_div2 (every second)    u_clock_reset/phase_div2_port, no reset
phase_div4     a rising edge of clk_div4 (every fourth)    u_clock_reset/phase_div4_port, no reset
=============  ==========================================  ========================================

Both registers stand by the north pins and are timed on clk_core. The
phase_div4 register is loaded from the phase counter on every edge. The
phase_div2 register toggles on its own value, and the first strobe brings it
in line with the counter, so phase_div2 can show the opposite phase until
sync_strobe has been pulsed once.

sync_strobe
~~~~~~~~~~~

sync_strobe is sampled on every clk_core edge. Let ``S`` be the first edge
that samples it high after a low sample. The phase counter is loaded on
edge ``S + 1``, and edge ``S + 2`` is the first common rising edge of
clk_div2 and clk_div4. From there clk_div2 rises on every second clk_core
edge and clk_div4 on every fourth. A strobe held high restarts the divider
once.

* Both neighbours must restart their own dividers so that ``S + 2`` is a
  common divided edge for them too. This is to be agreed with the header
  decoder and with the LDPC/BCH decoder before their dividers are frozen.
* The strobe must reach the three blocks on the same clk_core edge, within
  its 5.7 ns input budget.
* The sampler and the counter have no reset, so a strobe is taken during
  any reset, and no reset stops a divided clock or moves its phase.
* A strobe that lands on the present phase changes nothing. One that moves
  the phase while traffic flows drops every frame in flight and counts each
  as a phase drop (counter 5), and it may shorten one divided cycle. We
  therefore strobe only at start-up.

Ports and budgets
-----------------

Port delays count from the mean clock arrival at the block's registers.
Every port is modelled as driven by sg13g2_buf_4 and loaded with 20 fF. The
west and east ports are registered at the boundary, so the block's share is
the whole of what the neighbour leaves. It is the period less the port delay
and the 0.34 ns setup uncertainty (for example 22.857 - 10.3 - 0.34 = 12.2 ns
on the west port). The func mode budgets (constraints/func.sdc):

==========================================================  =====  ============  ==========  ==========  ===========
Ports                                                       Side   Timed on      Input max,  Output      Left in the
                                                                                 min (ns)    max, min    block (ns)
                                                                                             (ns)
==========================================================  =====  ============  ==========  ==========  ===========
s_axis_tvalid, s_axis_tdata, s_axis_tuser                   west   clk_div2      10.3, 1.0               12.2
m_axis_tvalid, m_axis_tdata, m_axis_tuser, m_axis_tlast     east   clk_div4                  18.3, 1.0   27.1
sync_strobe, scan_in                                        north  clk_core      5.7, 1.0                5.4
phase_div2, phase_div4, scan_out                            north  clk_core                  5.7, 1.0    5.4
rst_core_n, rst_div2_n, rst_div4_n                          north  asynchronous  3.4 max                 3.4
test_mode, scan_en                                          north  static, 0
clk_core, scan_clk                                          north  clock inputs
==========================================================  =====  ============  ==========  ==========  ===========

The reset ports have a 3.4 ns maximum delay from the port to the first
synchronizer stages, with clock latency ignored, and no hold check. The
earliest register sees a clk_core edge about 2.4 ns after the port, so a
reset edge that reaches the port at least 1 ns before a clock edge is taken
at that edge.

In shift (constraints/shift.sdc) test_mode and scan_en are 1, and every
other signal port is timed on scan_clk with 16.0 ns maximum and 1.0 ns
minimum delay, which leaves 40.0 - 16.0 - 0.34 = 23.7 ns in the block. The
reset ports are held to 16.0 ns there.

In r18's sign-off the sdc check finds these budgets in both SDC files, and
every port path meets them in both modes at the slow, typical and fast
corners.

Resets
------

Each domain has its own active-low reset port. The ports are asynchronous
at the boundary, but every synchronizer (reset_sync) is a plain two-flop
stage without an asynchronous path, so both assertion and release take
effect only on the domain's own clock edges. A reset therefore acts only
while clk_core runs. Each reset port has a synchronizer in every domain that
acts on it, and another domain's reset reaches clk_core only as registered
data. The west port registers take clk_core's synchronized reset as
synchronous data, since clk_div2 is gated from the clk_core tree.

Let ``e1`` be the first rising edge of a domain's clock at least 1 ns after
the port changes, and ``e2`` and ``e3`` the next two. When the port falls the
domain still acts normally at ``e2`` and is in reset from ``e3``. When it
rises the domain is still in reset at ``e2`` and acts normally from ``e3``.
The west port is the one exception when rst_core_n falls (see below).

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Synchronized in
     - What it clears
     - First activity after release
   * - rst_core_n
     - clk_core, clk_div2 and clk_div4 (u_core_sync, u_div2_core_sync,
       u_div4_core_sync). The west port also takes u_core_sync's output.
     - context and modcod tables to their reset values, status counters,
       answer queue and every frame in flight. Both ports are held in
       reset.
     - clk_core logic acts from its own ``e3``. The first west beat is
       captured at clk_div2 ``e3`` and has an effect only as a frame start
       or a configuration beat. The east port can launch from clk_div4
       ``e3``, but nothing is queued.
   * - rst_div2_n
     - clk_div2 (u_div2_own_sync)
     - west port registers. The frame being received is dropped and counted
       as truncated (counter 3). Frames already received are delivered.
     - the first west beat is captured at clk_div2 ``e3``
   * - rst_div4_n
     - clk_div4 (u_div4_own_sync)
     - east port registers. A frame that is leaving is abandoned without
       m_axis_tlast, and a frame whose first beat falls due during the reset
       is dropped whole. Both count as east drops (counter 4). Answers wait.
     - a frame due at clk_div4 ``e3`` or later leaves normally with
       m_axis_tuser[1] set on its first beat, and waiting answers leave

The west port is in reset while clk_div2 sees rst_div2_n or rst_core_n
asserted, and also while the clk_core logic is in reset. The east port is in
reset while clk_div4 sees rst_div4_n or rst_core_n. When rst_core_n falls,
the clk_core logic is in reset from its own ``e3`` and the west port
captures no beat from that edge on, so its last possible capture is at
clk_div2 ``e1``. Its release comes from its own clk_div2 synchronizer, after
clk_core's (:doc:`interface`, Resets). In reset the west port captures no
beat, configuration beats included, so such a request gets no answer and is
not counted. The east port holds m_axis_tvalid low. Its registers clear
synchronously, so a beat launched at ``e2`` is held for its whole clk_div4
cycle.

A reset must be held low for at least 8 clk_core cycles (two clk_div4
cycles). A shorter pulse can fall between the edges of a divided domain and
be missed there.

Power-on
~~~~~~~~

#. Hold test_mode and scan_en at 0 and all three resets low.
#. Start clk_core.
#. Pulse sync_strobe, low for at least one clk_core edge and then high.
#. Keep the resets low for at least 16 cycles after edge ``S + 2``. The
   divided domains enter reset only on their own edges, which are defined
   only once the divider has been restarted.
#. Release the resets, together or in any order. Each port acts from
   ``e3`` of its own clock after the later of its own reset and rst_core_n.
#. Write the context and modcod tables with configuration beats before any
   traffic that needs other than their reset values.

In shift the synchronizers pass the ports straight through, and the tester
must hold all three resets high.

East stream and host requests
-----------------------------

A frame's first beat leaves 24 cycles after the first clk_div4 edge at or
after the capture of its last west beat, for every modcod and length. The
decoder sees every frame whole or not at all, except when a clk_core or
clk_div4 reset, or a strobe that moves the phase, abandons a frame that has
started to leave. Such a frame stops without m_axis_tlast.

* m_axis_tuser[1] is set on the first beat of every frame. The decoder must
  discard an unfinished frame when it sees this bit.
* m_axis_tuser[0] marks an answer, a single beat with m_axis_tlast set.

Configuration requests travel in the west stream and are answered on the
east port. Answers leave only between frames. An answer can wait while
frames leave back to back, at most a normal, a medium and a short frame
(5,670 beats, 259.2 us). The host must keep at most eight requests without
an answer. A request beyond that still takes effect, and its answer
is dropped and counted as a lost answer (counter 6). A configuration write
captured before a frame's frame-start beat applies to that frame.

Dwell-plan condition
--------------------

The block keeps one frame waiting or leaving on the east port while the next
is written into the other SRAM set, and it launches each first beat at a
fixed time after the frame's end. This works only when the previous frame
has left by then. The dwell plan must therefore keep the last west beat of
every frame at least ``4 b`` clk_core cycles (``2 b`` clk_div2 beats) after
the last west beat of the previous delivered frame, where ``b`` is the
earlier frame's east beat count. The later frame's aligned clk_div4 edge
``E`` (see :doc:`interface`) is then at least ``4 b`` cycles after the
earlier one's, and its first beat leaves in the slot after the earlier
frame's last beat.

======  ======  =============  ==========
Length  Beats   ``4 b``        Time (us)
        ``b``   (cycles)
======  ======  =============  ==========
normal  3,240   12,960         148.1
medium  1,620   6,480          74.1
short   810     3,240          37.0
======  ======  =============  ==========

At the full line rate a frame takes at least 90 cycles longer to arrive than
to leave, so back-to-back frames of one length always meet the condition. A
shorter frame after a longer one does not, unless dummy frames or idle time
come between. With the shortest later frame (32APSK without pilots, one
symbol a cycle) the idle cycles or dummy symbols between the two frames must
be at least:

==============  ==============  ==========================
Earlier frame   Later frame     Gap (cycles, us)
==============  ==============  ==========================
normal          medium          6,390 (73.0)
normal          short           9,630 (110.1)
medium          short           3,150 (36.0)
==============  ==============  ==========================

A frame that breaks the condition is dropped whole, sends nothing, and is
counted in the overlap drop counter (counter 2). The frame before it is
delivered normally. The host can read every counter with a read counter
request (opcode 5). The counters saturate at 65,535 and are cleared only by
rst_core_n.

Power
-----

The block has one VDD and one VSS, and the macros' VDDARRAY! is tied to VDD
inside it. The supply pins are the vertical TopMetal1 straps of the grid,
2.2 um wide at a 75.6 um pitch and as tall as the core. In r18's layout VDD
has 34 straps (the first at x = 60.38 um) and VSS has 35 straps (the first at
x = 22.58 um), plus four shorter VSS pieces over the two gaps between macro
columns. TopMetal2 is left to the chip, which connects to every strap from
there.

===========  ======================================================================
Layer        Grid
===========  ======================================================================
TopMetal1    vertical straps, 2.2 um, pitch 75.6 um, the supply pins
Metal5       horizontal VDD and VSS straps over the whole core, 2.0 um, pitch
             75.6 um, each centred on a Metal1 rail of its own net. Over each
             macro the pairs are shifted so that one lies inside its VDD! band,
             and they meet its Metal4 VDD!, VDDARRAY! and VSS! pins
Metal1       followpins on every row, 0.44 um
===========  ======================================================================

Signals use Metal1 to Metal5, so Metal5 carries both the straps and signal
routing.

The specification allows 2% static IR drop per rail, 24 mV at 1.20 V. Across
a hierarchy the drops of the levels add, so the chip's own drop from its
supply to our TopMetal1 pins and ours must stay within 2% together. r18's
sign-off (ir check) gives these worst drops at the workload's power of
43.7 mW (estimate) at the typical corner:

======  ==================  =================  ========================
Rail    Worst drop          Share of the 2%    Left for the chip
======  ==================  =================  ========================
VDD     0.964 mV, 0.080%    4.0%               1.920% (23.0 mV)
VSS     0.834 mV, 0.070%    3.5%               1.930% (23.2 mV)
======  ==================  =================  ========================

Both drops are estimates (see Estimates). The analysis takes every TopMetal1
pin shape as an ideal source along its whole length, so the figures hold
only where the chip connects to every strap.

Spare cells
-----------

Release 1.5 carries spare cells for a fix after tape-out that changes only
the metal and via masks. The plan, with each figure derived, is in
:doc:`plan` (Spare cells (release 1.5)).

* 62 clusters: 57 on a grid of 3 rows and 19 columns over the channel,
  three in the gap between the first two north macro columns, and two in
  dense pockets at x 410 and 2,595 um.
* Every cluster has an sg13g2_inv_2, nand2_2 and nor2_2, and one tiehi and
  one tielo.
* The grid's clusters alternate like a chessboard's squares. Kind A adds
  an sg13g2_sdfrbpq_1 (the design's scan flop with reset). Kind B adds
  sg13g2_mux2_2, nor3_2 and a21o_2. The gap's end clusters hold both
  (and a second tielo), its middle one is B, and the two pocket clusters
  hold only the three common kinds.
* In all 310 spares and 126 ties, 6,258 um2, which keeps the block at
  51.99% against the specification's 52% (doc/plan.rst, Area). No buffer,
  AND2, OR2, AOI, OAI, XOR2 or XNOR2 stands as such: each is one or two
  spares of one cluster (doc/plan.rst, Mix).
* Reach (run r25): every logic cell has an inverter, a NAND2 and a NOR2
  within 170 um (Manhattan), which even the block's worst path can spend
  in wire at the slow corner. Every logic cell has a MUX2, a NOR3, an A21O
  and a spare flop within 300 um, which serves every path with 0.56 ns of
  slack or more: all but 18 of release 1.3's 42,264 timed logic cells (an
  estimate from the flow's extraction; doc/plan.rst, Reach).
* Inputs are tied through the cluster's own tie cells, eight at most on a
  tie: the NAND2's inputs, the A21O's A1 and A2 and the MUX2's data pins
  high, all others low, so that an unused input of a NAND2 or NOR2 is
  already at its non-controlling value. Each spare flop is held in reset,
  with its clock, D, SI and SE low. A fix frees an input by cutting its
  branch of the tie net.
* Outputs are unconnected. Spares are named ``spare_<cluster>_<kind>``,
  ties ``spare_<cluster>_tielo<n>`` and ``tiehi<n>``, and tie nets
  ``spare_<cluster>_lo<n>`` and ``hi<n>``. Each spare, tie and tie net is
  dont_touch and locked. A fix lifts dont_touch from what it edits, since
  the database refuses to connect a dont_touch cell.
* The spare flops are not on the clock tree and not in the scan chains. A
  fix that uses one connects its CLK pin to a clk_core leaf with fewer
  than eight sinks. That costs the leaf about 7 ps at the slow corner on an
  sg13g2_buf_16 leaf and about 30 ps on an sg13g2_buf_4 leaf (doc/plan.rst,
  Spare flops). The fix can stitch the flop into a chain by metal.

spare/inventory.csv lists every spare and tie: name, master, kind, cluster,
place, orientation and each pin's net. It is generated by spare/inventory.tcl
from release 1.5's final database (``make spare-update-inventory``), and
``make spare-inventory`` holds the committed copy equal to a built one.
``spare/nearest.py KIND X Y`` names the nearest unused spare of a kind to a
place (in um), with the tie nets to cut. Give it ``--inventory`` with an
inventory written from a later database to see the spares that earlier
fixes used.

Run r25 rehearsed such a fix on a scratch copy of release 1.5
(``make spare-rehearsal``, one of ``make signoff``'s steps):

* spare_r1c09_nand2 took two signals on its inputs and drove a new net
  that nothing reads;
* the metal fill within 15 um of the nets to route was removed, since the
  fill leaves almost no free track beside the wiring it was fitted to;
  filling that window again is the fix's own step, which was not
  rehearsed;
* the changed nets were routed alone, as the tie nets were. The first
  round left one Metal2 spacing marker with a held neighbour, so a second
  round rerouted that neighbour too (spare/free_nets.py names it from the
  router's markers) and left none;
* [frozen] kept base_layers (with ports, pins, pin order and outline), and
  equiv proved the function unchanged.

The scripts (spare/rehearsal.tcl, spare/held.tcl, spare/route.tcl,
spare/splice.tcl, spare/free_nets.py) are the start of the metal-only fix tooling.

Release 1.6 made the first real fix with them, the gap ECO (:doc:`plan`,
ECO: gap flag (release 1.6)). It used seven spares: spare_r2c16_dff and
spare_r2c18_dff, spare_r2c15_a21o, spare_r2c17_mux2, spare_r2c17_a21o,
spare_r2c18_inv and spare_r2c18_nor2. Both flops went onto clock leaves
with four sinks, and each leaf's cost was measured with the views' SPEF
(run r29):

============================  ======  ===================  ===================
Leaf                          Cell    Slow: old sinks      Fast: old sinks
============================  ======  ===================  ===================
clknet_leaf_168_clk_regs      buf_16  +1.0 to +1.6 ps      +0.0 to +0.5 ps
u_packer/late_tap_net7720     buf_4   +13.2 to +13.5 ps    +5.2 to +5.5 ps
============================  ======  ===================  ===================

The derivation above gave about 7 ps for a buf_16 leaf and 30 ps for a
buf_4 leaf with 170 um of new clock wire; these flops stand within 15 um of
their leaves' sinks, so the measured costs are lower. spare/inventory_1_6.csv
is the inventory of release 1.6's final database (``make
gap-update-inventory``, held equal to a built one by ``make gap-inventory``).
It shows the used spares on their nets, and spare/nearest.py reads it by
default, so that it no longer offers them: 303 spares are left, 29 of them
flops.

Density and fill
----------------

From release 1.4 the block's GDS holds its own fill, and the kit's density
rules pass over the block on every layer but TopMetal2. The fill in the
block:

==========  ==============================================================
Layer       Fill
==========  ==============================================================
Activ       sg13g2_decap_4 cells in the rows, where release 1.3 had the
            wider fillers, and Activ fill tiles in the top cell between
            the core and the die edge and in the macro halos
GatPoly     none needed (above the kit's 15% without fill)
Metal1      none needed (the decaps' Metal1 brings it above 35%)
Metal2-5    fill shapes in the database, 0.6 to 1.0 um from wires, 2 um
            from clock wires and never above or below a clock wire
TopMetal1   fill shapes between the straps, 3 um from them
TopMetal2   none: the chip's layer
==========  ==============================================================

Release 1.4's densities over the die, from the kit's density deck in the
density configuration's run in run r22 (signoff/carthage_dil_density.toml
on release 1.4's GDS, hash 7c905b217c020ed875fb):

==========  ===========  ============================
Layer       Density      Kit's bound
==========  ===========  ============================
Activ       35.62%       35 to 55%
GatPoly     20.84%       at least 15%
Metal1      37.46%       35 to 60%
Metal2      35.61%       35 to 60%
Metal3      37.70%       35 to 60%
Metal4      43.16%       35 to 60%
Metal5      40.77%       35 to 60%
TopMetal1   43.13%       25 to 70%
TopMetal2    0.00%       25 to 70%: the chip's (TM2.c)
==========  ===========  ============================

Activ and Metal2 pass by 0.6 points, so the chip's fill around the block
should not leave the windows that cross its edge short on these layers.

Every fill shape stays at least 1.0 um (Activ 1.1 um, TopMetal1 3.0 um)
inside the block's edge. What the chip must still do:

* fill TopMetal2 over the block like the rest of the chip, to the kit's 25
  to 70% (TM2.c, TM2.d), since the block draws nothing there
* keep its own fill and wiring off TopMetal1 over the block, which the LEF
  obstructs between the straps
* run the kit's density deck on the chip's GDS, since the rules are global
  and the 800 um windows cross the block's edge.

Releases 1.2 and 1.3 hold no fill and break the rules as before (run r18's
hand run: Activ 32.6%, Metal1 to Metal5 8.8 to 33.1%, TopMetal1 5.8%).

Timing with the fill
~~~~~~~~~~~~~~~~~~~~

Sign-off's extraction does not see the fill. The views' extraction holds
each fill shape as grounded metal, which is pessimistic, since the fill
floats; the Liberty abstracts, the SPEF and the clock figures of release 1.4
come from it. With it the worst setup and hold slacks and the clock tree's
figures are (run r22, against release 1.3 with the same script):

* worst setup, func slow: +0.3943 ns (release 1.3: +0.4055 ns); shift slow
  +7.4968 ns (+7.8093 ns)
* worst hold, fast: +0.0327 ns (+0.0308 ns)
* insertion delay, slow: clk_core 2.730 ns, clk_div2 3.184 ns, clk_div4
  3.228 ns (2.719, 3.176, 3.214 ns), all within 2.70 and 3.20 +- 0.10 ns
* skew: clk_core 0.531 ns slow, 0.214 ns fast; crossing skew -0.317 and
  +0.353 ns slow, -0.145 and +0.126 ns fast, within 0.6 and 0.5 ns.

A chip that times the block from its netlist and sign-off's SPEF sees
release 1.3's figures; the Liberty abstracts of release 1.4 (views/fill/)
carry the fill.

Scan
----

Every flop is scanned. The flow stitches eight chains by location at global
placement, from scan_in[i] to scan_out[i]. The RTL ties scan_out low, so the
chains exist from the flow's netlist on. No chain ends on the first stage of
a reset synchronizer (five such stages are kept off the chain ends).

Shift runs on scan_clk at 25 MHz with test_mode and scan_en both at 1.
test_mode selects scan_clk at the root mux, holds both divider gates open
and makes the reset synchronizers pass their ports through. scan_en is the
scan enable of every flop and the test enable of every clock gate. Both
pins are static in each mode. Only shift is timed. There is no capture mode
in the SDC or in sign-off.

A lock-up latch (sg13g2_dllrq_1, reset tied high) stands where a chain
passes from one clock net to another, at the launching flop. It is open
while the launching clock is low, so the two branches may differ by up to
half a shift cycle. Chain lengths from the floorplan check of r18's final
database:

=====  ======  ===============
Chain  Flops   Lock-up latches
=====  ======  ===============
0      846     43
1      846     42
2      846     23
3      846     10
4      846     14
5      846     21
6      846     23
7      846     17
all    6,768   193
=====  ======  ===============

In release 1.6 the gap ECO's two spare flops join chains 6 and 7 by metal,
each between two flops on its own clock leaf, so no lock-up latch is added:
chains 6 and 7 hold 847 flops, the others 846, 6,770 in all, with the same
193 latches (own floorplan check on run r28's database). The other 29 spare
flops stay outside the chains.

A chain shifts in 846 scan_clk cycles (847 for chains 6 and 7 from release
1.6). The latches add no cycle. Our own
scan shift simulation (``make scan-shift`` on r18's ``6_final.odb``) shifted
1,756 cycles through all eight chains and compared 910 bits on each, with
no mismatch.

Estimates
---------

We mark as estimates the figures that rest on an abstract, on typical
models only, or on the fast SRAM view, which is characterised differently
from the fast cells:

* Power (43.8 mW) and the static IR drop. Both rest on typical-corner power
  only, for the cells and for the kit's typical SRAM view.
* Any chip-level timing on the Liberty abstract of the block in place of its
  netlist and SPEF.
* Hold at the fast corner on paths to or from an SRAM pin. The kit's fast
  SRAM view is characterised at -55 C while the fast cells are at -40 C, and
  sign-off's fast corner pairs the two. No fast-corner figure in this note
  involves an SRAM pin, so none is marked for this reason.

Pin order
---------

Signal pins stand on three edges: s_axis_* on the west, m_axis_* on the east
and every other signal port on the north. The pin order is kept in
flow/carthage_dil.pins, from which the flow places the pins. Lines starting
with ``#`` are comments. A line ``edge NAME LAYER`` starts an edge, and it
is followed by one pin a line in order of increasing coordinate along that
edge.

.. include:: pin_table.rst
