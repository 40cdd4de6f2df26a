r28: release 1.6, the gap flag as a metal-only ECO in spare cells
=================================================================

East TUSER bit 2 becomes ``gap``, 1 on the first beat of the first frame
after an overlap drop (doc/interface.rst, East TUSER). This run made the
change on release 1.5's final database from its spare cells, by metal and
via changes alone, in the development checkout (build A), at GAP_THREADS =
4, from commit 6880090 (RTL patch and configuration) to d6139e6 (stage,
checks, patches and views), and signed it off without the release bars.

Patched RTL
-----------

``make gap-synth`` gives 36,496 cells (release 1.3's resynthesis: 36,449).
The gap logic in it: ``gap_pending`` (a dfrbpq_1 on clk_core with
core_rst_n on its reset, D from an o21ai_1 and a nand2_1),
``stage_user[2]`` (D from an a22oi_1 and a nor2_1, with ``stage_gap`` a
nor2b_1), and the port flop ``m_axis_tuser[2]`` behind u_packer/u_east/_517_
and _518_, which release 1.2's netlist already holds with bit 2 on a tie.
So the ECO needs two spare flops, gates for two D functions, and one pin
moved at the port (doc/plan.rst, ECO: gap flag (release 1.6)).

The first bench against the patched model failed one beat in reset_div4
(cycle 50512, gap 1 seen, 0 expected). The specification had said that a
first beat committed and then lost to a clk_div4 reset clears the flag; no
such beat exists, because the port is already in reset in the commit cycle
of a beat due at e3, and the RTL drops that frame whole. The sentence was
replaced (an east drop leaves the flag as it is), and the model, cases and
bench were brought into line with it. The RTL did not change.

ECO stage
---------

eco/gap/mapping.json (written before the first run) names seven spares:
spare_r2c16_dff (``gap_pending``), spare_r2c15_a21o, spare_r2c17_mux2,
spare_r2c17_a21o, spare_r2c18_inv, spare_r2c18_nor2 and spare_r2c18_dff
(``stage_user[2]``), and three pins moved: the port gate's B from its tie to
``stage_user[2]``, and two scan inputs. From the logs of ``make
gap-route``::

    gap eco: 25 nets whose pins changed: clknet_leaf_168_clk_regs eco_gap_first ... u_scheduler/waiting_descriptor\[16\]
    gap eco: 2 nets left with one pin, their wiring removed: net1038 spare_r2c18_lo0
    gap eco: clock nets to route: clknet_leaf_168_clk_regs u_packer/late_tap_net7720
    gap eco: 8400 metal fill shapes removed within 15 um of the routed nets
    gap route: 25 nets named, 25 nets to route
    gap route: markers after detailed routing: 0
    gap splice: routing markers on the spliced design: 0
    refill: 8514 fill shapes added; fill shapes after: Metal2 42674 Metal5 152124 Metal4 54834 Metal3 32895 TopMetal1 18449
    refill: routing markers with the fill as obstructions: 0

The first routing round left no marker, so no neighbour was freed. Unlike
the rehearsal (run r25), whose first round left a Metal2 marker, the nets
here were routed with the fill cleared in each net's own window only.

New paths
---------

``make gap-timing``, one corner a session on the flow's extraction of the
ECO stage's database (eco/gap/timing.tcl)::

    slow corner: setup slack to spare_r2c16_dff/D 7.274 ns
    slow corner: setup slack to spare_r2c18_dff/D 6.164 ns
    slow corner: setup slack to u_packer/u_east/m_axis_tuser[2]$_SDFF_PN0_/D 9.927 ns
    slow corner: worst setup slack 0.440 ns, total 0.000 ns; slew 1757, capacitance 0, fanout 68
    fast corner: hold slack to spare_r2c16_dff/D 0.379 ns
    fast corner: hold slack to spare_r2c18_dff/D 0.326 ns
    fast corner: hold slack to u_packer/u_east/m_axis_tuser[2]$_SDFF_PN0_/D 0.128 ns
    fast corner: worst hold slack 0.035 ns, total 0.000 ns; slew 0, capacitance 0, fanout 68

The clk_core to clk_div4 crossing into the port flop holds by 0.128 ns at
the fast corner with no delay added: ``stage_user[2]`` is launched from the
late tap u_packer/late_tap_net7720 and reaches the port through about 100
um of wire and two gates. No hold fix was needed. The slew count (1,757
pins over the Liberty default in this session) is release 1.3's ECO
session's count, unchanged.

Clock cost
----------

``make gap-leaf-cost``, the views' SPEF of release 1.5 and 1.6 (with the
fill as grounded metal)::

    leaf cost: slow clknet_leaf_168_clk_regs: 4 sinks, arrival change +0.7 to +1.3 ps, slew change +1.7 to +1.7 ps; new sink spare_r2c16_dff/CLK at 2.8629 ns (+0.5 ps from the old sinks' mean), slew 35.3 ps
    leaf cost: slow u_packer/late_tap_net7720: 4 sinks, arrival change +9.1 to +9.4 ps, slew change +10.8 to +10.8 ps; new sink spare_r2c18_dff/CLK at 3.1498 ns (+0.4 ps from the old sinks' mean), slew 64.2 ps
    leaf cost: fast clknet_leaf_168_clk_regs: 4 sinks, arrival change -0.1 to +0.4 ps, slew change +0.6 to +0.7 ps; ...
    leaf cost: fast u_packer/late_tap_net7720: 4 sinks, arrival change +4.0 to +4.3 ps, slew change +4.4 to +4.4 ps; ...

doc/plan.rst derived about 3 ps for the buf_16 leaf and 10 ps for the buf_4
late tap at the slow corner. These readings are void: build A's release
1.5 views' SPEF (written on 22 December) predates its release 1.5 database
(rebuilt on 23 December), so the baseline was extracted from an older
database. Run r29, with both views built from the current databases in a
clean clone, read +1.0 to +1.6 ps and +13.2 to +13.5 ps at the slow corner
(+0.0 to +0.5 and +5.2 to +5.5 ps at the fast corner); release 1.6's side
is the same in both runs (new sinks at 2.8629 and 3.1498 ns).

Own checks
----------

=======================================  ==========================================================
Check                                    Result
=======================================  ==========================================================
``make gds-xor`` (1.6 against 1.5)       PASS, 40 layers compared, 14 differ, all metal or via:
                                         Metal1 to Metal5 drawing, Metal2 to TopMetal1 filler, Via1
                                         to Via4; Activ, GatPoly, Cont, pSD, NWell identical (438 s)
``make gds-xor-bad`` (1.5 against 1.4)   the check fails on Activ, GatPoly, Cont, pSD and NWell, as
                                         it must
``make gap-wires``                       PASS: 20 existing nets changed, each listed; 7 nets added,
                                         all routed; no other net's wiring changed
own clock report, slow                   clk_core 2.729 ns, skew 0.531; clk_div2 3.183, 0.129;
                                         clk_div4 3.227, 0.068; crossing -0.317 and +0.352 ns
own clock report, fast                   skew 0.214, 0.065, 0.020 ns; crossing -0.145 and +0.126 ns
``make fill-timing``                     func setup +0.3942, hold +0.0325; shift setup +7.4782,
                                         hold +0.0326 ns
scan shift                               8 chains, 846 flops but chains 6 and 7 with 847; all bits
                                         compared pass
floorplan check (legal)                  passed
views, check-lef, check-abstract         LEF equal to release 1.5's; ABSTRACT PASS
``make gap-inventory``                   nearest.py offers none of the seven used spares
=======================================  ==========================================================

Sign-off without the release bars
---------------------------------

``signoff run signoff/carthage_dil_gap.toml -j 4`` (build/signoff/gap_trial1,
on the first version of the patched cases and before the views were
committed): 27 checks passed, among them frozen (base_layers, ports, pins,
pin order, outline: 0 changes), equiv, rtl, slack, clocks, lvs, antenna,
ir, power and drc with the kit's extra rules (862 rules, 0 markers, 2,544
s on a shared machine). Goals: cells_added, removed, resized and moved 0;
nets_rerouted 28 against the bound of 55 (27 changed nets and the fill).
It failed bench, coverage, mutants and gatesim on the reset_div4 beat above
(fixed in the patched copy since), rebuilt (views not yet committed) and
record (no row yet).

Repeat and hashes
-----------------

The edit session then pinned its thread count (915f3ce), which changed the
stage's inputs, so ``make gap-final`` rebuilt the ECO stage and the final
stage in the same build folder. Every database came out as in the first
build (``make gap-hashes``)::

    7fc212a4d74a194fd423 1_synth 4
    fcd37e873d71952dd99e gap_start 4
    9c0b476749469799652f gap_edited 4
    22f42321200c4460fefc gap_scratch_routed 4
    28720432f5c3422132db gap_routed 4
    b32912d1bb810a58beb4 5_route 4
    b32912d1bb810a58beb4 6_1_fill 4
    b32912d1bb810a58beb4 6_final 4
    d385db852f8810022206 6_final.gds

gap_start is release 1.5's final database (fcd37e873d71952dd99e). ORFS's
final stage leaves the database as the ECO stage wrote it. In the rebuild
the ECO stage took about 16 minutes at 4 threads, from the session logs'
times: the edit about 2, the scratch routing 2, the splice with the
router's check 5 and the fill with its check 7. ORFS's final stage, the GDS
and the Activ fill took about 5 more.

Latency and records
-------------------

``make latency-table`` on release 1.6's final netlist with the patched
bench: 24 cycles for every acceptance frame on the RTL and on the netlist
(24 or 26 from the capture edge), and the four-state check passed. The
record rows of carthage_dil_gap and carthage_dil_gap_density came from
``signoff run --record --only
bench,size,placement,exceptions,constrained,power,slack,routing`` on the
rebuilt database: setup +0.440435 ns, hold +0.034708 ns, power 43.7837 mW,
wire length 3,209,833 um, 36,496 synthesized cells, 41,488 timed endpoints.

CI
--

.ci/run in a clean clone of 915f3ce with an empty HOME, at nice 10 beside
the ECO stage's rebuild: passed in 624 s, the patched copy's pytest (42
tests), bench, mutants and faults among its steps.

What was not done
-----------------

* The same-cycle rule (an overlap drop in the cycle of a commit counts
  toward the following frame) cannot occur at the ports, since ``C + 17``
  and ``L - 2`` differ in parity; the model tests it with made-up times
  only, and a fault that breaks it in the RTL would survive.
* A phase drop with the flag set is tested in the model only, not in the
  bench.
