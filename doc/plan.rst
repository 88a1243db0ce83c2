Hadar-IPSE plan
===============

Hadar-IPSE is the IPsec loop engine slice of the security gateway switch: ESP policy and SA lookup,
AES-GCM descriptor issue, per-SA reorder and replay, and the tunnel header build. It is one flat
ASAP7 block, ``ipse``, clocked at 1.2 GHz at SS 0.63 V 100 C, with about 50,000 cells and 18 SRAM
macros. What the ports and registers do is in the Hadar-IPSE interface note; this plan gives how the
block does it, its floorplan, clocking and budgets.

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - contents
   * - ``u_policy``
     - ``ipse_policy``
     - P0 input register and header store, hash, policy ways, compare and hit select (P0 to P3),
       pass-1 entry and its pseudo-packet slot, policy table access
   * - ``u_sa``
     - ``ipse_sa``
     - P4 to P7: bank requests, sequence forward, replay pre-check, descriptor build, tag request,
       descriptor FIFO, flush descriptor, pass-1 hold
   * - ``u_banks``
     - ``ipse_banks``
     - the 12 SA-indexed banks, their slot schedule, write buffers and read merge, the SRAM sweep
   * - ``u_reorder``
     - ``ipse_reorder``
     - completion intake, tag free list and records, 32 ordering queues, completion buffer, head
       select and pop, Q2 checks and updates, pass-2 forward register
   * - ``u_outer``
     - ``ipse_outer``
     - Q3 header and checksum, pass-2 output FIFO, exception buffer, forwarding arbiter and ``fwd_``
       register
   * - ``u_csr``
     - ``ipse_csr``
     - AXI4-Lite slave on ``axi_clk``, core-side request holding, registers, counters, table
       access routing
   * - ``u_rst_core``, ``u_rst_axi``
     - ``reset_sync``
     - reset synchronizers
   * - wrappers
     - ``sram_sp_256x128``, ``sram_sp_256x64``, ``sram_1r1w_128x64``, ``clock_gate``
     - the only places where kit macros and clock gate cells appear

The policy way count is the parameter ``POLICY_WAYS`` of ``ipse`` (3 to 6). It is three in this
revision; see Sizing.

Phase and slots
---------------

A free-running phase bit, cleared by the core reset, marks each ``clk`` edge as even or odd. Every
SA-indexed bank (context, sequence, counter) is single-ported and runs a two-cycle frame: an access
that the bank samples on an even edge belongs to pass 1, one on an odd edge to pass 2. The policy
ways are read by pass 1 on even edges, so table accesses to them use odd edges.

Pass 1
------

A packet is accepted only at an even edge. Stages are single cycles; the edge that ends each stage
is given.

.. list-table::
   :header-rows: 1

   * - stage
     - ends on
     - work
   * - P0
     - even (accept)
     - ``rx_`` transfer into the header store entry of the packet's slot and the field register;
       ``rx_ready`` is a flop
   * - P1
     - odd
     - 104-bit key hashed to the 8-bit set
   * - P2
     - even
     - every policy way samples the set
   * - P3
     - odd
     - key compare, hit select, SA index, action; header check
   * - P4
     - even
     - context and sequence banks sample the SA row in the pass-1 slot; the sequence read is
       skipped on a forward hit
   * - P5
     - odd
     - sequence forward (outbound) or inferred sequence number and pre-check of every source
       word (inbound); forward register loads
   * - P6
     - even
     - pre-check result of the picked word, descriptor build, tag and record, sequence write into
       the buffer, exception decision
   * - P7
     - odd
     - descriptor into the two-entry descriptor FIFO, whose head drives ``desc_``; or the
       exception into the two-entry exception buffer

Pass-1 latency is therefore 8 cycles.

The header store has four entries of 512 bits, one for each packet in flight, written at P0 and read
at P7 for an exception. Only the fields that the pipeline uses (key, byte 0, sequence low half and
metadata) travel through the stage registers.

