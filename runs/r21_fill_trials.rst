r21: fill trials on release 1.3's database
==========================================

Release 1.3's GDS has no fill and breaks the kit's density rules on Activ and
Metal1 to TopMetal2. This run found where fill can go and how it must be kept
from the clock tree, on copies of release 1.3's final database (the ECO's
6_final.odb and 6_final.gds from run r20's build, hash 97bd819b34008ebe0eca as
a file), and built the fill stage of release 1.4 (fill/, mk/fill.mk).

Before any of it, commit ca31325 took the history of trials out of the flow's
script comments (flow/, constraints/flow.sdc, scripts/abstract/); the scripts
equal the commit before with comment lines removed. Since flow/config.mk is an
input of every stage, release 1.2 and 1.3 were built again from synthesis:
once in the development build and once in a clean clone (run r22).

Density before fill
-------------------

KLayout on release 1.3's GDS, flat and merged, drawn and fill datatypes
together, windows of 800 um at a 400 um step as the kit's deck lays them out:

==========  ======  =============
Layer       Global  Worst window
==========  ======  =============
Activ       32.59%  31.59%
GatPoly     20.87%  19.93%
Metal1      32.91%  31.14%
Metal2      27.48%  17.97%
Metal3      31.22%  22.74%
Metal4      33.11%  19.98%
Metal5      8.84%   5.87%
TopMetal1   5.84%   5.69%
==========  ======  =============

The macros cover 62.8% of the die, with 33.1% Activ and no Metal5 or
TopMetal1 of their own. A first script that merged the whole die in one
region gave Metal1 36.69% and Metal5 9.83%; the tiled measurement above
agrees with the kit's deck and replaced it.

Activ
-----

* Free area: 230,649 um2 lies outside every instance outline (95,104 um2
  between core and die edge, 135,546 um2 in the macro halos and the channels
  between macros); the rows hold no gap. The kit's Activ fill keep-outs and
  1.1 um from the die edge leave 182,856 um2.
* The kit's filler.py fills only inside a seal ring. A copy of its Activ and
  GatPoly macro with the die's frame standing for the seal ring's hole took
  every layer of the die, the SRAMs' insides too, and was killed by the
  machine after 15 minutes at 44.4 GB, with no output.
* An own script with the kit's tile (3.4 um squares, 5 um pitch) and
  keep-outs, reading only the shapes near the free area: 4,142 tiles,
  47,882 um2 (33.61%) in 24 to 47 s. Adding 1.6 um squares on a 2.2 um
  pitch in the leftovers: 12,433 tiles, 69,106 um2 (34.06%).
* Decaps: sg13g2_decap_4 has 49% Activ against 34% for sg13g2_fill_4 and
  37% for sg13g2_fill_8. Every four-site slot of a fill_4 or fill_8 (7,837
  and 2 x 37,353, 82,543 slots) keeps 0.18 um (M1.b) from every Via1
  landing; the closest slot is at 0.185 um. The swap alone gave 34.15%
  Activ and Metal1 37.46%.
* Both together, on a GDS with the decaps swapped in the stream: the kit's
  density deck (``run_drc.py --density_only``, 20 minutes) gave Activ
  35.17% with the one-pass tile and no AFil.g, g1, g2, g3 or GFil.g marker;
  GatPoly 20.84%. The full deck on three clips (a macro corner, the slots
  at 0.185 um, a die corner) gave no M1.b and no AFil marker away from the
  clip edges.

Metal
-----

* OpenROAD's density_fill fills every free place with the largest shape of
  its rules file that fits; it has no density target. It took 25 to 41 s.
* The platform's fill.json: Metal1 33.6%, Metal2 31.1% (worst window
  21.4%), Metal3 34.8%, and 44,200 shapes on TopMetal2, which is the
  chip's.
* fill/rules.json (doc/plan.rst, Fill): Metal2 35.55%, Metal3 37.70%,
  Metal4 44.46%, Metal5 40.75%, TopMetal1 45.45%; worst windows 26.44%
  (Metal2) and above. The density deck on that GDS (22 minutes) broke only
  AFil.g (no Activ fill yet) and TM2.c.
* Metal2 with 0.8 um to wires reached only 35.6 to 35.9% before the clock
  keep-out, so it keeps 0.6 um.
* Obstructions: 21,833 dbObstruction shapes over the clock wires changed
  no fill shape. density_fill does not read obstructions. A special net
  with the same shapes, grown by the keep-out, does keep the fill away:
  with 2 um, no fill lies within 2.6 um of a clock wire on Metal2 and 2.8 um
  on Metal3 to Metal5.
