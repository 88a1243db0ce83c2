R33 to R36: the sequence overflow ECO on R32
============================================

The ECO stage (``flow/seq_overflow.tcl``) ran four times on R32's final database, each time with
the RTL patch of its commit, at eight threads. Each run added its cells, legalized them with every
old cell locked, rerouted the touched nets with every other wire kept and reported timing on the
platform extraction, which was within 0.2 ps of sign-off on R29 and R32.

R33: overflow into the forward entry's drop
-------------------------------------------

The first netlist change (37 cells) took the drop of the forward entry from ``seq_overflow``,
which includes ``sa_invalid``. It routed with no violation and missed setup at ``fwd_valid``:

.. code-block:: text

   1195.0 ^ _107390_/Y (AO21x1_ASAP7_75t_L)           sa_invalid
   1218.8 v seq_overflow_valid_sa/Y (NOR3x1_ASAP7_75t_L)
   1261.0 v seq_overflow_and/Y (AND2x2_ASAP7_75t_L)
   1280.4 ^ seq_overflow_valid_keep/Y (NAND2x1_ASAP7_75t_L)
   1306.5 ^ seq_overflow_valid_next/Y (AND2x2_ASAP7_75t_L)
          -35.1   slack (VIOLATED)

``sa_invalid`` comes from the context banks at 1.19 ns, later than the 1.14 ns read off R32 before
the change, because it now has three loads. Its SPEF also lost every pin of the new cells
(STA-1652, ``pin seq_overflow_valid_keep:18 not found``): each new cell had its output net's
name, and the SPEF name map gave both the same index.

Fix: an invalid SA's packet drops the forward entry and skips the write-back anyway, so the drop
and the invalid flag take ``count_at_top``, which leaves out ``sa_invalid`` (RTL patch changed to
match), and only the reason's flop takes ``sa_invalid``, through one NOR2. Cells are named apart
from their nets.

R34: the bank word's AND4 tree
------------------------------

With ``count_at_top`` the ``sa_invalid`` paths met (``p5_seq_overflow`` +20.7 ps), and the bank
word became the late input:

.. code-block:: text

    969.9 ^ _064456_/Y (OR3x1_ASAP7_75t_L)             p1_seq_rdata[81]
   1033.4 ^ seq_overflow_bank_and4_cell/Y (AND4x1_ASAP7_75t_L)
   1088.2 ^ seq_overflow_bank_half1_cell/Y (AND4x1_ASAP7_75t_L)
   1124.6 ^ seq_overflow_bank_full_cell/Y (AND2x2_ASAP7_75t_L)
   1167.0 ^ seq_overflow_base_full_cell/Y (AO22x1_ASAP7_75t_L)
   1190.4 v seq_overflow_top_n_cell/Y (NAND2x1_ASAP7_75t_L)
   1226.1 ^ seq_overflow_top_cell/Y (INVx1_ASAP7_75t_L)
   1243.1 v seq_overflow_valid_keep_cell/Y (NAND2x1_ASAP7_75t_L)
   1275.5 v seq_overflow_valid_next_cell/Y (AND2x2_ASAP7_75t_L)
          -31.0   slack (VIOLATED)                      fwd_valid; p5_sa_invalid -1.5

The AND4 and AND2 gates took 155 ps and the word pick after them 42 ps. The platform bars the
fast NAND4 and NOR4 sizes (``*xp*``), so the tree used AND4x1.

Fix: the bank word passes four levels of NAND2 and NOR2 to two halves, and the halves meet the
word pick and the outbound term in one NAND3 (58 cells in all).

R35: ctx_esn through four gates
-------------------------------

The tree took the bank word to its halves early enough, and ``ctx_esn`` was left as the late
input of the drop, through the outbound term, the word pick and ``count_at_top``:

.. code-block:: text

    787.2 ^ u_banks.u_ctx_bank_0.u_macro/rd_out[13] (fakeram_256x128)
   1088.3 v seq_overflow_outbound/Y (NOR2x1_ASAP7_75t_L)
   1132.2 v seq_overflow_bank_pick_cell/Y (AND2x2_ASAP7_75t_L)
   1167.1 ^ seq_overflow_bank_top_n_cell/Y (NAND3x1_ASAP7_75t_L)
   1198.9 v seq_overflow_top_cell/Y (NAND2x1_ASAP7_75t_L)
   1230.3 ^ seq_overflow_valid_keep_cell/Y (NAND2x1_ASAP7_75t_L)
   1260.7 ^ seq_overflow_valid_next_cell/Y (AND2x2_ASAP7_75t_L)
          -22.2   slack (VIOLATED)        fwd_valid; p5_sa_invalid -8.4, p5_seq_overflow -6.8

Fix: the outbound term and the word pick are formed without ``ctx_esn``, which enters at the last
gate of ``count_at_top`` (NOR2) and of ``seq_overflow`` (NOR3, with ``sa_invalid``).

R36: ctx_esn at the last gate
-----------------------------

With the outbound term and the word pick formed without ``ctx_esn`` (NOR2 and NOR3 at the end),
the run routed with no violation and read worse:

.. code-block:: text

    980.4 v _064456_/Y (OR3x1_ASAP7_75t_L)                   p1_seq_rdata[81]
   1115.6 v seq_overflow_bank_3_1_cell/Y (NOR2x1_ASAP7_75t_L)
   1156.1 ^ seq_overflow_bank_term_n_cell/Y (NAND3x1_ASAP7_75t_L)
   1199.0 ^ seq_overflow_full_n_cell/Y (AND2x2_ASAP7_75t_L)
   1244.5 v seq_overflow_top_cell/Y (NOR2x1_ASAP7_75t_L)
   1284.1 ^ seq_overflow_valid_keep_cell/Y (NAND2x1_ASAP7_75t_L)
   1314.7 ^ seq_overflow_valid_next_cell/Y (AND2x2_ASAP7_75t_L)
          -76.3   slack (VIOLATED)        fwd_valid; p5_sa_invalid -22.1

Every gate of the tree took 24 to 45 ps here against 15 to 25 ps expected: the x1 cells drive
wires between cells placed at the means of their pins, up to 1.2 um from the mean and across the
P5 logic. The stage's script went back to R35's form, the best of the four.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - route violations
     - setup SS (ECO stage)
     - worst endpoint
     - hold FF
   * - R33
     - 37
     - 0
     - -35.1 ps
     - ``u_sa.fwd_valid`` (``sa_invalid``)
     - +4.1 ps
   * - R34
     - 37
     - 0
     - -31.0 ps
     - ``u_sa.fwd_valid`` (bank word, AND4 tree)
     - +4.1 ps
   * - R35
     - 58
     - 0
     - -22.2 ps
     - ``u_sa.fwd_valid`` (``ctx_esn``)
     - +4.1 ps
   * - R36
     - 58
     - 0
     - -76.3 ps
     - ``u_sa.fwd_valid`` (bank word)
     - +4.1 ps

Not run: the finish stage and ``signoff run signoff/ipse_eco.toml`` on any of these databases, so
the revision's sign-off checks (equivalence, frozen, timing at every corner, DRC, LVS) have no
result. Each run took about 40 minutes, 25 of them in the detailed route. The next attempt should
judge the structure at global route, size or swap to SLVT the drop's last gates, or take the drop
from a signal that is ready earlier in P4.
