R23 and R24 RTL timing rounds 6 and 7, placed
=============================================

Both runs are synthesis and placement of a copy of the checkout at four threads, with the current
floorplan (``fwd_valid`` and ``fwd_ready`` in the middle of the ``fwd_`` row), timed with ideal
clocks and placement parasitics. R23 is the RTL of 49bb6b9 (round 6) and R24 that of 3281fb7
(round 7).

Round 6 copied the write-buffer entry selects once per 16-bit slice, gave each group of ready and
valid outputs its own copy of the retimed reset, and built the forwarding register's next state
for both values of ``fwd_ready``. Round 7 reordered the ready-queue search so that the room term
enters last, took the sequence-bank address from flops through a registered repeat flag, and split
the replay pre-check over P5 and P6. Each round passes the bench (499.4 and 499.4 packets per
1,000 cycles, latency 8 and 7), the four-state check, coverage (99.53% lines and 99.01% branches
after round 7) and the mutant draw (30 of 30, 18 of 20, the same two CSR survivors), and ran side
by side with the RTL before it without a mismatch.

.. list-table:: Placed, SS, ideal clocks
   :header-rows: 1

   * - figure
     - R18 (c5df1c2)
     - R23 (49bb6b9)
     - R24 (3281fb7)
   * - cells at synthesis
     - 63,976
     - 64,191
     - 64,950
   * - WNS, TNS
     - -83.7 ps, -6.78 ns
     - -48.2 ps, -5.25 ns
     - -38.3 ps, -1.08 ns
   * - violating endpoints
     - 397
     - 195
     - 151

.. list-table:: Worst slack of the groups, ps
   :header-rows: 1

   * - group
     - R18
     - R23
     - R24
   * - buffer-entry select into the reorder write decisions
     - -83.7
     - -18.0
     - met
   * - ``fwd_ready`` into the forwarding register
     - -45.9
     - -48.2
     - -15.4
   * - ``p2_seq_room`` into ``pop_tag``
     - -6.5
     - -45.8
     - met
   * - ``hold_n`` into ``cpl_ready``
     - -33.9
     - met
     - met
   * - sequence bank 0 read into the Q2 window check
     - met
     - met
     - -38.3

R24 meets the placement target of -42 ps. It is one placement: across the four placements of
round 7's intermediate RTL the buffer-word paths into the reorder unit read -18, -93, -50 ps and
then met, and ``fwd_ready`` read -20.4 and -48.2 ps on the same round-6 RTL, so groups move by tens
of picoseconds between placements. ``pop_repeat`` rests on the forward register holding the
previous pop's SA in Q1, which the bench and the side-by-side runs cover and no proof does.
Neither run went on to the clock tree or routing.
