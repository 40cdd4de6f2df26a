r01: first placement of the full design
=======================================

The first synthesis, floorplan and placement of the whole block, with
CONTEXT_DEPTH 16, run with the flow as first written (4 threads).

.. image:: r01_global_place.png
   :width: 600

Synthesis gave 36,301 cells (``reports/synth_stat.txt``). The placed design
failed setup at the slow corner::

    tns max -208.37
    wns max -2.58
    clk_core period_min = 14.01 fmax = 71.38

The failing endpoints fell into three groups:

==========  =========  ===================================================================
Slack (ns)  Endpoints  Path
==========  =========  ===================================================================
-2.581      184        u_config_parser/request_word -> u_answer_queue/g_entry[*].value
-0.964      150        u_clock_reset/phase -> u_packer/buffer
-0.779      4          u_west_receiver/symbol_descriptor -> u_stripper/frame_shift
-0.202      18         u_west_receiver/symbol_descriptor -> u_stripper/frame_gold_init
==========  =========  ===================================================================

Diagnosis: each group was one cycle of logic that the RTL had not
pipelined. Answer formation read the tables, the counters and the status in
the cycle that pushed the answer (about 17 levels with slow fanout buffers).
The phase counter fanned out to the packer's 150 buffer enables at the east
end of the channel. The stripper selected the context entry by beam and
added the two LLR shifts in the frame-start cycle.

A trial global route of this placed database (no clock tree) had no
overflow: Metal2 43.8%, Metal3 53.0%, Metal4 13.3%, Metal5 28.8% of
capacity, 3.81 m of wire.

The cell count was also above the planned 31,000 at every allowed depth, so
CONTEXT_DEPTH went to 8, the value that comes nearest (commit c5319a0).

Fix: the RTL changes of commit 59fddf4, measured in r03. Not checked here:
hold repair, clock tree, routing.