**Sequence forward.** The forward register holds the SA index and the counter of the last outbound
packet, or outbound sequence write, that left P5. An inbound packet, a context write or an
``SA_INVALID`` packet of that SA clears it, so that an SA that changes direction never finds an old
counter. Inbound packets always read the bank. At P4 a packet whose SA equals the forward register's skips the sequence read.
At P5 the word is the forward register's on a hit, else the bank's read data merged with the write
buffers. For an outbound packet the new counter is that word's counter plus one; it goes back into
the forward register at the end of P5. This loop (forward register, select, 64-bit increment,
forward register) is a one-cycle path and is timed as one.

**Pass-1 hold.** Pass 1 moves in frames of two edges (even, odd). The hold bit, a flop, is set at
the odd edge that ends a frame when a packet will reach P6 in the next frame and one of these may be
true for it: the descriptor FIFO or the exception buffer has no room, it needs a tag and none is
free, or the pass-1 sequence buffer of its bank is full.
A held frame changes no pass-1 register, makes no pass-1 bank or policy access, and accepts no
packet. Because a read and the stage that uses its data fall in one frame, no read data is lost.

**Pseudo-packets.** A table access to the context or outbound sequence word enters at P0 in place
of a packet, in a frame in which ``rx_ready`` is held low, and carries the SA index instead of a
policy result. A context access reads the context at P4. A context write then stores the new word,
with the generation advanced, at P6 in the pass-1 slot that a second skipped frame leaves free. A
sequence access reads or writes through the forward register and the write buffer exactly as a
packet does. At P6 a context write also marks stale every outstanding tag record of that SA.

**Flush.** After the sweep the SA unit sends one flush descriptor and pass 1 accepts nothing until
the reorder unit has taken the flush completion.

Pass 2
------

.. list-table::
   :header-rows: 1

   * - stage
     - ends on
     - work
   * - Q0
     - any (transfer)
     - completion into the intake register; ``cpl_ready`` is a flop
   * - pop
     - even
     - tag and epoch check, head match, round-robin head select, forward-register hit; the pop
       register loads
   * - Q1
     - odd
     - context, sequence and counter banks sample in the pass-2 slot; the completion buffer is read
       for a queued completion
   * - Q2
     - even
     - generation, valid and stale check, ICV status, authoritative replay check; forward register
       loads the words read; tag freed
   * - Q3
     - odd
     - header and checksum; window shift and counter increment, written into the forward register
       and the write buffers
   * - Q4
     - even
     - forwarding arbiter into the ``fwd_`` register

A completion that is the head of its queue when it reaches the intake register, with no queued head
ready, is popped straight from the intake register. Otherwise it is written to the completion buffer
row of its tag and marked done. The pass-2 latency is 6 cycles when the intake edge is odd and 7 when
it is even, which meets the budget of 7 exactly, so no stage may be added to this path.

**Tags and records.** Tag index 0 to 127 comes from a free bitmap; the epoch bit flips at every core
reset. The record of a tag holds the SA index, direction, extended-sequence-number bit, generation
and a stale bit. The SA unit takes a tag at P6 and the tag is appended to queue ``SA[4:0]`` at once,
which is descriptor order. A queue is a linked list of tags (head, tail and a next pointer for each
tag).

**Head select.** A queue is ready when its head is done. One ready head is popped at an even edge
when pass 2 may pop. The search is round-robin from a pointer and prefers a queue whose bank
(``SA[1:0]`` of its head) differs from the last pop's. When that preference skips a ready queue, the
pointer stays on the first queue skipped, so it is served at the next pop. No ready queue waits more
than two pops after every other queue has been passed once.

**Pop gating.** A pop is made only when every write that it and the popped packets still in flight
can make has room in the sequence write buffers, and the outer unit has room for it and for every
popped packet not yet there. ``p2_fifo_count`` counts the beats in the two-entry pass-2 FIFO and in
the ``fwd_`` register, and a pop needs that count plus the packet in Q2 to be at most two; counting
the FIFO alone held pass 2 to a third of the rate. Counter buffers need no check, because a counter
write retires at the next even edge, which no reader uses. Pass 2 therefore never holds in
mid-pipeline.

**Q2 checks.** The forward register holds the SA index, the sequence word and the counter of the last
packet that left Q2. A packet is ``SA_CHANGED`` when its record's generation differs from the
context's, the context is not valid, or its record is stale. Then ``ICV_FAIL``, then ``REPLAY``.
Only a normal packet moves the window and advances the counter.

