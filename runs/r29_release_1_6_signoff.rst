r29: ``make signoff`` of all five releases from a clean checkout, release 1.6 signed off
========================================================================================

Build D, run r27's clean clone of 71b4184 with its build folder, was brought
to commit a6a406e with ``git pull`` and ran ``make signoff`` with no
arguments, once, from 07:37 to 09:16 (5,958 s). The pull changed no input of
release 1.2's, 1.4's or 1.5's stages; the new case files under tests/ made
release 1.3's copy and synthesis run again (the same netlist), and release
1.6 was built from its patches and release 1.5's database. The lock's
source stood beside the clone. The machine was otherwise idle but for the
writing of records.

Verdicts
--------

::

    SIGNOFF PASS carthage_dil: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS carthage_dil_eco: 33 passed; not applicable: levels
    SIGNOFF PASS carthage_dil_fill: 33 passed; not applicable: levels
    SIGNOFF PASS carthage_dil_spare: 33 passed; not applicable: levels
    SIGNOFF PASS carthage_dil_gap: 33 passed; not applicable: levels
    SIGNOFF OPEN carthage_dil_density (not signed off): 31 passed; open: drc; not applicable: rebuilt, levels
    SIGNOFF OPEN carthage_dil_spare_density (not signed off): 31 passed; open: drc; not applicable: rebuilt, levels
    SIGNOFF OPEN carthage_dil_gap_density (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, levels, faults
    make signoff: density carthage_dil_density: OPEN, failing: drc:rule/TM2.c
    make signoff: density carthage_dil_spare_density: OPEN, failing: drc:rule/TM2.c
    make signoff: density carthage_dil_gap_density: OPEN, failing: drc:rule/TM2.c
    make signoff: every step passed

Each release run took ``--release``. Release 1.6's run: frozen (base_layers,
ports, pins, pin order, outline: 0 changes), goals (cells added, removed,
resized and moved 0; nets_rerouted 28 against 55), equiv (6,770 of 6,770
registers), rtl (7,051 of 7,100 registers proved, the other 49 on
random cycles), gatesim, faults (gap_stuck_0 and
gap_never_cleared caught), rebuilt (views/gap equal to the built views),
record (within 2% of r28's rows), drc (590 rules, 0 markers, 1,224 s) and
lvs (1,170 s) among the 33. Release runs' drc and lvs times (s): 1.2 1,022
and 1,112; 1.3 1,097 and 843; 1.4 1,250 and 1,064; 1.5 1,333 and 998; 1.6
1,224 and 1,170.

Release 1.6's database
----------------------

Build D's ``make gap-hashes`` gives build A's hashes at every stage (run
r28)::

    7fc212a4d74a194fd423 1_synth 4
    fcd37e873d71952dd99e gap_start 4
    9c0b476749469799652f gap_edited 4
    22f42321200c4460fefc gap_scratch_routed 4
    28720432f5c3422132db gap_routed 4
    b32912d1bb810a58beb4 5_route 4
    b32912d1bb810a58beb4 6_1_fill 4
    b32912d1bb810a58beb4 6_final 4
    d385db852f8810022206 6_final.gds

Own steps of release 1.6
------------------------

Every step passed: views with check-lef and check-abstract, the clock report
at both corners (clk_core 2.729 ns and skew 0.531 ns slow, crossings -0.317
and +0.352 ns slow, -0.145 and +0.126 ns fast), fill-timing (func setup
+0.3942, hold +0.0325; shift setup +7.4782, hold +0.0326 ns), the four-state
run, the latency table (24 cycles, RTL and netlist), the floorplan check,
scan shift (8 chains of 846 to 847 flops), ``gap-wires`` ("COMPARE CHANGED
PASS"), ``gds-xor`` (14 of 40 layers differ, all metal or via),
``gds-xor-bad`` (fails on Activ, GatPoly, Cont, pSD and NWell, as it must),
``gap-inventory``, ``gap-leaf-cost``, ``gap-timing`` (hold +0.128 ns into
m_axis_tuser[2]) and ``gap-lef`` (the LEF equals release 1.5's).

The leaf cost, with both views built from their current databases::

    leaf cost: slow clknet_leaf_168_clk_regs: 4 sinks, arrival change +1.0 to +1.6 ps, slew change +1.7 to +1.7 ps; ...
    leaf cost: slow u_packer/late_tap_net7720: 4 sinks, arrival change +13.2 to +13.5 ps, slew change +10.6 to +10.6 ps; ...
    leaf cost: fast clknet_leaf_168_clk_regs: 4 sinks, arrival change +0.0 to +0.5 ps, slew change +0.6 to +0.7 ps; ...
    leaf cost: fast u_packer/late_tap_net7720: 4 sinks, arrival change +5.2 to +5.5 ps, slew change +4.4 to +4.4 ps; ...

The buf_4 late tap's cost at the slow corner is 13.5 ps against the 10 ps
that doc/plan.rst derived before the run; run r28's lower reading was taken
against a stale baseline (see r28).

Density of release 1.6
----------------------

From the density run's density.log (release 1.5's from run r25):

==========  ===========  ===========  ============
Layer       Release 1.5  Release 1.6  Bound
==========  ===========  ===========  ============
Activ       35.63%       35.63%       35 to 55%
GatPoly     20.81%       20.81%       at least 15%
Metal1      37.45%       37.45%       35 to 60%
Metal2      35.59%       35.56%       35 to 60%
Metal3      37.70%       37.69%       35 to 60%
Metal4      43.16%       43.13%       35 to 60%
Metal5      40.77%       40.78%       35 to 60%
TopMetal1   43.13%       43.04%       25 to 70%
TopMetal2    0.00%        0.00%       25 to 70% (the chip's)
==========  ===========  ===========  ============

The fill fitted again in the cleared windows holds slightly less Metal2 to
Metal4 and TopMetal1 than release 1.5's there; Metal2 passes by 0.56
points. The density run's drc took 1,373 s.

Not checked
-----------

* The worst shift setup path with the fill fell from +7.4968 to +7.4782 ns;
  the path was not traced.
* The stage times of this build were not read; build A's are in r28.
