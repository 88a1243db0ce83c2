Hadar-IPSE design review
========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan.
Each row is a fault that was shown with a concrete case, the fix that went into the plan, and the
test or run that covers it. A second reading of the plan later raised rows S1 to S6, which were
handled the same way. Run names are the testbench's ``+test=`` values.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Both passes read on the same bank slot: a single tunnel in both directions puts two reads
       on one single-port context bank every even cycle, and each pass falls to about 300 Mpps.
     - high
     - Slots are set by the edge at which the bank samples (pass 1 even, pass 2 odd) and each
       pipeline's parity follows from that edge.
     - ``workload``: one tunnel in both directions, both passes at 496 or more per 1,000 cycles.
       Measured 499.4 on both passes on the RTL of 617dfa2
   * - R2
     - Pass-2 latency of 8 to 9 cycles against a budget of 7.
     - high
     - Latency counts from the ``cpl_`` transfer; a head completion is popped from the intake
       register; the checksum starts from a per-SA constant; the arbiter loads the ``fwd_``
       register. 6 cycles, 7 with the parity wait.
     - ``latency`` prints ``pass2_latency_cycles`` with completions on both parities; every run
       asserts the budget on every packet
   * - R3
     - SAs in paired order (0, 4, 1, 5, ...) made a write-back take the slot of the next read, so
       every second packet stalled.
     - high
     - Write buffers per bank, searched on reads and retired in any slot without a read; counter
       writes in the even slot; head select prefers another bank.
     - ``workload``: random and paired order, 496 or more per 1,000 cycles. Measured 499.4 on
       both passes on the RTL of 617dfa2
   * - R4
     - With the AXI4-Lite divider inside the block, the two reset synchronizers could release a
       cycle apart and an 830 ps input had 3 ps left; the divider could also stop for good.
     - high
     - ``axi_clk`` enters on ``aclk``, divided outside and edge-aligned; no divider inside; the two
       trees are balanced.
     - sign-off timing in ``func`` with the crossings timed as synchronous paths; inter-clock skew
       by ``scripts/clock_skew.tcl``. On the routed database of R10, with the sign-off
       parasitics, the mean register arrivals of ``clk`` and ``axi_clk`` differ by 4.6 ps at SS
       and 23.2 ps at FF
   * - R5
     - A software write to a busy SA's sequence word was overwritten by the write-back of a packet
       in flight and answered OKAY.
     - high
     - The access enters its pass as a pseudo-packet through the forward registers and write
       buffers.
     - ``axi_race``: writes and clears of sequence and counter words under full traffic
   * - R6
     - After a core reset alone, an old completion of tag 0 was taken as the new packet's result.
     - high
     - An epoch bit in the tag flips on every core reset; old-epoch completions are dropped and
       counted.
     - ``reset``: core reset in mid-traffic with old completions still returned
   * - R7
     - Rewriting an SA with packets in the cipher gave headers that did not match the ICV, and
       reuse as inbound let an old number move the new window.
     - high
     - Per-tag record with the SA generation; a context write advances it; a mismatch leaves as
       ``SA_CHANGED``.
     - ``sa_rewrite``
   * - R8
     - A forced AXI4-Lite slot stalled a packet in flight, so pass 1 took 10 cycles.
     - medium
     - The bubble is made at the pass entry, never in flight.
     - latency assertion active in ``axi_race``
   * - R9
     - The core was sized before scan, and five or six ways did not fit two columns.
     - medium
     - ``W`` is derived from the scan-replaced netlist; ways in columns of at most two.
     - floorplan utilization over the L, in the runs record: 51.99% at W = 193.32 um (R12)
   * - R10
     - Pass 2 had no SA row address and no source for the outbound sequence number.
     - medium
     - The tag record holds the SA index; the completion echoes the sequence number.
     - ``queues``: SAs 5 and 37 share a queue, many packets in flight
   * - R11
     - A ready output could complete a transfer in the cycle a reset asserted, losing the beat.
     - medium
     - Every ready is gated by its domain's reset.
     - ``reset``: resets at random offsets in mid-traffic

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The synchronizer output asserted between edges and gated ``rx_ready`` inside the parser's
       setup window; with ``rst_axi_n`` alone the same edge reached the CSR's synchronous-reset
       flops untimed.
     - high
     - Two plain retiming flops follow each synchronizer; the logic resets and the ready gating
       come from the last one, so the reset asserts and releases on clock edges. The minimum reset
       length covers the added cycles.
     - ``reset``: ready outputs change only at clock edges; ``rst_min``
   * - S2
     - Four context writes bring the 2-bit generation back to its old value, so a packet from the
       old SA passes the check and moves the new window.
     - high
     - A context write also marks stale every outstanding tag record of the SA; a stale record
       leaves as ``SA_CHANGED``.
     - ``sa_rewrite``: four context writes with an old packet still out
   * - S3
     - Two core resets restore the epoch, so stale completions match new packets.
     - high
     - After every core reset a flush descriptor goes out, and every completion before its
       completion is dropped; ``rx_ready`` rises only after it.
     - ``reset``: two resets, the second during the sweep; protocol model 1
   * - S4
     - The bank preference in the round-robin pop could starve a ready queue without end.
     - medium
     - When the preference skips a ready queue, the pointer stays on it.
     - ``queues``: fairness case on queues 0, 1 and 4; in every run, a pop in the bank of the pop
       before while an outbound head of another bank was ready fails (``make bench-bad``)
   * - S5
     - Changing TTL or DSCP made every stored checksum constant wrong.
     - medium
     - TTL and DSCP are left out of the constant and added in Q3 from ``OUTER``.
     - ``axi_race``: ``OUTER`` changed after the SAs are written
   * - S6
     - An AXI4-Lite reset left an old table access pending in the core, which could then write the
       next access's data.
     - high
     - The core side holds the access and is not reset by ``rst_axi_n``; the AXI4-Lite readies stay
       low until it ends, and its response is discarded.
     - ``reset``: AXI4-Lite reset with an access waiting behind ``desc_ready`` low

ECO revision
------------

Before the registered form of the sequence overflow was built, one reader who had not written it
read the changed part of ``ipse_sa`` against the requirements and the interface note as the patch
changes it, with its own simulations on a copy of the bench. No case was found in which the RTL
gives a wrong reason, counter or sequence number. Two rows came out of the reading. The reader
also worked through, by reading, that P4 and P5 hold the same packet in every even cycle with ``p4_valid``, held
frames included, and that a stale stop while P4 holds a bubble only meets a cleared forward entry.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The bench reached the overflow decision only six times and never read the sequence word
       right behind it. A mutant that lets a table 2 read keep its forward hit in the stop's slot
       passed every run: with SA 64 at 0xFFFF_FFFE, two packets one frame apart and then a table 2
       read, the read returned 0x00000001_00000000 instead of 0x00000000_FFFFFFFF.
     - medium
     - Phases for the case, written by the reader, joined the ``replay`` run in the revision's
       bench patch (the locked limits allow 12 bench runs, so no run was added).
     - ``replay``, its last phases: one SA at full rate with table reads racing it, mixed SAs
       with back-pressure, gaps, reads and counter writes, ESN set while the counter holds, an
       invalid SA at the top
   * - E2
     - The interface note ended the held state only with a write of the sequence word. A context
       write that enables extended sequence numbers ends it too, and the next packet takes
       0x00000001_00000000; a verifier working from the note would expect the overflow to go on.
     - low
     - The note names both ways out.
     - ``replay``: the phase that sets ESN while the counter holds