Unit connections
----------------

The names are those of ``ipse.sv``. "Even cycle" is a cycle that ends on an even edge
(``slot_p1`` high). A registered signal comes straight from a flop. Every unit has ``clk``,
``rst_n`` (synchronous, active low, from the retimed core reset) and ``test_enable`` (``scan_en``,
for its clock gates).

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - signals
     - from, to
     - meaning
   * - ``slot_p1``
     - top, all
     - registered; high in even cycles. Units may keep their own copy, reset the same way
   * - ``port_rst_n``, ``axi_port_rst_n``
     - top, policy, reorder and csr
     - registered copies of the retimed reset, loaded from the same synchronizer stage as
       ``rst_n`` so that they equal it in every cycle, and in test mode taken from the reset port
       as ``rst_n`` is. Each copy masks one group of outputs and nothing else: ``rx_ready``,
       ``cpl_ready``, and the AXI4-Lite ``axi_awready``, ``axi_wready``, ``axi_arready``,
       ``axi_bvalid`` and ``axi_rvalid``
   * - ``p1_hold``
     - sa, policy
     - registered at odd edges; high for the whole frame (even cycle and odd cycle) that pass 1
       holds
   * - ``p3_*``
     - policy, sa
     - the P3 register, valid in the even cycle that follows its odd edge (the P4 cycle).
       ``p3_pseudo`` marks a table access of table 1 or 2, with ``p3_sa`` its index; the access's
       other fields are ``tbl_*``, which stay steady until its ``tbl_done``. ``p3_slot`` is the
       header store entry. ``p3_header_ok`` is byte 0 equal to 0x45; ``p3_esp`` is protocol 50
   * - ``bank_req``, ``bank_sa``, ``ctx_rd``, ``seq_rd``, ``ctx_wr``, ``ctx_wdata``
     - sa, banks
     - driven in an even cycle for the access that the banks sample at its even edge: a P4 read
       or a P6 context write. At most one such access per even edge
   * - ``p1_ctx_rdata``, ``p1_seq_rdata``
     - banks, sa
     - valid in the odd cycle after the sampling edge. The sequence word is already merged with
       the write buffers as they stood at the sampling edge
   * - ``seq_bank_rdata``, ``seq_buffer_rdata``
     - banks, sa and reorder
     - the four sequence SRAMs' read words before the merge, valid in the same cycles as
       ``p1_seq_rdata`` and ``p2_seq_rdata``, and the word of the buffer entry that supplies the
       read, zero when no entry hits. The entry is selected by flops loaded at the sampling
       edge, one copy for each 16-bit slice of the word, and its word is muxed from the entry
       flops after it, which hold it through that cycle. The SA unit runs its pre-check and the
       byte carries of the increment on every word in parallel and selects the results late, so
       the merge is not in front of them. The reorder unit picks the word first and runs one
       check, because the completion's sequence number also comes from an SRAM and one check
       keeps its fan-out small
   * - ``p1_seq_pick[4:0]``, ``p2_seq_pick[4:0]``
     - banks, sa (``p1_``) and reorder (``p2_``)
     - registered one-hot, one copy per pass, loaded at every edge: bit ``b`` (0 to 3) is set when
       bank ``b`` was read and no buffer entry supplies the word, bit 4 otherwise (a buffer hit,
       or no sequence read at that edge). Reset to bit 4
   * - ``p1_seq_wr*``
     - sa, banks
     - driven in an even cycle; the entry enters the pass-1 buffer of bank ``SA[1:0]`` at that
       even edge (P6)
   * - ``p1_seq_buf_full[3:0]``
     - banks, sa
     - registered; the pass-1 buffer of that bank holds two entries
   * - ``p2_bank_req`` and the other ``p2_*`` requests
     - reorder, banks
     - driven in an odd cycle for an access sampled at its odd edge (Q1). Read data is valid in
       the following even cycle, merged as for pass 1. ``p2_seq_wr*`` and ``p2_cnt_wr*`` are
       driven in an odd cycle and enter the buffers at its odd edge (Q3)
   * - ``p2_seq_claim[3:0]``
     - reorder, banks
     - driven in an odd cycle with the Q1 request: bit ``b`` is set when the access may write
       the pass-2 sequence buffer of bank ``b`` at its Q3 (an inbound packet, or a table 3
       write)
   * - ``p2_seq_room[3:0]``
     - banks, reorder
     - registered at every edge from the next occupancy: bit ``b`` is set when the pass-2
       sequence buffer of bank ``b`` holds at most one entry after that edge, or two and
       ``p2_seq_claim[b]`` was low. Reset high. An inbound pop needs the bit of its bank
   * - ``p2_cnt_buf_count``
     - banks, reorder
     - registered occupancy of each bank's counter write register
   * - ``sweep_active``, ``sweep_row``, ``sweep_done``
     - banks, policy, sa, reorder
     - registered. While ``sweep_active`` every unit writes zero to row ``sweep_row`` of each of
       its SRAMs at the next edge; ``sweep_done`` rises after the last row and stays high until
       the next core reset
   * - ``tag_avail``, ``tag_next``, ``tag_epoch``
     - reorder, sa
     - registered: a tag is free, which one will be taken next, and the current epoch
   * - ``tag_take``, ``tag_sa``, ``tag_dir``, ``tag_esn``, ``tag_gen``
     - sa, reorder
     - in an even cycle (P6): take ``tag_next`` at that edge, write its record and append it to
       queue ``tag_sa[4:0]``
   * - ``ctx_wr_mark``, ``ctx_wr_sa``
     - sa, reorder
     - in an even cycle (P6 of a context write): at that edge set the stale bit of every
       outstanding record of that SA
   * - ``flush_done``
     - reorder, all
     - registered; the flush completion of the current epoch has been taken
   * - ``exc_push``, ``exc_slot``, ``exc_meta``
     - sa, outer and policy
     - in an odd cycle (P7): at its odd edge the exception buffer takes ``exc_meta`` and
       ``exc_data``, the header store entry ``exc_slot`` that the policy unit reads out
       combinationally
   * - ``exc_full_open``, ``exc_full_shut``
     - outer, sa
     - the two-entry exception buffer is full after this edge, with ``fwd_ready`` high and
       low; the pass-1 hold picks one with ``fwd_ready``
   * - ``q2_*``
     - reorder, outer
     - the Q2 register, valid in the odd cycle after its even edge (the Q3 cycle).
       ``q2_ctx`` is the context word; ``q2_reason`` is zero for a normal beat
   * - ``p2_fifo_count``
     - outer, reorder
     - registered count of pass-2 beats in the two-entry output FIFO and the ``fwd_`` register
   * - ``tbl_start`` and ``tbl_*``
     - csr, policy, sa, reorder
     - ``tbl_start`` is a one-cycle pulse in the core domain for a checked access; the fields
       stay steady until the owner's ``tbl_done`` pulse. Table 0 belongs to policy, 1 and 2 to
       sa (through a pass-1 pseudo-packet that policy inserts), 3 and 4 to reorder.
       ``tbl_rdata`` is valid with ``tbl_done``
   * - ``cfg_ttl``, ``cfg_dscp``
     - csr, outer
     - registered configuration
   * - ``ev_*``
     - units, csr
     - one-cycle event pulses for the counters. ``ev_fwd`` is every ``fwd_`` transfer, with
       ``ev_fwd_reason`` its reason code and ``ev_fwd_normal`` set for a normal pass-2 beat

