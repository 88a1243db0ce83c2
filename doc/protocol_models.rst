Hadar-IPSE protocol models
==========================

The ordering and replay rules of the block are checked with two small Murphi models ahead of the
RTL of ``ipse_sa`` and ``ipse_reorder``. The message model follows tags, epochs,
ordering queues and the flush handshake one message at a time. The pipeline model follows one
sequence bank cycle by cycle, with both passes, their forward registers and the write buffers.
Both are checked by Rumur (Debian package ``rumur``, version 2025.02.02), whose C output is
compiled with ``cc -O2 -mcx16 -pthread``. ``make model`` builds and runs every checker and fails
on any error, deadlock, time-out, or a counterexample run that no longer finds its
counterexample. It is not part of CI.

We kept each model at the smallest size at which requests collide, and every field that a state
does not use is undefined, so that equal states compare equal. A run longer than five minutes
fails.

Message model
-------------

``model/protocol/messages.m`` has these actors:

* Pass 1 takes any free tag, writes its record, appends the tag to the queue of its SA and hands
  the descriptor to the cluster. An outbound packet takes the next counter value. An inbound
  packet picks any sequence number that passes the pre-check on the current window.
* The AES-GCM cluster holds every descriptor it has taken, oldest first, and returns them in any
  order, with the ICV good or bad for inbound. A flush returns only after every earlier
  descriptor.
* Completion intake drops a completion of an old epoch, one whose tag is not outstanding, and
  every completion that arrives while a flush is awaited. Anything else that the intake does not
  expect (a second completion for a completed tag, a flush completion with no flush awaited) is
  an error.
* Pass 2 pops a ready head of any queue, runs the authoritative window check and update, and
  frees the tag.
* A core reset can come at any time. It flips the epoch, clears everything in the block (tags,
  records, queues, counters and windows) and sends a flush descriptor. The cluster keeps what
  it holds.

.. list-table:: Size
   :header-rows: 1

   * - item
     - size
   * - tags
     - 2
   * - SAs and queues
     - SA 0 outbound on queue 0, SA 1 inbound on queue 1, SA 2 inbound on queue 0
   * - sequence numbers
     - 1 to 3, window of 2
   * - core resets
     - at most 3
   * - descriptors held in the cluster
     - at most 8

The checks are:

* Ownership. A tag is never taken while it is held, and a completion is matched only to the
  packet that holds its tag.
* Data and order. The beat that leaves pass 2 carries the handle and sequence number of the
  oldest packet issued to its queue.
* Window. An inbound SA accepts a sequence number at most once between two core resets.
* No deadlock. Every queued packet has its completion in the buffer or in the cluster, an
  awaited flush is in the cluster, and no state other than an empty block lacks a next step.

The model leaves out the bank schedule (in the pipeline model), context writes and
``SA_CHANGED``, pass-1 exceptions other than the replay pre-check, back-pressure on every link,
the completion buffer bypass (a head completion is written and then popped), the round-robin
head select (any ready head may pop, which covers it), counter banks, table access and extended
sequence numbers. Handshakes and the 256-cycle sweep are single steps.

**Epoch bit alone.** With ``FLUSH_HANDSHAKE`` false (the epoch bit and no flush) the model fails
after two resets:

.. list-table::
   :header-rows: 1

   * - step
     - event
   * - 1
     - packet A of SA 0 takes tag 0 in epoch 0, with sequence number 1
   * - 2
     - core reset, epoch 1
   * - 3
     - core reset, epoch 0
   * - 4
     - packet B of SA 0 takes tag 0 in epoch 0, with sequence number 1 again after the sweep
   * - 5
     - the cluster returns A's completion, which is taken as B's

With the flush handshake of the Hadar-IPSE interface note (Resets), B cannot be issued before the
flush of the second reset returns, and A's completion returns before it and is dropped.

