R37, R38 and R40: two new structures for the sequence overflow ECO on R32
=========================================================================

R33 to R36 were four gate-level forms of one structure, in which the forward entry's drop and
``p5_sa_invalid`` took the merged bank word, ``ctx_esn`` and ``sa_invalid`` in the same P5 cycle as
the one-cycle forward. We count them as one attempt. Both new structures were judged before the
detailed route, with the edited nets estimated from placement at 1.15 times the platform's wire
RC and every other net at the base's extraction (``flow/extract.tcl`` in a session of its own,
``flow/spef_merge.py``). On R32 that extraction reads +0.73 ps at SS (``u_csr.tbl_wdata[81]``),
as sign-off did.

Arrivals at SS on R32 that decide the structure:

.. code-block:: text

   seq_bank_rdata (SRAM outputs, bits 64 to 95)   723 to 768 ps
   seq_buffer_rdata                               733 to 833 ps
   p1_seq_pick[4:0]                               606 to 798 ps
   p1_seq_rdata (merged word, bits 64 to 95)      922 to 971 ps
   p1_ctx_rdata[13] (ctx_esn)                     1033 to 1047 ps

R38: the top detected in each source word before the merge
-----------------------------------------------------------

The same-cycle structure with the low half's all-ones check on each of the four bank words and
the buffer word, each ANDed with its pick, so that only the pick meets the check late; ``ctx_esn``
at the last gate of ``count_at_top``. 84 cells. Judged before routing (``ECO_JUDGE_ONLY=1``, not
routed):

.. code-block:: text

   u_sa.p5_seq_overflow$_DFF_P_/D        9.5
   u_sa.p5_sa_invalid$_DFF_P_/D         24.9
   u_sa.fwd_valid$_SDFFE_PN0P_/D        39.3
   setup SS wns -21.7 ps  (u_reorder.q2_reason[1], -21.7; q2_reason[0], -19.7)

The changed endpoints meet, but the 160 new loads on the SRAM outputs, the buffer word and the
picks slow the base's paths through the merge by up to 22 ps. The structure was not taken further.

R37: the stop registered in P5, acted on one slot later
-------------------------------------------------------

P5 registers ``p5_count_stop = p4_outbound & ~ctx_esn & (&base_count[31:0])``, and the even slot
that writes the count back skips the write-back, clears the forward entry and kills the forward
hit of the packet that it captures (``doc/eco.rst``). The first try registered only the low half's
check (``p5_low_top``) and formed the stop from P5 flops in the even slot; before routing it read
-28.4 ps at the sequence write buffer's retire select, through three gates from
``u_sa.tag_esn`` into the last gate of ``seq_wr``, whose output had 18.5 ps on R32. With the whole
stop in the flop, the judged and routed figures:

.. list-table::
   :header-rows: 1

   * - endpoint
     - before routing, ps
     - routed, ps
   * - ``u_sa.p5_count_stop`` D
     - 55.3
     - 50.0
   * - ``u_sa.fwd_valid`` D
     - 42.5
     - 41.7
   * - ``u_banks.g_bank[3].seq_retire_sel[10]`` (through ``seq_wr``)
     - 18.5
     - 18.4
   * - ``u_sa.p4_fwd_hit`` D
     - 348.6
     - 355.8
   * - whole block, setup SS
     - +0.7
     - +0.5
   * - whole block, hold FF
     - +4.1
     - +4.1

37 cells, one of them a flop (on the P5 clock leaf of ``p5_sa_invalid``, ahead of it in scan
chain 11, now 942 flops). No old cell moved; the new cells lie within 1.23 um of their pins' mean.
The incremental global route took the wires off the touched nets, and the detailed route, keeping
every other wire, ended with 0 violations after 48 min 33 s at four threads (peak 20.9 GB). The
hold check at the new flop's D reads +8.5 ps. The figures are the stage's own extraction.

