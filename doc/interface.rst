Hadar-IPSE interface
====================

Hadar-IPSE is one slice of the IPsec loop engine. Every ESP packet crosses it twice.
Pass 1 takes a header beat from the parser, finds the policy and the SA, assigns an outbound
sequence number or runs the inbound replay pre-check, and sends a descriptor to the AES-GCM cluster.
Pass 2 takes the cluster's completion, restores per-SA order, runs the authoritative replay check,
builds the tunnel IPv4 and ESP headers and sends a beat to the forwarding pipeline.
Payload never enters the block.

This note gives what is seen at the ports and registers. The cycle-level design is in the
Hadar-IPSE plan.

Conventions
-----------

* Every link is valid/ready. A transfer takes place at a rising edge of its clock at which both
  valid and ready are high. Valid never waits for ready. Once raised, valid and the payload hold
  until the transfer.
* Bytes of a beat are in network order: byte 0 is bits [511:504] of a 512-bit beat.
* An edge is even or odd by the block's phase bit, which alternates on every ``clk`` edge. The
  first even edge is the first ``clk`` edge after the edge at which the logic sees the core reset
  release (the fifth after ``rst_core_n`` rises, or the sixth when the rise is taken one edge
  later).
* "Cycle" means a ``clk`` cycle unless the AXI4-Lite clock is named.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - use
   * - ``clk``
     - in
     -
     - core clock, 833 ps
   * - ``aclk``
     - in
     -
     - AXI4-Lite clock ``axi_clk``, ``clk`` divided by two outside the block, rising edges
       aligned with ``clk``
   * - ``rst_core_n``
     - in
     - async
     - core reset, active low
   * - ``rst_axi_n``
     - in
     - async
     - AXI4-Lite reset, active low
   * - ``rx_valid``, ``rx_ready``
     - in, out
     - ``clk``
     - parser handshake
   * - ``rx_data[511:0]``
     - in
     - ``clk``
     - first 64 bytes of the packet, from its IPv4 header
   * - ``rx_meta[63:0]``
     - in
     - ``clk``
     - packet metadata
   * - ``desc_valid``, ``desc_ready``
     - out, in
     - ``clk``
     - descriptor handshake to the AES-GCM cluster
   * - ``desc_data[255:0]``
     - out
     - ``clk``
     - descriptor
   * - ``cpl_valid``, ``cpl_ready``
     - in, out
     - ``clk``
     - completion handshake from the AES-GCM cluster
   * - ``cpl_data[127:0]``
     - in
     - ``clk``
     - completion
   * - ``fwd_valid``, ``fwd_ready``
     - out, in
     - ``clk``
     - forwarding handshake
   * - ``fwd_data[511:0]``
     - out
     - ``clk``
     - header beat
   * - ``fwd_meta[63:0]``
     - out
     - ``clk``
     - metadata with reason code
   * - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - both
     - ``axi_clk``
     - AXI4-Lite slave, 12-bit addresses (``axi_awaddr[11:0]``, ``axi_araddr[11:0]``), 32-bit
       data, ``axi_wstrb[3:0]``, ``axi_bresp[1:0]``, ``axi_rresp[1:0]``; no protection signals
   * - ``scan_en``
     - in
     - static
     - scan shift enable, also the test enable of every clock gate; held constant in both modes,
       so its transitions are not timed
   * - ``scan_mode``
     - in
     - static
     - test mode: both internal resets come straight from their ports
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - ``clk``
     - 16 scan chains; ``scan_out`` is low in the RTL and driven by the chains after scan insertion

Parser input
------------

``rx_data`` holds the first 64 bytes of an IPv4 packet. The block reads these bytes.

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - 0
     - version and header length; must be 0x45
   * - 9
     - protocol
   * - 12 to 15
     - source address
   * - 16 to 19
     - destination address
   * - 20 to 23
     - source and destination port; for ESP (protocol 50) the SPI
   * - 24 to 27
     - for ESP, the low 32 bits of the sequence number

The policy key is 104 bits: ``{protocol, source, destination, bytes 20 to 23}``, protocol in the
top bits. Inbound ESP packets are therefore looked up by outer addresses and SPI.