Bank schedule and write buffers
-------------------------------

Each sequence bank has a pass-1 write buffer of two entries and a pass-2 write buffer of three
entries. Each counter bank has a one-entry write register: a counter write taken at an odd edge
always retires at the next even edge, which no reader uses, so a second entry could never fill and
no counter read needs merging. Pass 1 writes at even edges (P6)
and pass 2 at odd edges (Q3). A buffered write retires at an odd edge at which pass 2 does not read its bank, or at an even edge at which no pass-1 request targets its bank (a pass-1 request reads the bank even when the SA unit uses its forward register, so the slot decision does not wait for the forward-hit compare);
when both buffers of a sequence bank hold entries, the older entry retires first. A read is merged
with the newest entry of the same SA in its own pass's buffer, then the other's, then the bank.

A write only takes an entry that was free before its edge. Pass-1 and pass-2 read data share
one set of wires, valid in odd cycles for pass 1 and even cycles for pass 2.

The pass-2 buffer has a third entry because a pass-2 pop must reserve room for its own write and the
write of the popped packet ahead of it, and a single inbound tunnel keeps one entry waiting for the
next odd slot.

SRAM sweep
----------

After a core reset every SRAM row except the completion buffer's is written to zero, one row of
every macro per cycle, in 256 cycles. The completion buffer needs no sweep because a row is only
read after it is written.