The finish stage (``FINISH_IN_STAGE=5_seq_overflow``) wrote the database, DEF, netlist, GDS, SPEF
and SDC; its timing report afterwards was ended by the kernel's out-of-memory killer while two
clock-tree probes and a sign-off run shared the machine, so it has no ``finish.rpt``.

Function
--------

The bench's ``replay`` run (16 of 16 items with the design check) passes on the registered form,
and fails on each of three hand mutants of it: forward hit not killed, entry not cleared,
write-back not skipped. A fresh reading found a gap in the bench (a mutant that lets a table 2
read keep its forward hit passed) and one in the interface note; both rows are in the design
review (E1, E2), and the reader's overflow phases now end the ``replay`` run.

Sign-off run on R37
-------------------

``signoff run signoff/ipse_eco.toml`` on R37's finished database (a worktree at fbedd9b, with
R32 as the base) printed ``SIGNOFF FAIL ipse_eco: 22 passed``. Among the passes: frozen (7 of 7,
so no old cell, clock-tree sink, port or pin changed beyond the listed flop), size, placement,
lvs, drc, routing, electrical, corners, clocks, sdc and constrained; slack met at every corner and
failed only on the stale pending row. The failures and their causes:

.. code-block:: text

   FAIL  equiv   fail registers: 2654 of 15064 registers' next states differ from the synthesised
                 netlist: u_reorder.free_count[0], ...
   FAIL  gatesim final/test=replay: drain timed out: 3459 pushed, 3459 sent, 3459 checked, 3 queued
   FAIL  bench   replay: ERROR edge 38558: pass-1 latency 10 cycles for the packet accepted at edge
                 38548, budget 9   (also coverage, mutants, gatesim synth)

- Synthesis forms ``tag_take`` from the early reason and the P5 flags, not from the reason's nets
  that the stage rewires, so an overflowing packet still took a tag and the reorder unit waited
  for its completion. The stage now gates the take at the input of its last AND that comes from
  ``p5_sa_invalid`` (R40).
- The latency error is in the bench: a pass-1 hold for the exception buffer, which the overflow
  phases' exception-heavy traffic brings about, fell during a racing table read and was counted
  as the read's own skipped frame, so the packet lost the hold's exemption. The check now waits
  for the access to end (bench patch), and the revision's interface note describes the hold.

.. image:: images/r37_eco.png

R40: the registered stop with the tag gated
-------------------------------------------

The ECO stage of 2135d40 and 3273a05 (6 threads) on R32, with the tag's take gated at the input
of its last gate (``_104892_``, an AND5) that comes from ``p5_sa_invalid``. An AND2 after that gate
had left its loads at 12.3 ps before routing, under the stage's 15 ps margin, and the stage stopped
there without routing.

.. code-block:: text

   write-back: the stop enters at _104880_/C
   tag: the overflow enters at _104892_/C
   cells added: 38
   old cells moved: 0; largest distance of a new cell from its pins' mean: 1.21 um
   before routing (edited nets estimated, the rest extracted): worst setup through the changed pins 18.5 ps
   detailed route violations: 0
   scan chain 11: 942 flops
   setup SS wns 0.6 ps
   hold FF wns 4.1 ps

Routed, ``p5_count_stop`` has 53.0 ps, ``fwd_valid`` 41.8 ps, the retire select behind ``seq_wr``
18.5 ps, ``p4_fwd_hit`` 355.8 ps and the reason 441.2 ps; hold at the new flop is 8.8 ps. The
detailed route kept every other wire and took 47 minutes at six threads beside other jobs. The
finish stage read setup +0.6 ps at SS and hold +4.1 ps at FF.

Sign-off of R40 (a worktree at 8c097e6, with R32 as the base):

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed (survivors 93 and 103, control, as on the base)
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ipse_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks on R40's final database, run by hand with the commands of
``make eco-own-checks``: scan shift through all 16 chains, chain 11 with 942 flops (PASS), SLVT
share 4.63% (3,899 of 84,179 cells), floorplan and pin targets (PASS), clock skew (PASS), four-state
check of the changed RTL (PASS).
