Carthage-DIL integration notes
==============================

Carthage-DIL sits between the header decoder on its west side and the
LDPC/BCH decoder on its east side. It is one flat hard block with six SRAM
macros inside, clocked from the chip's clk_core at 87.5 MHz. It makes its own
clk_div2 and clk_div4 from clk_core and keeps them in phase with its
neighbours through sync_strobe. This note gives what the chip needs to place,
connect and time the block. Every port rule is in :doc:`interface`, and the
sizes behind the figures are derived in :doc:`plan`.

Hand-off views
--------------

The Makefile builds every view from the block's own checkout. The README
states whether the block is signed off and lists any open item.

=================  ==============================================================
View               Content
=================  ==============================================================
GDS                the routed block, macros included
LEF                outline, pins and obstructions
Liberty            timing abstract of the ports at the sign-off corners
netlist            final Verilog netlist, with scan chains stitched
SPEF               extracted parasitics of the routed block
SDC                constraints for the func and shift modes
pin order          as in the floorplan (see Pin order below)
=================  ==============================================================

Ports and budgets
-----------------

Port delays count from the mean clock arrival at the block's registers. Every
port is modelled as driven by sg13g2_buf_4 and loaded with 20 fF. The west
and east ports are registered at the boundary, so the block's share is the
whole of what the neighbour leaves.

==========================================================  =====  ============  ==========  ==========  ===========
Ports                                                       Side   Timed on      Input max,  Output      Left in the
                                                                                 min (ns)    max, min    block (ns)
                                                                                             (ns)
==========================================================  =====  ============  ==========  ==========  ===========
s_axis_tvalid, s_axis_tdata, s_axis_tuser                   west   clk_div2      10.3, 1.0               12.2
m_axis_tvalid, m_axis_tdata, m_axis_tuser, m_axis_tlast     east   clk_div4                  18.3, 1.0   27.1
sync_strobe                                                 north  clk_core      5.7, 1.0                5.4
phase_div2, phase_div4                                      north  clk_core                  5.7, 1.0    5.4
scan_in, scan_out                                           north  scan_clk      16.0, 1.0   16.0, 1.0   23.7
rst_core_n, rst_div2_n, rst_div4_n                          north  asynchronous
test_mode, scan_en                                          north  static
clk_core, scan_clk                                          north  clock inputs
==========================================================  =====  ============  ==========  ==========  ===========

The block's share is the period less the port delay and the 0.34 ns setup
uncertainty (for example 22.857 - 10.3 - 0.34 = 12.2 ns on the west port).

Clocks
------

clk_core is the only functional clock input. scan_clk replaces it at the
block's root mux when test_mode is 1. The mean insertion delay at the slow
corner is 2.7 ns for clk_core and 3.2 ns for clk_div2 and clk_div4, matching
the neighbours on the same root. Skew is held to 0.6 ns within a domain and
0.5 ns between crossing registers.

The divided clocks are not ports. phase_div2 and phase_div4 give their phase
at the boundary. Each is high in the clk_core cycle that ends on a rising
edge of its divided clock, so the chip can compare our divider with a
neighbour's. Both leave the block straight from a clk_core register of their
own, placed by the north pins.

sync_strobe
~~~~~~~~~~~

sync_strobe is sampled on every clk_core edge. If ``S`` is the first edge
that samples it high after a low sample, edge ``S + 2`` is the first common
edge of clk_div2 and clk_div4. The strobe restarts the divider once however
long it stays high.

* Both neighbours must restart their own dividers on the same edge ``S + 2``.
  This is to be agreed with the header decoder and with the LDPC/BCH
  decoder before their dividers are frozen.
* The strobe must reach the three blocks on the same clk_core edge, within
  its 5.7 ns input budget.
* Pulse it at start-up while the resets are asserted. A strobe that moves
  the phase while traffic flows drops every frame in flight and counts them
  as phase drops.

Resets
------

Each domain has its own active-low reset port (rst_core_n, rst_div2_n,
rst_div4_n). The ports are asynchronous at the boundary, but the block
synchronizes both edges, so assertion and release take effect only on the
domain's own clock edges. A reset therefore acts only while clk_core runs.

* Hold a reset low for at least 8 clk_core cycles (two clk_div4 cycles).
  A shorter pulse can fall between the edges of a divided domain and be
  missed there.