Clocks, resets and modes
------------------------

``clk`` is 0.833 ns in ``func`` and 10 ns in ``shift``. ``axi_clk`` enters on ``aclk``, the core
clock divided by two outside the block with rising edges aligned at the boundary, so both clocks and
their phase are defined at the boundary. The constraints relate the two clocks, and every crossing
between them is a synchronous timed path. The two trees are balanced against each other.

The CSR splits into an AXI4-Lite side on ``axi_clk`` and a core side on ``clk``. The AXI side holds
one access at a time and hands its address, data and strobes to the core side with a toggle; the
core side keeps them, performs the access and answers with a toggle. Because the core side is not
reset by ``rst_axi_n``, an access taken before an AXI4-Lite reset runs to its end; the AXI side keeps
its ready outputs low until the core side is idle and discards that response.

Each reset goes through ``reset_sync``: two flops with asynchronous clear form the synchronizer and
two plain flops retime it, so that assertion too is seen at a clock edge. Logic behind it uses
synchronous resets, because ASAP7 has no scan flop with an asynchronous reset, and every ready
output is gated by the retimed reset. The reset is seen two edges after the input falls and released
four edges after it rises. The minimum low time of four cycles of the reset's clock covers the
retiming and leaves one edge with the logic in reset. In test mode the internal resets follow the
ports.

The clock-tree stage shapes the tree that the builder makes in five ways.

- Clock gates with more than 64 registers are split into copies, each taking a compact cluster of
  the registers, so that no gate's subtree is much deeper than the rest.
- Each SRAM clock pin gets a buffer pair fed from an ungated tree net whose arrival puts the pin
  30 ps ahead of the registers' mean. An SRAM whose input or output paths miss by less than 25 ps
  is moved toward the side with slack, by what that side needs, within -30 to +60 ps.
- The ``aclk`` root gets buffers until both trees have the same mean register arrival.
- Register clock pins over 45 ps of slew at the slow corner (estimated wires) are clustered within
  30 um and given a buffer per cluster. Routed slews have come out up to 1.5 times the estimate,
  and the limit is 60 ps at the typical corner.
- Registers on port paths, whose budgets count from the mean arrival, are moved to buffers of their
  own until each is within 25 ps of the mean. The limit is 5% of the period (41.65 ps) at every
  corner.
- With ``ECO_CLOCK_EDITS=1`` (off since R28) the repair stage's first two rounds repeat both on
  the extracted tree: clock pins over 55 ps at SS get a stronger driver where it is a buffer, and port registers
  more than 38 ps from the mean (the limit less 3.65 ps) move: early ones to a buffer below their
  net, late ones to a buffer one level up, or their clock gate's input where a gate drives them,
  and late ones on a buffer that the first round added back onto its input net. R26's first round
  moved registers from 30 ps on, within the limit, and the forward-data registers that it put on
  buffers of their own came out up to 87.6 ps late.
- With the same setting, registers that launch failing setup paths to a capture clock more than 100 ps earlier than theirs
  (the CSR's table registers, behind the table clock gate, against the byte clock gates that they
  enable) move one level up where their own inputs have 60 ps of setup slack and their outputs as
  much hold slack.

The repair stage runs in four rounds (``make eco``, ``eco2``, ``eco3``, ``eco4``), each on the
extracted wires of the routed database. Each round extracts its input in a session of its own
(``flow/extract.tcl``) and reads the SDC only after the extraction. Both matter:

- A detailed route that keeps the routed wires goes wrong on them in a session that has
  extracted them: on R27's database, with 204 nets' wires taken off, it counted 189 violations at
  30% of its first pass without the extraction and 1,855,506 with it, on untouched nets. Every
  earlier kept-wire route had extracted first (R12, R18, R26, R27).
