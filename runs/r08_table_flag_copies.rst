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

Not run on this netlist: the clock tree, routing and sign-off. The routed run R06 has the RTL and
floorplan of R05.
