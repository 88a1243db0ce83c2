Hadar-IPSE sequence overflow ECO
================================

The second customer's revision of ``ipse`` sends an outbound packet to the exception path when its
SA has extended sequence numbers disabled and the SA's counter is already at 2^32 - 1. The packet
leaves pass 1 with the new reason code 10, ``SEQ_OVERFLOW``, and the counter holds instead of
carrying into its high half. The base revision ships without the change, so the change is made as
an ECO on the base's final database: the base's RTL, scripts and database stay as they are, and
``make`` builds the revision from them.

What the ports show is in the Hadar-IPSE interface note as the patch changes it (reason codes, and
the paragraph under the sequence word). ``SEQ_OVERFLOW`` beats are not counted, since the
``REASON_n`` counters stop at 9 and a new counter would cost 32 flops and a register address.

Change
------

The packet's count is the forward register's word on a forward hit and the merged bank word
otherwise (``base_count``). P5 registers whether the count stops, and the stop is acted on one
cycle later, in the even slot in which P6 writes the count back:

.. code-block:: systemverilog

   p5_count_stop <= p4_outbound & ~ctx_esn & (&base_count[31:0]);   // P5 register
   seq_overflow   = p5_count_stop & ~p5_sa_invalid;

In that slot the write-back of the sequence word is skipped, so the bank keeps 2^32 - 1, and the
forward entry is cleared. The packet in P3, which is captured into P4 in the same slot, takes no
forward hit, so it reads the count that the banks still hold and stops too. ``seq_overflow``
replaces the reason with 10 in P6, ahead of every other reason (an overflow comes only from an
outbound packet of a valid SA, whose early reason is none). The forward register's load, its
incrementer loop and the P5 flags stay as in the base, and no stage is added, so both latencies
stay as they are.

A first form decided in P5 itself: the forward entry's load and ``p5_sa_invalid`` took the stop in
the same cycle as the one-cycle forward. There the merged bank word (about 0.97 ns at SS),
``ctx_esn`` (1.05 ns) and ``sa_invalid`` (1.2 ns) met the count's top check before the P5 flops,
and four routed variants of it (R33 to R36) missed setup at ``u_sa.fwd_valid`` by 22 to 76 ps.
In the registered form only ``p5_count_stop`` sees late inputs, with ``ctx_esn`` at its last gate,
and every action in the even slot starts at a flop.

A later packet of the same SA is either the one that this slot captures, whose forward hit is
killed, or comes later and finds the entry cleared. The bench's ``replay`` run sends packets of one
SA back to back (forward hits) and after a gap (bank reads) into the stop, then writes the
sequence word and checks that the count resumes. It fails on the RTL with any one of the three
actions taken out (hand mutants: no forward-hit kill, no entry clear, no write-back skip).

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``eco/seq_overflow.patch``
     - ``rtl/ipse_sa.sv`` and the interface note
   * - ``eco/seq_overflow_bench.patch``
     - the reference model and the ``replay`` run of the bench
   * - ``eco/eco.mk``
     - the copy in ``build/eco/src``, its synthesis, the ECO stage and its finish
   * - ``flow/seq_overflow.tcl``
     - the ECO stage on the base's final database
   * - ``signoff/ipse_eco.toml``
     - the revision's sign-off configuration, with the same locked limits as the base

Netlist change
--------------

The stage finds every object by its name in the base netlist and stops if one is missing. Flops
keep their RTL names through synthesis, and the combinational nets that it reads carry RTL names
too (``p1_seq_rdata``, ``p1_ctx_rdata``, ``p1_hold``, ``u_sa.reason``). The placement stage removes
the mapper's buffer on ``p1_seq_wr``, so the stage takes the net that fed that buffer in the
synthesized netlist.

.. list-table::
   :header-rows: 1

   * - function
     - cells
     - inputs
   * - forward word's low half all ones
     - 10 OR4, 1 NOR2
     - QN of ``u_sa.seq_wr_data[95:64]`` (``fwd_count``)
   * - bank word's low half all ones, in two halves
     - 10 AND4
     - ``p1_seq_rdata[95:64]``
   * - the stop, from the word that the forward hit picks
     - 2 INV, 1 AO32, 1 NOR3
     - QN of ``u_sa.p4_fwd_hit`` and ``u_sa.p4_outbound``, ``p1_ctx_rdata[13]`` (``ctx_esn``)
   * - ``u_sa.p5_count_stop``
     - 1 SDFHx1, 1 INV
     - P5 clock leaf and scan enable of ``u_sa.p5_sa_invalid``
   * - forward hit of the captured packet
     - 1 AND2
     - the old D of ``u_sa.p4_fwd_hit``
   * - forward entry cleared in the even slot
     - 1 OR4, 1 AND2
     - QN of ``u_sa.slot`` and ``u_sa.p4_valid``, ``p1_hold``, the old D of ``u_sa.fwd_valid``
   * - write-back skipped
     - 1 AND2
     - the even-slot input of the last gate of ``seq_wr``
   * - reason 10
     - 1 AND2, 1 NAND2, 2 OR2, 2 AND2
     - QN of ``u_sa.p5_sa_invalid``, the old drivers of ``u_sa.reason[3:0]``, which move to new nets
   * - no tag for the stopping packet
     - 1 AND2
     - the input of ``tag_take``'s last gate (an AND) that ``p5_sa_invalid`` drives, else the one
       within a gate of it

That is 38 cells, one of them a flop, against the 250 instances that the revision may add or move.
No base cell is resized or swapped (``cells_resized`` 0). Synthesis forms ``tag_take`` from the
early reason and the P5 flags rather than from the reason's nets, so the tag is gated on its own;
without it, equivalence on R37 found 2,654 reorder registers differing and the final netlist's
bench run timed out waiting for completions.
The write-back's stop enters at the even-slot input of ``seq_wr``'s last gate, because that
gate's output had 18.5 ps of setup on R32 (into the sequence write buffer's retire select) and an
AND2 after it would have taken the path below zero.

Timing is judged before the detailed route, with the edited nets estimated from placement and
every other net at the base's extraction; the stage routes only if every changed endpoint has 15
ps of setup.

Status
------

On R45's final database, which ``make`` built from synthesis, the stage added 38 cells with no old
cell moved or resized, and rerouted with no violation; its finish stage read +8.3 ps of setup at
SS and +1.2 ps of hold at FF. ``signoff run signoff/ipse_eco.toml --record`` on that database
printed ``SIGNOFF PASS ipse_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults,
record``, with setup +8.3 ps at SS and hold +0.3 ps at SS and +0.9 ps at FF; ``runs/signoff.csv``
holds its figures. On the rebuilt base the take's last gate had two inputs from
``p5_sa_invalid``, one driven by the flop itself and one through a gate; the stage takes the one
that the flop drives. The same stage on R32 (the earlier RTL) was R40.

Layout
------

Every new cell starts at the mean of the pins that it connects to and is legalized with every old
cell locked, so no old cell moves. The new flop hangs on the clock leaf of ``p5_sa_invalid`` and
takes its place in its scan chain, just ahead of it; ``scan_chains.txt`` of the revision lists it
there. Fill is placed again around the new cells. Only the nets on new cells lose their wires, and
the detailed route keeps every other wire.