- The port delays count from the register that ``at_mean_arrival`` finds nearest the mean clock
  arrival when the SDC is read. Read before the extraction, on R28's final database that register
  came at 539.5 ps at SS (late arrival) against 520.3 ps for sign-off's, and input paths read
  19 ps short; read after it, the finish stage's report on R29 (-59.4 ps) is within 0.2 ps of
  sign-off's.

The first two rounds route the whole block again; the second holds 15 ps of setup and hold
margin, since such a route moved setup 36 ps below the first round's estimate on R26 and 47 ps
on R27. Their clock edits (below) are off unless ``ECO_CLOCK_EDITS=1``. The third round keeps the
wires: it puts every register clock pin back on its routing-stage driver (``flow/clock_restore.tcl``;
the routing stage writes the map), swaps the clock buffers and gates above late port registers
to their SLVT twins (same outline and pins), splits slow signal loads, repairs setup (up to 30
passes) and hold, and routes only the nets that changed.

On R28's database (R29) the third round's repair went from -49.5 ps to -1.5 ps estimated, and
sign-off read -59.2 ps. The cause was found on R29's final database: the rounds estimated every
net from placement and then read a SPEF without the edited nets, and a ``read_spef`` leaves each
net that its SPEF lacks with no parasitics at all, also after an estimate (the 48-load
``fwd_ready`` net: 20.6 fF of wire extracted, 19.2 fF estimated, 0 after the estimate and the
partial SPEF). Every edited net therefore counted no wire. The rounds now merge the estimate of
the edited nets into the extraction (``flow/spef_merge.py``: OpenROAD writes its estimate in FF
and KOHM without a name map, its extraction in PF and OHM with one) and read that one SPEF.
Measured on the same database with every signal net estimated and the clock nets extracted, the
placement estimate at the platform's RC read the 3,001 endpoints within 60 ps of failing 30.7 ps
better than extracted on average (sd 29.3 ps), and 69.4 ps worse at 1.5 times the RC; the fourth
round estimates at 1.15 times.

