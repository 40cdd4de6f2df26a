Carthage-DIL design review
==========================

The plan was reviewed before any design work, from the specification and
the plan alone. Each finding below is a concrete case that was worked
through and shown to fail. The fixes are
carried in :doc:`plan` and :doc:`interface`. A second review of the reset,
divider and frame-boundary rules added cases S1 to S5.

A serious finding broke a frame, an answer or a sign-off check as the plan
stood. A minor one needed an unusual input, or came from a plan that was
unclear rather than wrong.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Back-to-back short QPSK frames are 4,095 beats each, so they end on
       alternate clk_div4 phases. Counted from the capture of the last beat
       the latency reads 24, then 26 cycles, where the specification asks
       for one value.
     - serious
     - Latency is counted from the first clk_div4 edge at or after that
       capture and is exactly 24 cycles. From the capture edge it is 24 or
       26, within 28.
     - Every bench run checks 24 on every frame, with frames ending on both
       phases, and prints FIGURE latency_cycles. The goal holds the largest
       to 28.
   * - R2
     - A short 32APSK frame after a medium frame is due out while the medium
       frame still has about 3,150 of its 6,480 cycles to send. Normal, then
       dummy, then short 32APSK does the same. Only short after normal was
       handled.
     - serious
     - One rule for every length. A frame whose first beat would be due
       before the previous frame's last beat has left is dropped whole and
       counted as an overlap drop. :doc:`integration` states the condition
       that the dwell plan must keep.
     - Bench frames of medium then short 32APSK, and normal then dummy then
       short 32APSK, checking the drop, the counter and the next frame's
       latency.
   * - R3
     - A normal frame holds the east port for 12,960 cycles. Five requests
       sent in that time overflowed a queue of four, and the host cannot be
       held off.
     - serious
     - The queue holds eight answers and the host keeps at most eight
       requests without an answer. A request that finds the queue full
       still takes effect, and its answer is dropped and counted.
     - A bench run with nine requests during a normal frame's output,
       checking eight answers, the lost-answer counter and the ninth
       request's effect.
   * - R4
     - With every flop scanned, a reset synchronizer's second stage carries
       scan data in shift. Each 0 clears its whole domain, chains included.
     - serious
     - With test_mode at 1 the synchronizer is bypassed and passes the port
       straight through, and the tester holds the reset ports inactive in
       shift.
     - Our scan shift simulation through every chain, with the resets
       inactive.
   * - R5
     - A clk_core reset alone restarted the core's copy of the divider phase
       while clk_div4 kept its own, so east beats left 1 to 3 cycles late
       and the latency reached 29. A strobe during the start-up reset was
       lost in a sampler held in reset.
     - serious
     - One two-bit phase counter is the divider. It and the strobe sampler
       have no reset. The divided clocks are gated from it (R8), and
       phase_div2 and phase_div4 show it at the boundary.
     - A bench run with rst_core_n alone in mid-traffic, checking the next
       frame's latency and the phase outputs. Gate-level runs from random
       starts, with the start-up strobe.
   * - R6
     - A 20 ns rst_div2_n pulse in mid-frame looked like an idle gap to
       clk_core, which sent one corrupt frame and lost the next. A clk_div4
       reset could not release a set owned by clk_core. rst_core_n one cycle
       after a clk_div4 edge left m_axis_tvalid high for three cycles.
     - serious
     - Each reset is synchronized into every domain that acts on it, and
       :doc:`interface` tables the outcome of each reset alone. Assertion
       was later made synchronous too (S1), so :doc:`integration` gives a
       minimum pulse width.
     - Bench runs of each reset alone in mid-traffic, each with a beat or an
       answer in the first cycle after the reset ends.
   * - R7
     - At CONTEXT_DEPTH 16 a descriptor with beam 25 indexes past the
       context table. RTL reads X and the netlist reads whatever its mux
       gives.
     - minor
     - Such a frame is dropped and counted as a descriptor drop. The sizing
       rule stays, because any depth from 8 to 32 is accepted.
     - A bench frame with beam equal to CONTEXT_DEPTH (descriptor run).
   * - R8
     - Divider flops and their clock muxes needed about 0.95 ns of lead, so
       they sat near 2.25 ns while clk_core crossing registers sat near
       2.9 ns. The clk_core spread was 0.65 ns against 0.6 before any tree
       spread, and an early macro clock added to it.
     - serious
     - clk_div2 and clk_div4 are taken from the clk_core tree by clock gates
       enabled from the phase counter, one gate longer than clk_core. The
       macro clock gets no useful skew, since the read path keeps about
       1.0 ns without it. scan_clk enters at one root mux.
     - Our insertion-delay and skew scripts on the clock-tree and routed
       databases (means 2.7 and 3.2 ns, clk_core spread with macro pins at
       most 0.6 ns, crossings at most 0.5 ns).
   * - R9
     - OpenROAD and sign-off count the macros in utilization. By that count
       the 4.4 mm2 core is at 84%, and 52% would need 7.1 mm2. The channel
       alone also runs denser than 52%.
     - serious
     - No change. We keep cell area over the core less the macros, because
       the specification says the macros cover most of the area, which holds
       only by this count (67% against 42%). Both figures are reported and
       stated in :doc:`plan`. Channel density is judged at placement and
       global route, and free area moves into the channel if it overflows.
     - The first placement run and our utilization script. The outline is
       set from the measured cell area at RTL freeze.
   * - R10
     - If pilots are dropped or spread pairs combined before descrambling, a
       pilot-on normal 32APSK frame loses Gold-code alignment after payload
       symbol 1,440, and spread pairs are summed out of phase.
     - minor
     - The Gold code runs over every symbol after the PL header.
       Descrambling comes first, then pilot removal and pair combining.
     - Bench runs with a pilot-on normal 32APSK frame and a VL-SNR spread
       frame.
   * - R11
     - A short 16APSK column is 337.5 words, padded to 338, so 1,352 words
       feed 810 beats. That is slightly over five reads in 12 cycles, and
       six at each column end.
     - minor
     - The reader reads whenever the packer needs a word. The writer waits
       one or two cycles at most.
     - The bench's short 16APSK frame.
   * - R12
     - The kit's fast SRAM view is at -55 C and the fast cells at -40 C, so
       a file name built from the corner name finds no SRAM view.
     - minor
     - The flow names the SRAM fast view explicitly, and :doc:`plan` states
       the pairing.
     - Sign-off's corners and timing checks.
   * - R13
     - 64 of the 68 Metal4 ports of a macro's VDD! run only 38.8 um in from
       its pin edge. A uniform Metal5 pitch can miss that band and leave
       the macro's support logic fed through only four straps.
     - minor
     - A VDD and VSS pair of Metal5 straps is placed inside that band of
       each macro, by query from its pins.
     - Sign-off's grid and ir checks, and the layout picture.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Resets asserted asynchronously reach clk_core logic that keeps
       running. A set-ownership flop sees rst_div4_n fall inside its setup
       window, and rst_div2_n clears west registers while clk_core samples a
       configuration beat from them.
     - serious
     - Both edges of every reset are synchronized, and reset_sync has no
       asynchronous path. Another domain's reset is used only as
       synchronous data, and registers that feed a running domain are
       cleared synchronously.
     - The reset bench runs, and sign-off's crossings and recovery and
       removal checks.
   * - S2
     - clk_core saw the end of a clk_div4 reset before the east port did,
       so a frame due in between lost its first beats.
     - serious
     - clk_core's view of the east port's reset is taken from the clk_div4
       synchronizer's output. A frame due before the port can launch is
       dropped whole and counted as an east drop, and answers wait.
     - reset_div4 run.
   * - S3
     - After an abandoned frame, which has no TLAST, the decoder cannot tell
       where the next frame starts.
     - serious
     - m_axis_tuser[1] marks the first beat of every frame. The decoder
       discards an unfinished frame when it sees it.
     - reset_div4 and strobe runs.
   * - S4
     - The edge on which sync_strobe restarts the dividers was not fixed,
       and a gated divider is naturally one cycle late, so our clocks could
       run one cycle off the neighbours'.
     - serious
     - :doc:`interface` fixes it. Edge S + 2 after the edge S that samples
       the strobe is the first common divided edge, and the gate enables
       are decoded to match.
     - Strobe run, and every run's check of the phase against an
       independent divider in the bench.
   * - S5
     - A frame start before the previous frame was complete had no defined
       outcome, and the old frame's accumulators, row count and queued
       writes would mix into the new frame.
     - serious
     - The unfinished frame is dropped and counted as truncated. An abort
       travels down the pipeline in order, ahead of the new frame's start,
       and clears the accumulators, the row count and the queued writes.
     - Descriptor run.
