r17: clock-tree repeat trials and the antenna rounds on r15's database
=====================================================================

Trials that decided the two fixes of release 1.2, each on a copy of a
database of run r15 (runs/r15_clean_rebuild.rst) in a build folder of its
own, at 8 threads.

Clock-tree stage run twice
--------------------------

Two runs of ``make cts`` side by side (trials A and B), each from r15's
3_place.odb (sha1 3982ed2333fedb166d3c, the same in r15 and in the rebuild
of release 1.1, run r16), with the flow of 667d986.

Before the fix, the two runs and r15's own log listed the nets that
flow/clock_fanout.tcl splits in three different orders. The first lines
of each, as printed::

    r15:     clock fanout: clknet_0_u_answer_queue\/g_entry\[5\].entry_clk had 16 loads, now 2 buffers of sg13g2_buf_16
    trial A: clock fanout: clknet_0_clk_div4 had 32 loads, now 4 buffers of sg13g2_buf_16

and between A and B, clknet_0_clk_div4 and
clknet_0_u_answer_queue\/g_entry\[6\].entry_clk stood in other places.
The trials were stopped once their logs had parted. r15 and both builds of
r18 split the same 27 nets and added 56 buffers, in other orders and so
under other names. The procedure sorted the nets with ``lsort -unique`` as
odb handles, strings that hold each object's memory address.

With the nets sorted by name (dfcf55a), both runs wrote the same
database, and so did the two clean builds of run r18 after them::

    b919db9a7801e94e22bf 4_1_cts   trial A, trial B, r18 build A, r18 build B
    90bccba895f6fa02d5da 4_1_cts   r15
    05f031a1e2ade98cb50f 4_1_cts   rebuild of release 1.1 (r16)

Both runs' clock-slew step printed ``CLOCK SLEW PASS: 0 of 6967 register
clock pins over 130 ps at the typical corner, worst 106.2 ps``, as r15's
did.

Antenna rounds on the routed database
-------------------------------------

r15's 5_2_eco_loads.odb (its ECO stage's database after the macro output
loads, before the antenna rounds; 20 nets over the rule) in a ``make
flow-run`` session that sources flow/eco_procs.tcl and
flow/antenna_rounds.tcl, with other runs beside it on the machine.

* First trial: repair_antennas with ``-ratio_margin 20``, looped while a
  net was above 80%. Its first round found the 57 nets above 80% of a limit
  (20 over the rule), but changed only the 20 over the rule. It was
  stopped there, and the rounds were rewritten to place the diodes
  themselves.
* Second trial (flow/antenna_rounds.tcl as committed in c9e2bc4): 37
  minutes for two rounds, each with a detailed route::

      antenna check 1: 20 nets over the rule, 57 nets (67 pins) over 80% of it
      rerouted nets: 57
      antenna check 2: 0 nets over the rule, 1 nets (1 pins) over 80% of it: net6908
      diode antenna_gate_68 at the gate of fanout6892/A (0.96 of its limit)
      rerouted nets: 1
      antenna check 3: 0 nets over the rule, 0 nets (0 pins) over 80% of it

  68 diodes in all. The router's iterations after the first round went
  1259, 80, 55 and 0 violations. The trial's database was not taken further.

The ratio of every pin comes from check_antennas's verbose report (140 MB
on this database). A first reading of it in a Tcl loop took about three
minutes; awk reads it in the committed procedure.

Not done here: a trial of the antenna rounds with no other run on the
machine, and a look at why net6908 needed a second diode.