The fourth round (``flow/eco4.tcl``) makes, first, edits that keep every wire and so are judged
on the extraction itself: data-path cells of paths within 5 ps of failing go from LVT to the SLVT
cell of the same size (the two differ only in their implant layers), and go back where hold at
FF would fall under 3 ps; the clock buffers and gates above the launching registers of failing
register paths go to SLVT one at a time, where no port register hangs below them, and stay where
total negative slack improves and hold holds. On R29's final database these took setup from
-59.4 to -37.3 ps and TNS from -6,218 to -857 ns, with hold at FF from 10.1 to 8.5 ps. Then, with
incremental global routing open: drivers of clock pins over 68 ps of slew at SS take their next
size (the forward-data clock gate that drives four register clock pins directly, ICGx1 to
ICGx2); above port registers later than 39 ps at SS or FF the clock cells are tried at their next
size, from the nearest up; setup is repaired in rounds of sizing, Vt swaps, pin swaps and cloning
(no buffering: on the routed database the resizer's buffering stopped with RSZ-0074), each round
reading the extraction back for every net whose pins did not change; then hold. The route clears
only the nets on new, resized or moved cells, the nets that the input's route left with
violations, and the nets with M2 or M3 wires or vias in the notch keep-out (``flow/keepout.tcl``,
``notch_strip_nets``; 37 on R29's database, the same 37 as a reading of its DEF), and fails on
any violation that it leaves. On R29's database (R31) the round's repair ended at +0.3 ps
estimated and the route, clean, read -12.8 ps at SS on 7 endpoints; the forward-data clock gate
went to ICGx3, which put every port register within the limit (38.9 ps at FF) and every clock pin
under 60 ps of slew at TT. A round of the swaps alone follows on the routed output (``eco5``,
no routing); it also tries the clock cells above port registers, and keeps such a swap only
where every port register below stays within 39 ps of the mean at SS and FF. On R31's routed
output (R32) it swapped two clock cells above the CSR's table clock gate, and sign-off passed:
setup +0.7 ps at SS, hold +4.2 ps at FF, port registers 38.9 ps at most.

A relocation of output registers far from their ports (``flow/relocate.tcl``, with
``ECO_RELOCATE=1``) stays off: in its tries on R26's database (71 registers, 530 cells moved)
setup read -52.0 ps after the moves and -232 ps after the repair, worst at the moved registers'
D pins, whose arrival of 1.43 ns fits a path from the ``fwd_ready`` port up through the unmoved
upper levels of its buffer tree, about 250 um north, and back down to the moved hold muxes (the
worst path's points were not printed). The moved registers would need a ``fwd_ready`` tree of
their own from the port; better still, the placement should put the forward-data registers by
their ports in the first place.

The clock edits of the first two rounds estimated none of the wires that they made. In R26 the
early forward-data registers put on buffers of their own came up to 87.6 ps late; in R27, after
19 of them went back onto those buffers' input nets, the worst came at 105.4 ps and four clock
pins at 78.2 ps of slew at TT. The third round's restore put 96 of R27's 129 moved pins back (33
had lost their routing-stage driver) and the port swaps brought the late side from 75.5 to
43.1 ps estimated; sign-off on R28 read 46.0 ps at TT and 51.5 ps at FF (SS within the limit),
with the earliest port registers (``p0_meta``, -38 ps at SS) under the same upper levels, which
the swaps therefore leave alone.

Full scan has 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``. Every clock gate's test enable
is ``scan_en``. In ``shift`` both clock ports take the 100 MHz tester clock. A chain that crosses
from one clock domain to the other has a lockup latch, and no chain ends on a synchronizer's first
stage. The synchronizers' flops, which have an asynchronous clear, stay out of the chains.

Floorplan
---------

The outline is an L: a bounding box ``W`` wide and ``2W`` tall with its northeast quarter
(``W/2`` by ``W``) removed, where the cipher cluster sits. The L's area is ``1.5 W^2``. Utilization
is cells, taps and macros over that area, on the floorplan after scan-flop replacement, and is 52%.
``W`` follows from the scan-replaced netlist by the floorplan script; the runs record gives it.
On the RTL of 617dfa2 (run R12) ``W`` is 193.32 um, the L's area is 56,058.9 um2 and the bounding
box is 193.32 um by 386.64 um (74,745 um2), at 51.99% utilization over the L.

RTL freeze
~~~~~~~~~~

The RTL was frozen as of 3281fb7, the RTL of timing round 7; the git tag ``rtl-freeze`` marks the
commit that declares it. The RTL of 6eb06c9 changes only the pass-1 hold, for the bench run
``bypass_mix``, which fails on the frozen RTL (pass 1 held frames while both outputs were ready).
Its floorplan (R45) measures ``W`` = 193.32 um, an L of 56,058.9 um2 inside a bounding box of
193.32 um by 386.64 um (74,745.2 um2), at 52.02% utilization over the L. That is the outline of
record. A later RTL change needs a reason from a report, a review finding or a failing test, named
in its commit and in the runs record.

The long side runs north to south because every macro is 84 um or less tall and 16.7 um wide with
its pins on one vertical edge on M4. A box twice as wide as tall would give arms about 95 um tall
that one column of macros would close.

.. list-table::
   :header-rows: 1

   * - region
     - contents
     - pins
   * - upper arm, west
     - input registers, header store, hash
     - ``rx_`` on the upper arm's west face
   * - upper arm, north
     - CSR, policy ways in columns of at most two, pins facing the compare logic
     - ``axi_`` and ``aclk`` on the north face
   * - inner corner
     - SA unit, descriptor builder, context and sequence banks around the corner
     - ``desc_`` on the upper arm's east face
   * - lower arm, east
     - completion intake, completion buffer, ordering queues
     - ``cpl_`` on the lower arm's north face
   * - lower arm, south
     - counter banks, outer header, exception buffer, forwarding arbiter
     - ``fwd_`` on the south face

The three policy ways stand in one row at the north face, west, middle and east, with their pins
facing the two gaps between them. Two context and sequence bank pairs sit at the upper arm's base
with their channels open towards the lower arm, and two sit under the notch against its south edge,
so that the four pairs surround the inner corner and the lower arm's top west of the corner stays
free for the SA unit and the bank logic. The counter banks are two facing pairs against the lower
arm's south and east faces, and the completion buffer halves face each other at the east face
between the counter and bank rows.

``clk``, the resets and ``scan_`` go on the lower arm's west face. The 576-bit header crosses the
upper arm over the policy ways on M5 to M7. Macros stay in R0 or MY and keep a channel wide enough
for their pins.

Signals use M1 to M7, and M8 and M9 carry only the grid; M7 also carries the grid's narrow rail
straps, about 7% of its tracks over the rows. The IR-drop limit is 3% per rail with
3 mW on each SRAM, which is 21 mV at 0.7 V.

- M1 and M2 rails follow the rows and climb through one-cut via stacks to narrow (0.16 um) M7
  straps. The M7 straps alternate between the nets every 3.2 um, the same spacing that the rail
  stacks had in the first routed runs, so the routing resources below M7 stay as they were.
- M8 and M9 form a mesh of 1.66 um straps on a 5.4 um pitch for each net, with the 1 um spacing
  that the rules ask of wide M8 and M9. M9 is thin in this kit (0.4 ohm a square), and the first
  grid, with 0.8 um M9 straps and sparse M8, read 12.7% on VDD and 27.2% on VSS because the current
  had to travel sideways to the bumps on narrow straps.
- Over the SRAMs each net's M7 straps repeat every 2.7 um instead of 6.4 um, with stacks down to
  every M4 supply stripe. The sign-off analysis draws each stripe's current at its middle, and a
  completion-buffer half draws 9.7 mW across 8.4 um, so the stripes need a stack within about
  1.4 um of their middle.

The parent grid feeds the block from above through bumps on a 50 um pitch for each rail, with the
VDD and VSS bump arrays offset from each other by 25 um in both axes. The VDD bump nearest the
block's origin lies at (9, 9) um, so that both rails get four bump columns across the lower arm,
and the chip's bump map must keep that alignment. Each bump sits on a 16 um pad, which meets every
M9 strap of its net beneath it. Each of those straps is fed at points one strap width apart along
the pad. Only bumps
whose pad lies wholly inside the L count. These points are the sources of the static IR-drop
analysis, and the sign-off configuration lists them as written by ``scripts/power_sources.tcl``.
R16's sign-off run (bumps at (10, 10) um on its 193.32 um die) read 1.80% on VDD and 1.09% on
VSS. A grid on M8 and M9 alone, with the wide M9 straps and M8 on every third rail, still read
12.7% on VDD in a probe on R12's cells, because the SRAM stripes then reach the mesh only through
one-cut stacks at the M9 crossings.

Sizing
------

The first synthesis of the full RTL (Yosys, SS, LVT, before scan) gave these cell counts. Three ways
came nearest the planned 50,000 cells, so ``POLICY_WAYS`` is 3 and the block has 17 macros. The
count stays about 16% above the plan at either way count, because the tag records and ordering
queues of the reorder unit (about 4,300 flops) and the write buffers of the banks take more than the
plan allowed, and because every flop maps to the QN-only ``DFFHQNx1`` with an inverter beside it.
The planned size is therefore corrected to 58,000 cells; no function was cut and nothing was added
to reach a count.

.. list-table::
   :header-rows: 1

   * - unit
     - cells, 4 ways
     - cells, 3 ways
   * - ``u_reorder``
     - 21,853
     - 21,845
   * - ``u_banks``
     - 13,618
     - 13,618
   * - ``u_policy``
     - 7,500
     - 7,029
   * - ``u_outer``
     - 6,225
     - 6,223
   * - ``u_csr``
     - 4,877
     - 4,695
   * - ``u_sa``
     - 4,550
     - 4,526
   * - total
     - 58,665
     - 57,978

Cell counts include the macros and about 13,200 inverters and buffers; 13,700 of the cells are
flops. The figures come from the trial synthesis recorded in the runs table.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - plan
   * - cells at synthesis
     - 58,000 (planned 50,000 before the first synthesis), of which about 13,700 flops
   * - macro area
     - 18,820 um2: 11 of 1,404.5, 4 of 702.2, 2 of 280.9
   * - SRAM read
     - 218 ps clock to output, typical view, derated by 10%; 50 ps setup
   * - SLVT
     - at most 28% of cells

Every SRAM figure rests on the kit's abstract, typical-only view and is an estimate.