* The router's checker does not see dbFill: a 1 um fill shape planted
  across the Metal2 wire of clknet_3_1_0_clk_regs gave no marker, and the
  same rectangle as an obstruction gave ``Short ... obstruction:
  net:clknet_3_1_0_clk_regs``. fill/fill.tcl therefore checks with every
  fill shape as an obstruction.
* OpenRCX does not see dbFill: extraction before and after fill gave the
  same SPEF but for its date line (answer_entry[28], with eight fill
  shapes within 0.8 um, 0.00800441 pF both times). With every fill shape as
  a wire of a special ground net, the extraction saw 650,796 wires against
  339,410, and the total net capacitance rose 4.3% (median net 2.9%, most
  1.80 times).

The fill stage, first version
-----------------------------

fill/fill.tcl at 4 threads on a copy: 82,543 decaps in place of 45,190
fillers, 1,950 clock nets with 21,833 keep-out shapes (same layer only),
fill shapes Metal2 46,047, Metal3 33,598, Metal4 61,117, Metal5 151,956,
TopMetal1 18,668, and no marker of the router's checker with the fill as
obstructions. The session took 17.6 minutes, most of it the checker; ORFS's
final stage and GDS 8.3 minutes, fill/activ.py 55 s.

fill/activ.py's first version deleted each tile's instance one by one, which
took 9 minutes; a second walked the tiles' parent instances and put some
tiles twice (12,433 shapes, 68,309 um2 merged against 69,106 drawn); the
third reads every instance of the top cell once and took 38 s.

Timing and clocks with the fill, first version
-----------------------------------------------

With the views' extraction holding the fill as grounded metal:

* func slow setup +0.385 ns against +0.406 ns for release 1.3 read the same
  way (fill/timing.tcl; sign-off reads +0.441 ns).
* The own clock report at the slow corner failed twice: clk_div4's mean
  3.302 ns against 3.20 +- 0.10 ns, and 31 late-tap registers over the
  clk_core window's 3.05 ns (up to 3.101 ns). clk_core's mean went from
  2.719 to 2.793 ns and its skew from 0.529 to 0.536 ns. The 2 um keep-out
  on each clock wire's own layer does not keep fill off the layers above and
  below, whose plates add the most capacitance.

fill/timing.tcl's first version also counted fanout: 67 pins over the
Liberty limit of 8, the same count on release 1.3's database, which sign-off
passes. Fanout is now printed only; the fill changes no connection.

Clock keep-out on the neighbouring layers
-----------------------------------------

One trial session a variant (fill, then extraction with the fill and the own
clock report at the slow corner), on release 1.3's database:

=========================================  ======  ======  ======  ======  =========  =========  ==========
Clock keep-out                             Metal2  Metal3  Metal4  Metal5  clk_core   clk_div4   Clock report
=========================================  ======  ======  ======  ======  =========  =========  ==========
none (release 1.3, no fill)                27.48%  31.22%  33.11%  8.84%   2.719 ns   3.214 ns   PASS
2 um on the wire's layer                   35.99%  37.91%  44.63%  40.77%  2.793 ns   3.302 ns   FAIL (2)
and the footprint on the layers above and  35.61%  37.71%  43.15%  40.77%  2.730 ns   3.228 ns   PASS
below
=========================================  ======  ======  ======  ======  =========  =========  ==========

Densities here are release 1.3's plus the fill area over the die. With the
footprint keep-out, clk_core's skew is 0.531 ns, the crossings -0.317 and
+0.353 ns, and no late tap lies outside its window; at the fast corner
clk_core's mean moves 4 ps and the report passes. fill/fill.tcl now keeps
both.

Frozen and goals
----------------

signoff's frozen and goals checks on the first version's database, against
release 1.3's 6_final.odb: netlist, placement, clock tree, ports, pins, pin
order and outline unchanged, but the table's exceptions for the decaps
(``*_decap_0``, ``*_decap_1``) failed as names that match no change, and
nets_rerouted came to 1 against a first bound of 0::

    FAIL  frozen       7 of 8 items passed, 216 s
            fail listed: 2 frozen.except names that match no change: *_decap_0, *_decap_1
            fail nets_rerouted: 1 (at most 0)

[frozen] counts no decap, as it counts no filler, and cells_added was 0. The
DEF of each database has the same wiring, net for net, and the same
database with its fill shapes removed gave nets_rerouted 0: [frozen] counts
the fill as one rerouted net. The exceptions were taken out, and the bounds
are cells_added 0 and nets_rerouted 1 (doc/plan.rst, Fill).
