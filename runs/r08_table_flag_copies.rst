R08 table write flag copied into its units
==========================================

R07 left the CSR's table write flag as the longest net in the block. Each of the policy, SA and
reorder units now keeps its own copy of the flag, loaded by the CSR's load enable at the same edge
as the CSR's own register, with ``keep`` so that synthesis does not merge the copies back. No unit
sees the flag at a different cycle, and the testbench passed all 12 runs on the change. The
floorplan is that of R07.

.. code-block:: text

   60675 cells at synthesis (R05: 60504)
   utilization over the L 52.07%
   worst slack max -208.5
   tns max -15487.2
   violating endpoints: 317

.. list-table:: Placed timing, ``func`` at SS, ideal clocks
   :header-rows: 1

   * - path
     - R05
     - R07
     - R08
   * - WNS, TNS
     - -237 ps, -18.8 ns
     - -231 ps, -24.9 ns
     - -209 ps, -15.5 ns
   * - failing endpoints
     - 1,031
     - 360
     - 317
   * - sequence bank to the Q2 registers and ``u_sa.p5_replay_fail``
     - -297 ps
     - -231 ps
     - -208 ps
   * - sequence bank to ``u_sa.seq_wr_data``
     - -222 ps
     - -110 ps
     - -170 ps
   * - ``u_csr.tbl_write`` to the units
     - better than -10 ps
     - -209 ps
     - passes
   * - ``u_outer.fwd_data`` to the ports
     - -106 ps
     - -124 ps
     - -125 ps
   * - ``u_reorder.cnt_wr_sa`` to the sequence bank addresses
     - not listed
     - not listed
     - -87 ps
   * - ``u_csr.tbl_table`` to ``u_csr.tbl_wdata``
     - not listed
     - not listed
     - -56 ps

The worst paths are now the sequence read paths of both passes: the SRAM's 240 ps clock to output
(with its 10% derate), the merge of four banks and the write buffers, then the replay check or the
sequence increment, about 17 levels. Placement alone will not close them. The output registers of
``fwd_data`` also still sit away from the south face, where the counter banks take much of the
edge.

The clock-tree stage was then run on this placement and failed. Setup repair ended at -231.7 ps
on 86 endpoints, but hold repair stopped at the resizer's buffer limit:

.. code-block:: text

   final |  58 | 3060 | 115 | 2 | 308 | +0.1% | -231.678 | ... | 86 | u_reorder.q2_reason\[0\]
   [INFO RSZ-0046] Found 9733 endpoints with hold violations.
   final |   0 | 14950 |   0 | +3.6% | -61.836 | -38044.062 | u_banks.u_seq_bank_3.u_macro/wd_in[89]
   [INFO RSZ-0032] Inserted 14950 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

As in R05, the hold misses come from the tree's skew. On the R05 tree the register groups behind
the 400 clock gates had mean insertion delays from 460 to 585 ps at SS, and single groups spread by
up to 120 ps (the ``fwd_`` output registers, 576 flops behind one gate along the south face). The
tree builder puts the 414 clock gates on a macro net of their own ("Clock net clk for macros has
414 sinks") and reports an average sink wire length of 406 um there, against 153 um for the
ungated registers. The tree must be rebuilt before timing
repair can work; routing and sign-off were not run on this netlist.
