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

The check sits on the P5 sequence forward. The packet's count is the forward register's word on a
forward hit and the merged bank word otherwise (``base_count``), so the check reads the low half of
the same word that P5 increments:

.. code-block:: systemverilog

   count_at_top = p4_outbound & ~ctx_esn & (&base_count[31:0]);
   seq_overflow = count_at_top & ~sa_invalid;

An overflowing packet is then handled as a packet of an invalid SA already is. ``p5_sa_invalid``
is set, so the P6 write-back of the sequence word and the tag are skipped, and the forward entry is
dropped, so the next packet of the SA reads the bank, which still holds 2^32 - 1. Both use
``count_at_top``, which leaves out ``sa_invalid``, because an invalid SA's packet drops the entry
and skips the write-back anyway and ``sa_invalid`` is the latest input of P5. A new P5 flop,
``p5_seq_overflow``, replaces the reason with 10 in P6. The count itself and its one-cycle loop do
not change, and no stage is added, so both latencies stay as they are.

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
keep their RTL names through synthesis, and the few combinational nets that it reads carry RTL
names too (``u_sa.sa_invalid``, ``u_sa.reason``, ``p1_seq_rdata``, ``p1_ctx_rdata``).

.. list-table::
   :header-rows: 1

   * - function
     - cells
     - inputs
   * - forward word's low half all ones
     - 10 OR4, 1 NOR2
     - QN of ``u_sa.seq_wr_data[95:64]`` (``fwd_count``)
   * - bank word's low half all ones, in two halves
     - 16 NAND2, 8 NOR2, 4 NAND2, 2 NOR2
     - ``p1_seq_rdata[95:64]``
   * - ``count_at_top``, from the word that the forward hit picks
     - 1 INV, 1 NOR2, 2 NAND3, 1 NAND2, 2 AND2
     - QN of ``u_sa.p4_fwd_hit`` and ``u_sa.p4_outbound``, ``p1_ctx_rdata[13]`` (``ctx_esn``)
   * - ``seq_overflow`` and the invalid flag
     - 1 NOR2, 1 OR2
     - ``u_sa.sa_invalid``
   * - ``u_sa.p5_seq_overflow``
     - 1 SDFHx1
     - P5 clock leaf and scan enable of ``u_sa.p5_sa_invalid``
   * - forward entry dropped
     - 1 NAND2, 1 AND2
     - ``count_at_top``, the forward clock gate's enable, the old D of ``u_sa.fwd_valid``
   * - reason 10
     - 1 INV, 2 OR2, 2 AND2
     - the old drivers of ``u_sa.reason[3:0]``, which move to new nets

That is 58 cells, one of them a flop, against the 250 instances that the revision may add or move.
The late inputs decide the structure. ``sa_invalid`` arrives at about 1.2 ns at SS and meets one
gate before each P5 flop. The merged bank word arrives at about 0.97 ns, and a tree of two-input
gates takes it to its halves in four levels. A first version took the forward entry's drop
from ``seq_overflow`` and missed setup at ``fwd_valid`` by 35 ps (R33). With ``count_at_top`` and
an AND4 tree on the bank word, the miss was 31 ps, all of it in the tree (R34). With the NAND2
and NOR2 tree, ``ctx_esn`` (about 1.05 ns) still passed four gates before the drop and missed by
22.2 ps (R35), the best of the four runs, and the stage's script is R35's. Moving ``ctx_esn`` to the
last gate made it worse, -76.3 ps, since the tree's gates then drove longer wires (R36).

Status
------

The revision is not signed off. Setup at SS misses by 22.2 ps at ``u_sa.fwd_valid`` in the ECO
stage's own extraction (R35), and no run of ``signoff run signoff/ipse_eco.toml`` on a routed ECO
database has been made. Its function checks pass on the changed sources (design, bench,
coverage, mutants). The next step is a sized or SLVT form of the drop's last four gates, or
taking the drop from the forward register's next count, judged at global route before the
detailed route.

Layout
------

Every new cell starts at the mean of the pins that it connects to and is legalized with every old
cell locked, so no old cell moves. The new flop hangs on the clock leaf of ``p5_sa_invalid`` and
takes its place in its scan chain, just ahead of it; ``scan_chains.txt`` of the revision lists it
there. Fill is placed again around the new cells. Only the nets on new cells lose their wires, and
the detailed route keeps every other wire.