**Stray flush completion.** The interface note (Completion) says which completions are dropped,
but not what happens to a flush completion that arrives when no flush is awaited. A flush uses
tag index 0 of the current epoch, which a packet can hold. With ``DROP_STRAY_FLUSH`` false the
intake treats such a completion like any other and the model fails after three resets:

.. list-table::
   :header-rows: 1

   * - step
     - event
   * - 1 to 3
     - three core resets in a row, sending flushes F1 (epoch 1), F2 (epoch 0) and F3 (epoch 1)
   * - 4
     - F1 returns while F3 is awaited, has the current epoch and is taken as the flush
   * - 5
     - packet P of SA 0 takes tag 0 in epoch 1
   * - 6
     - F2 returns and is dropped for its old epoch
   * - 7
     - F3 returns with tag 0, epoch 1, and is matched to P

Taking F1 in step 4 is safe, because every descriptor issued before F1 has returned and only
flushes were issued after it. The fix is in the intake alone: a completion with the operation
bit set is taken only while a flush is awaited, and is otherwise dropped and counted in
``CPL_DROPPED``. The interface note (Completion) should state this rule. With it the model
passes with three resets. With two resets the model passes with or without the rule.

Pipeline model
--------------

``model/protocol/pipeline.m`` is one sequence bank, advanced one ``clk`` edge per step. It holds
the pass-1 stages P4 to P6, the pass-2 stages from the pop to Q3, both forward registers, the
pass-1 write buffer (two entries, written at P6 on even edges) and the pass-2 write buffer (three
entries, written at Q3 on odd edges). Pass 2 checks the window at Q2, where its forward register
takes the word read, and shifts it at Q3 into the forward register and the buffer. A buffered write retires, oldest first across both
buffers, at any edge at which the bank has no read. Reads are merged with the newest entry of the
same SA in the reader's own buffer, then the other buffer, then the bank. Pass 1 holds on a full
pass-1 buffer or on an outside cause (descriptor FIFO, exception buffer or tags, any of which
can be chosen at any frame), and an inbound pop is gated on room for its own write and for that
of the packet in Q1. Table writes enter as pseudo-packets: a write of an outbound counter in
pass 1 in place of a packet, a write of an inbound window in pass 2 in place of a pop.

Each run has two SAs on the bank, in one of three direction sets: both outbound, one of each,
both inbound. Counters are 2 bits and wrap. Windows are 2 bits wide with a top of 0 to 3, pass-2
sequence numbers are 1 to 3, and every table write carries the value 2.

The checks are:

* No lost update. Each outbound packet's P5 word equals the counter of a sequential model
  updated in pass-1 order, table writes included. Each inbound packet's Q2 word equals the window
  of a sequential model updated in pass-2 order. In every state, the newest value of every SA
  (P6 stage, buffers, bank) equals the sequential model.
* Pre-check. The pass-1 word of an inbound packet is the window after every pass-2 write that
  entered a buffer before its read.
* No overflow of either buffer.
* No deadlock. From every state the pipelines and buffers can drain, pass 1 is never held for
  more than three frames in a row by a full buffer, and an inbound pop is never gated on more
  than three even edges in a row.
* Full rate (``FULL_RATE`` 1). One SA in both passes, with a packet every frame and a pop at
  every even edge, never holds or gates.

The model leaves out the context and counter banks and the other three sequence banks, P0 to P3,
Q4 and the output FIFO (``fwd_ready`` is high), the ICV status and ``SA_CHANGED`` (a rejected
inbound packet writes nothing, which covers both), table reads and context writes, extended
sequence numbers, and the descriptor built from the pre-check. Three SAs on the bank (two
outbound, one inbound) exceeded 50 million states without finishing in 10 minutes on four
threads, so each run has two. The three direction sets cover every pair of SAs that can share a
buffer, but not a pass-1 merge across two outbound SAs while pass 2 writes a third.