* At start-up, start clk_core with all three resets low, pulse sync_strobe,
  and keep the resets low for at least 16 cycles after edge ``S + 2``. The
  divided domains enter reset only on their own edges, which are defined
  only once the divider has been restarted.
* A domain leaves reset on the second edge of its clock after the port
  rises, and acts normally from the third. :doc:`interface` gives the exact
  rule and the outcome of each reset alone.
* rst_core_n clears the context and modcod tables to their reset values, so
  the host writes them again before traffic that needs them.
* rst_div2_n alone drops the frame being received. rst_div4_n alone abandons
  the frame leaving the east port, and answers wait.
* In shift the synchronizers pass the ports straight through, and the tester
  must hold all three resets inactive.

East stream
-----------

The decoder sees every frame whole or not at all, except when a reset of
clk_core or clk_div4, or a strobe that moves the phase, abandons a frame that
has started to leave. Such a frame stops without m_axis_tlast.

* m_axis_tuser[1] is set on the first beat of every frame. The decoder must
  discard an unfinished frame when it sees this bit, which is how it
  resynchronizes after an abandoned frame.
* m_axis_tuser[0] marks an answer, a single beat with m_axis_tlast set.
* A frame's first beat leaves 24 cycles after the first clk_div4 edge at or
  after the capture of its last west beat.

Dwell-plan condition
~~~~~~~~~~~~~~~~~~~~

A frame whose first beat would be due before the previous delivered frame's
last beat has left is dropped whole (overlap drop). Measured between the
aligned end edges of two frames, the later one must therefore end at least
``4 b`` clk_core cycles after the earlier one, where ``b`` is the earlier
frame's beat count:

======  =====  ==============  ============
Length  Beats  Cycles          Time (us)
======  =====  ==============  ============
normal  3,240  12,960          148.1
medium  1,620  6,480           74.1
short   810    3,240           37.0
======  =====  ==============  ============

Back-to-back frames of one length always meet it. A shorter frame after a
longer one does not, unless other frames or idle time come between. At the
full line rate, a short 32APSK frame (3,330 symbols) after a normal frame
needs about 9,630 more cycles of dummy frames or idle before it, and about
3,150 after a medium frame. The dwell plan must keep this condition. Frames that break it
are counted in the overlap drop counter.

Host requests
-------------

Configuration requests travel in the west stream and are answered on the
east port. Answers leave only between frames and can wait for the whole of a
normal frame (148 us), so the host must keep at most eight requests without
an answer. A request beyond that still takes effect, and its answer is
dropped and counted as a lost answer. A configuration write captured before
a frame's frame-start beat applies to that frame.

Power
-----

The block has one VDD and one VSS. Its supply pins are the vertical
TopMetal1 straps, and the chip connects to them from TopMetal2, which the
block leaves free. The macros' VDDARRAY! is on VDD inside the block.

The specification allows 2% static IR drop per rail. The block is flat and
takes the whole 2% (24 mV at 1.20 V) from its TopMetal1 pins to any cell, at
the workload's power. The chip's own drop to those pins adds to it and must
be budgeted at chip level. No power figure exists yet.

Pin order
---------

Pins follow the floorplan. Each group is in name order with bus bits
ascending, west and east from south to north and north from west to east.
The LEF gives the exact positions.

=====  =======  =====================================  ==============================================
Side   Layer    Placed                                 Order
=====  =======  =====================================  ==============================================
west   Metal3   centred on the channel, 4.2 um pitch   s_axis_tdata[0:31], s_axis_tuser[0:23],
                                                       s_axis_tvalid
east   Metal3   centred on the channel, 2.94 um pitch  m_axis_tdata[0:99], m_axis_tlast,
                                                       m_axis_tuser[0:23], m_axis_tvalid
north  Metal2   over the gap between the first and     clk_core, phase_div2, phase_div4, rst_core_n,
                second north macros, 0.96 um pitch     rst_div2_n, rst_div4_n, scan_clk, scan_en,
                                                       scan_in[0:7], scan_out[0:7], sync_strobe,
                                                       test_mode
=====  =======  =====================================  ==============================================

Scan
----

The block has eight scan chains, from scan_in[i] to scan_out[i], shifted on
scan_clk at 25 MHz with test_mode and scan_en both at 1. Both pins are static
in each mode. scan_out is tied low in the RTL, and the chains exist from the
netlist on.