.. list-table:: ``rx_meta`` and ``fwd_meta``
   :header-rows: 1

   * - bits
     - field
   * - [63:40]
     - packet handle in the packet buffer
   * - [39:24]
     - length in bytes; on pass-2 beats, normal or exception, the completion's length of the
       result
   * - [23:8]
     - parser context, carried unchanged on pass-1 beats; on pass-2 beats ``{6'b0, SA index}``
   * - [7]
     - on output, 1 for a pass-2 beat
   * - [6]
     - on output, 0 on pass-1 beats; on pass-2 beats the direction of the packet's descriptor
       (1 inbound), also when a context write has changed the SA's direction since
   * - [5:4]
     - zero
   * - [3:0]
     - on output, the reason code; zero for a normal pass-2 beat

``rx_meta[7:0]`` is not read.

Descriptor
----------

.. list-table:: ``desc_data``
   :header-rows: 1

   * - bits
     - field
   * - [255:248]
     - tag: ``[255]`` epoch, ``[254:248]`` index
   * - [247]
     - operation: 0 packet, 1 flush
   * - [246]
     - direction: 1 inbound (decrypt and verify), 0 outbound (encrypt)
   * - [245]
     - extended sequence numbers enabled
   * - [244:235]
     - SA index, also the key store index
   * - [234:211]
     - packet handle
   * - [210:195]
     - length
   * - [194:131]
     - 64-bit sequence number
   * - [130:99]
     - SPI from the SA's context
   * - [98:0]
     - zero

A flush descriptor has the current epoch, index 0 and every other field zero. The AES-GCM cluster
must return its completion after the completions of every descriptor that it accepted earlier.

Completion
----------

.. list-table:: ``cpl_data``
   :header-rows: 1

   * - bits
     - field
   * - [127:120]
     - tag, as sent
   * - [119]
     - operation: 1 for the completion of a flush
   * - [118]
     - ICV good; 1 for every good outbound completion
   * - [117:104]
     - not read
   * - [103:40]
     - the packet's 64-bit sequence number, as sent
   * - [39:24]
     - length of the result: for outbound, the whole outer IPv4 packet
   * - [23:0]
     - packet handle, as sent

Completions may return in any order. A tag is outstanding from when pass 1 gives it to a packet,
before the descriptor is sent, until the packet's completion is taken. It is in use, and cannot be
given again, until the packet leaves its ordering queue in pass 2. A completion whose tag has the
old epoch, or whose tag is not outstanding, or which arrives before the flush completion after a
core reset, is dropped and counted in ``CPL_DROPPED``. A flush completion is recognised by its
operation bit and the current epoch, and only while a flush is awaited; any other flush completion
is dropped and counted.

Forwarding output
-----------------

A pass-2 beat of an outbound SA carries the new outer headers:

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - 0 to 19
     - IPv4 header: 0x45, ``{DSCP, 2'b00}``, total length from the completion, ID, flags and
       fragment offset 0, TTL, protocol 50, header checksum, tunnel source, tunnel destination
   * - 20 to 23
     - SPI
   * - 24 to 27
     - low 32 bits of the sequence number
   * - 28 to 35
     - the 64-bit sequence number, used as the GCM IV
   * - 36 to 63
     - zero

The ID is a 16-bit count of normal outbound pass-2 beats since the core reset, taken before the
increment.
TTL and DSCP come from register ``OUTER``. The checksum is the one's complement of the one's
complement sum of the header's ten 16-bit words, as the IPv4 specification defines it.

A pass-2 beat of an inbound SA carries the SPI from the SA's context in bytes 0 to 3 and the 64-bit
sequence number in bytes 4 to 11; the rest is zero. The forwarding pipeline finds the decrypted
inner header in the packet buffer.

A pass-1 beat (bypass or exception) carries ``rx_data`` unchanged, and ``rx_meta`` with bits [7:0]
replaced as the metadata table shows. A pass-2 exception beat has zero data.

Reason codes
------------

.. list-table::
   :header-rows: 1

   * - code
     - name
     - pass
     - cause
   * - 0
     - ``NONE``
     - 2
     - normal beat
   * - 1
     - ``BYPASS``
     - 1
     - policy action bypass
   * - 2
     - ``DISCARD``
     - 1
     - policy action discard, or the reserved action 3
   * - 3
     - ``POLICY_MISS``
     - 1
     - no valid policy way matches the key
   * - 4
     - ``SA_INVALID``
     - 1
     - context not valid, or its direction differs from the policy's
   * - 5
     - ``REPLAY_PRECHECK``
     - 1
     - inbound sequence number outside or already in the window
   * - 6
     - ``ICV_FAIL``
     - 2
     - ICV good bit clear in the completion
   * - 7
     - ``REPLAY``
     - 2
     - the authoritative check rejects the sequence number
   * - 8
     - ``SA_CHANGED``
     - 2
     - the SA's context was written, or its valid bit cleared, after the packet entered pass 1 and
       before it left its ordering queue
   * - 9
     - ``HEADER``
     - 1
     - byte 0 is not 0x45, or an inbound policy hit on a packet whose protocol is not 50
   * - 10 to 15
     - reserved
     -
     - left for later causes

Pass-1 checks are taken in the order of the table, so a packet gets the lowest code that applies,
except that ``HEADER`` comes first. Pass-2 checks are taken in the order ``SA_CHANGED``,
``ICV_FAIL``, ``REPLAY``. An exception never moves a replay window, never advances a counter bank
word, and never changes an outbound sequence counter.

Ordering
--------

* Descriptors leave in the order in which their packets were accepted.
* Pass-2 beats of one SA leave in descriptor order, whatever order the completions return in.
  Beats of different SAs that share an ordering queue (equal SA index bits [4:0]) also keep
  descriptor order between them.
* Pass-1 beats and pass-2 beats are not kept in order with each other, even on one SA.
  Pass-1 beats keep their own acceptance order.
* At the forwarding arbiter a ready pass-2 beat goes before a waiting exception beat.

Tables
------

The SA index is 10 bits. Bank ``SA[1:0]``, row ``SA[9:2]`` holds the SA in the context, sequence and
counter tables. The policy table has ``POLICY_WAYS`` ways (three in this revision) of 256 sets.
Fields shown as zero in the words below must be written as zero.

.. list-table:: Policy word (128 bits)
   :header-rows: 1

   * - bits
     - field
   * - [127:24]
     - key
   * - [23:14]
     - SA index
   * - [13:12]
     - action: 0 protect, 1 bypass, 2 discard, 3 discard
   * - [11]
     - direction: 1 inbound
   * - [10]
     - valid
   * - [9:0]
     - zero

The set of a key is ``H = B0 ^ rotl(B1,1) ^ rotl(B2,2) ^ ... ^ rotl(B12,12 mod 8)``, where
``B0`` is the protocol byte (the key's top byte), ``B1`` to ``B12`` the following key bytes in order,
and ``rotl(x,n)`` rotates a byte left by ``n``. A lookup hits the lowest-numbered valid way whose key
equals the packet's key.

.. list-table:: Context word (128 bits)
   :header-rows: 1

   * - bits
     - field
   * - [127:96]
     - tunnel source address
   * - [95:64]
     - tunnel destination address
   * - [63:32]
     - SPI
   * - [31:16]
     - checksum constant ``C``
   * - [15]
     - valid
   * - [14]
     - direction: 1 inbound
   * - [13]
     - extended sequence numbers enabled
   * - [12:11]
     - generation, kept by the block
   * - [10:0]
     - zero

``C`` is the 16-bit one's complement sum, with end-around carry, of 0x4500, 0x0032 and the four
16-bit halves of the tunnel source and destination. TTL, DSCP, length and ID are added in pass 2,
so ``OUTER`` can change at any time.

A context write stores the written word except the generation, which becomes the old generation
plus one. Every packet of that SA that entered pass 1 before the write, got a descriptor and had
not left its ordering queue when the word was stored leaves pass 2 as ``SA_CHANGED``. That
includes every such packet whose completion is taken after the write's response.

.. list-table:: Sequence word (128 bits)
   :header-rows: 1

   * - bits
     - outbound SA
     - inbound SA
   * - [127:64]
     - counter: the last sequence number used
     - window top ``T``: highest sequence number accepted
   * - [63:0]
     - zero
     - bitmap: bit ``i`` set when ``T - i`` was accepted

An outbound packet takes sequence number ``counter + 1`` and writes it back as the new counter. In
this revision the counter counts on through 64 bits whether extended sequence numbers are enabled or
not.

An inbound packet carries the low 32 bits ``L`` of its sequence number. With extended sequence
numbers disabled the number is ``{32'b0, L}``. With them enabled the high half is inferred from ``T``
as the IPsec ESP specification (appendix A) gives for a 64-packet window: if ``T[31:0] >= 63``, the
high half is ``T[63:32]`` when ``L >= T[31:0] - 63`` and ``T[63:32] + 1`` otherwise; if
``T[31:0] < 63``, it is ``T[63:32] - 1`` when ``L >= T[31:0] - 63`` (modulo 2^32) and
``T[63:32]`` otherwise.

A sequence number ``S`` passes the window check when ``S > T``, or when ``T - S < 64`` and bit
``T - S`` is clear. On pass 2 a passing number updates the window: for ``S > T`` the bitmap shifts
left by ``S - T`` (cleared when that is 64 or more), bit 0 is set and ``T`` becomes ``S``; otherwise
bit ``T - S`` is set. Pass 1 makes the same check as a pre-check, on a state that may miss the
updates of packets still in pass 2. The state it sees holds a prefix of those updates, in the order
in which the packets leave pass 2.

.. list-table:: Counter word (64 bits)
   :header-rows: 1

   * - bits
     - field
   * - [63:0]
     - number of normal pass-2 beats of the SA

Registers
---------

Addresses are byte offsets. Every register is 32 bits. Reads and writes of an unmapped address, or
of an address whose low two bits are not zero, return ``SLVERR`` and change nothing. A write with
``axi_wstrb`` all zero to a mapped address completes with ``OKAY`` and changes nothing, unless the
core is not ready. Checks are taken in the order: unmapped address, core not ready (core state
only), all-zero strobes, table command fields. Writes to ``ID`` and ``STATUS`` complete with
``OKAY`` and change nothing. Byte strobes apply to ``OUTER`` and ``TABLE_DATA``; any other write acts on the
whole word.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - offset
     - name
     - access
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x49505345
   * - 0x004
     - ``STATUS``
     - RO
     - [0] ready: the SRAM sweep and the flush after the last core reset are done; [1] a table
       access is in progress
   * - 0x008
     - ``OUTER``
     - RW
     - [7:0] TTL, reset 64; [13:8] DSCP, reset 0; the other bits read as zero and ignore writes
   * - 0x010 to 0x01C
     - ``TABLE_DATA0`` to ``3``
     - RW
     - staging word, ``TABLE_DATA0`` is bits [31:0]; reset 0
   * - 0x020
     - ``TABLE_CMD``
     - WO
     - [9:0] index (policy: [7:0] set, [9:8] ignored), [14:12] table, [15] write, [18:16]
       policy way; [11:10] and [31:19] must be written as zero; a write starts the access (reads
       as zero)
   * - 0x040
     - ``RX_PACKETS``
     - RC
     - packets accepted on ``rx_``
   * - 0x044
     - ``DESCRIPTORS``
     - RC
     - packet descriptors sent (flush descriptors not counted)
   * - 0x048
     - ``FWD_NORMAL``
     - RC
     - normal pass-2 beats sent
   * - 0x04C
     - ``CPL_DROPPED``
     - RC
     - completions dropped
   * - 0x050 + 4 (n - 1)
     - ``REASON_n``, n = 1 to 9
     - RC
     - beats sent with reason code ``n``

RC counters are 32 bits, wrap, and are cleared by any write to them (the write's data is ignored).
An event in the cycle of the clearing write is counted after the clear.
Every register but ``ID`` and ``STATUS`` is core state.

Table access
------------

Software writes the word into ``TABLE_DATA0`` to ``3`` and then writes ``TABLE_CMD``. The write
response of ``TABLE_CMD`` comes when the access is complete. After a read the word is in
``TABLE_DATA0`` to ``3`` (a counter word in ``TABLE_DATA0`` and ``1``, with ``TABLE_DATA2`` and
``3`` reading zero).

.. list-table::
   :header-rows: 1

   * - table
     - word
     - path
   * - 0
     - policy way ``way``, set ``index[7:0]``
     - a cycle that no pass-1 lookup uses
   * - 1
     - context of SA ``index``
     - a pass-1 pseudo-packet
   * - 2
     - sequence word of outbound SA ``index``
     - a pass-1 pseudo-packet
   * - 3
     - sequence word of inbound SA ``index``
     - a pass-2 pseudo-packet
   * - 4
     - counter word of SA ``index``
     - a pass-2 pseudo-packet

Tables 2 and 3 name the same word. Software uses the one that matches the SA's direction, because
each pass keeps the word in its own forward register. Once an SA's word has been written through
one path, reading or writing it through the other gives an undefined word, with or without traffic.
After a context write that changes an SA's direction, the word is undefined until software writes
it through the table of the new direction, which it must do before the first packet in that
direction.

A pseudo-packet enters its pass in place of one packet (pass 1 skips one acceptance frame, or two
for a context write; pass 2 skips one pop). It uses the same forward registers and write buffers as
packets, so:

* An access to an SA-indexed word is ordered after every packet of that SA that entered the same
  pass before it, and before every packet that enters after it. A write is never lost to a packet in
  flight, and a read returns the word as those earlier packets left it.
* No packet already in flight is delayed. Each access costs its pass one packet slot (two for a
  context write).
* A pass-1 access (tables 1 and 2) waits while pass 1 is held (see Latency). A pass-2 access
  (tables 3 and 4) does not wait for ``fwd_``.
* A policy write takes effect for packets that reach the policy read after it; packets already past
  that stage use the old word.

The order in which an AXI4-Lite read and write presented in the same cycle are served is free; each
is answered as if it came wholly before or wholly after the other.

A table command while ``STATUS.ready`` is low, a table number above 4, or a policy command (table
0) with a way at or above ``POLICY_WAYS`` completes with ``SLVERR`` and does nothing. The way field
is ignored for tables 1 to 4. The block takes one AXI4-Lite access at a time, and a later
access, ``ID`` and ``STATUS`` included, waits until the response of the one before has been taken.

Latency
-------

Latency counts ``clk`` edges from the edge at which the input transfer takes place to the first edge
at which the output transfer can take place, with the output's ready high.

* Pass 1 is 8 cycles, from the ``rx_`` transfer to ``desc_valid``. The budget is 9.
* Pass 2 is 6 cycles, or 7 when the completion arrives on the wrong parity, from the ``cpl_``
  transfer of a completion that is the head of its ordering queue, with no other head ready and no
  earlier beat waiting at the arbiter, to ``fwd_valid``. The budget is 7.

Pass 1 holds a frame (``rx_ready`` low in a cycle that ends on an even edge) only when one of these
is true for the next packet:

* Back-pressure on ``desc_`` or ``fwd_`` leaves the two-entry descriptor FIFO or the two-entry
  exception buffer with no room for it if nothing leaves.
* All 128 tags are in use.
* The pass-1 sequence write buffer of its bank is full, for an outbound packet or a table 2 write.

Each held frame adds two cycles to every packet in pass 1. Packets held so, or waiting for an
earlier packet of their queue, take longer; the budgets apply to the cases above.

Throughput
----------

Pass 1 accepts a packet on at most every second cycle: ``rx_ready`` is high only in cycles that end
on an even edge. Pass 2 pops at most one completion every two cycles. Both passes keep that rate for
a single tunnel, in one or both directions, and for SAs spread evenly across the four banks in any
order, when ``desc_ready`` and ``fwd_ready`` stay high and completions return within the 128 tags. A
burst of different SAs on one bank may lose slots. Software gives the outbound and inbound SAs of one
tunnel indices in different banks (different ``SA[1:0]``): in one bank their sequence reads and
write-backs leave no slot to retire a write, and both passes lose slots.

Resets
------

Each reset input is asserted asynchronously and taken through a synchronizer and two retiming flops
in its own domain. The block's logic sees the reset assert at the second edge of its clock after the
input falls and release at the fourth edge after the input rises. A rise close to an edge can be
taken one edge later. Every ready output is low from the edge at which the logic sees the reset
until the logic is ready again. ``desc_valid`` and ``fwd_valid`` fall one edge later, at the third,
so a descriptor or a beat can still be taken at that edge. A transfer that completes before the
valid falls is taken and then discarded with the rest of the domain's state.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
   * - ``rst_core_n``
     - 4 ``clk`` cycles
     - both pipelines, queues, tags, forward registers, write buffers, ``OUTER``, ``TABLE_DATA``
       and the counters;
       flips the tag epoch; then sweeps every SRAM row to zero in 256 cycles and sends a flush
       descriptor
   * - ``rst_axi_n``
     - 4 ``axi_clk`` cycles
     - the AXI4-Lite slave only

After a core reset:

* ``cpl_ready`` rises when the sweep ends. Every completion before the flush completion is dropped.
* ``rx_ready`` rises, and ``STATUS.ready`` is set, when the flush completion has been taken.
* AXI4-Lite accesses to core state before then complete with ``SLVERR``. ``ID`` and ``STATUS`` read
  normally.
* An access in progress when the logic sees the reset completes with ``OKAY`` or ``SLVERR``, and
  nothing of it remains after the clearing and the sweep.

After an AXI4-Lite reset alone, an access whose response is still pending when the reset is seen
is carried out whole or not at all, and its response is discarded. This holds for a register write,
a counter clear and a table access alike, and a table read that the core carries out still loads
``TABLE_DATA0`` to ``3``. The AXI4-Lite ready outputs stay low until the core has ended the access.
Configuration, tables and counters are not otherwise changed by this reset.

With both resets together, each does what it does alone.

In test mode (``scan_mode`` high) both internal resets follow their ports directly.