**Stale pre-check.** As the Hadar-IPSE plan (Pass 1) has it, a pass-1 packet skips its sequence
read on a forward hit whatever its direction. Pass 1 never writes an inbound window, so on a hit
its forward register keeps the window as it was first read. The shortest trace, with SA 0
outbound and SA 1 inbound and the bank empty:

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 34 16

   * - edge
     - parity
     - pass 1
     - pass 2
     - buffers and bank
   * - 0
     - even
     -
     - pop A (SA 1, sequence number 1)
     -
   * - 1
     - odd
     - X (SA 1) into the P3 register
     - A samples the bank at Q1
     -
   * - 2
     - even
     - X samples the bank at P4 (top 0)
     - A passes the check at Q2. Pop B (SA 0)
     -
   * - 3
     - odd
     - X at P5 pre-checks on top 0 and loads the forward register with it. Y (SA 1) into the
       P3 register
     - A's window shifts at Q3 (top 1, bit 0 set) into the pass-2 buffer. B samples the bank
       at Q1
     - buffer: SA 1, top 1
   * - 4
     - even
     - Y hits the forward register and makes no read
     - B at Q2. Pop C (SA 0)
     - A's entry retires: bank SA 1, top 1
   * - 5
     - odd
     - Y at P5 pre-checks on top 0 from the forward register
     -
     - the check fails

While only SA 1 enters pass 1, the forward register keeps hitting and every later pre-check of
SA 1 runs on top 0, long after A has left pass 2. That breaks the interface note (Tables), by
which the pre-check may miss only the updates of packets still in pass 2. A replay of sequence
number 1 then gets a descriptor and leaves as ``REPLAY`` instead of ``REPLAY_PRECHECK``. By
reading of the inference rule (not modelled), an SA with extended sequence numbers would also
infer the high half from a window top that no longer moves.

We propose a fix that keeps full rate and changes two rules of the plan:

* Pass 1 (P4) skips the sequence read on a forward hit only for an outbound packet, by the
  direction in the P3 register. An inbound packet always reads, so its pre-check misses at most
  the update of the one packet whose window check falls on the edge of its read.
* Pass 2 (Q1) skips the sequence read when the pass-2 forward register holds the packet's SA,
  and Q2 takes the word from that register. Without this, a single inbound tunnel reads the bank
  at every edge (pass 1 at even, pass 2 at odd edges), window writes cannot retire and the fourth
  pop is gated (run ``pipeline_rate_no_skip``).

With both (``INBOUND_P1_HIT`` false, ``P2_SKIP_READ`` true) every check passes in all three
direction sets, and one SA at full rate never holds or gates in either direction. The interface
note (Tables) should then say that the pre-check misses at most the update of one packet, the one
whose window check falls on the edge of the pre-check's read. With the pre-check assertion
removed, the plan as written passes every other check, full rate included.

**Tunnel in one bank.** The interface note (Throughput) promises full rate for a single tunnel
in both directions. If its outbound and inbound SAs share a bank and both passes switch between
them, each pass misses its forward register and reads at each of its edges. Nothing retires, and
pass 1 holds at edge 7 (run ``pipeline_rate_shared_bank``). The planned read rules fail the same
check. The interface note should limit the promise to a tunnel whose two SAs are in different
banks.

Decisions
---------

These were not fixed by the plan or the interface note, and the models take them as follows.

* A tag is outstanding from its allocation until its completion is taken. A second completion
  for a tag whose completion is already in the buffer is an error of the model, because the
  cluster never sends one.
* A core reset restarts the replay windows, because the sweep clears them, so the
  accepted-once check restarts with it.
* A read does not see a buffer entry written at the same edge ("as they stood at the sampling
  edge"). The forward registers cover that case.
* Q2 uses the pass-2 forward register whenever it holds the packet's SA.
* A pass-1 table write reads the bank at P4 on a forward miss, as a packet does, and loads the
  forward register with the written word at P5.
* An inbound packet whose window check fails writes nothing at Q3. The pop gating counts a write
  only for an inbound packet or a table write, and an outbound pop is never gated by the
  sequence buffer.
* "The older entry retires first" is read as one age order across both buffers of the bank.
* The pre-check is held to the window after every pass-2 write that entered a buffer before its
  read. That is tighter than the interface note's wording, which under back-pressure on ``fwd_``
  would allow any age.

Bench tests owed
----------------

Each counterexample becomes a bench test:

* Two core resets while the cipher model holds a completion, then a new packet on the same tag.
  The old completion must be dropped and counted in ``CPL_DROPPED``.
* Three core resets in a row with the cipher model holding every flush, then traffic. Every
  stray flush completion must be dropped, and no packet completion may be replaced by one.
* A stream of inbound packets of one SA at full rate in pass 1 with sequence numbers 1, 2, 3 and
  then 1 again after the beat of the first has left on ``fwd_``. The replay must leave as
  ``REPLAY_PRECHECK`` with no descriptor.
* One inbound SA at full rate on both passes. Both passes must keep one packet every two cycles.

Runs
----

``make model`` took 3.5 minutes on a shared machine, with 4 threads for the runs that must pass
and one thread for the counterexample runs, so that each trace is the shortest one:

.. list-table::
   :header-rows: 1

   * - run
     - settings
     - expected
     - result
   * - ``messages``
     - as shipped
     - pass
     - 1,023,054 states, 6 s
   * - ``messages_epoch_only``
     - ``FLUSH_HANDSHAKE`` false
     - counterexample
     - found at step 5, 8,410 states
   * - ``messages_stray_flush``
     - ``DROP_STRAY_FLUSH`` false
     - counterexample
     - found at step 7, 13,780 states
   * - ``pipeline_out_out``
     - two outbound SAs
     - pass
     - 49,360 states, 2 s
   * - ``pipeline_out_in``
     - one of each
     - pass
     - 2,577,239 states, 103 s
   * - ``pipeline_in_in``
     - two inbound SAs
     - pass
     - 678,790 states, 34 s
   * - ``pipeline_rate_out``, ``pipeline_rate_in``
     - one SA at full rate
     - pass
     - 12 and 142 states
   * - ``pipeline_as_planned``
     - ``INBOUND_P1_HIT`` true, ``P2_SKIP_READ`` false
     - counterexample
     - found at edge 5, 10,528 states
   * - ``pipeline_rate_no_skip``
     - full rate, ``P2_SKIP_READ`` false
     - counterexample
     - gated at edge 6, 73 states
   * - ``pipeline_rate_shared_bank``
     - both SAs at full rate in any order
     - counterexample
     - held at edge 7, 1,801 states

Every check was also seen to fail once on a broken copy of its model, run by hand:

.. list-table::
   :header-rows: 1

   * - broken copy
     - check that failed
   * - pass 1 puts a new tag at the head of its queue
     - beat out of descriptor order
   * - the intake stores a wrong sequence number
     - beat carries the data of another packet
   * - the window update does not mark a number inside the window
     - window accepted a sequence number twice
   * - the intake drops a packet completion
     - queued packet can complete
   * - a core reset sends no flush
     - awaited flush is in the cluster
   * - no rule for the empty block
     - deadlock
   * - reads ignore the buffers
     - bank and buffers hold the sequential state
   * - pass 1 without forward register, reading the bank alone
     - outbound counter lost an update
   * - Q2 ignores the pass-2 forward register
     - pass-2 window differs from the sequential model
   * - no hold on a full pass-1 buffer
     - pass-1 write buffer overflow
   * - pop gating ignores the packet in Q1
     - pass-2 write buffer overflow
   * - no retirement at even edges
     - pass 1 held too long
   * - no retirement
     - pop gated too long, and with both wait checks removed, pipelines and buffers drain
