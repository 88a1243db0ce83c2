R05 placement and clock tree on the shallower RTL
=================================================

The flow ran from synthesis through the clock tree on the RTL of f7a93f7, which has the shallower
sequence read path in the banks and the SA unit and the reorder pop path without two lookups in
series. The flow scripts were those of 606023f: scan chains keep each clock gate's flops together,
the SRAM clock pins hang on their own leaf buffers, and the aclk tree is lengthened to the clk
tree's mean arrival.

.. code-block:: text

   W 191.16 um, L area 54813.2 um2
   utilization over the L 52.02%
   scan stitch: 14691 flops in 16 chains, 1 lockup latches
   worst slack max -237.2          (placement, ideal clocks)
   tns max -18849.2
   tree balance: 12 buffers at the aclk root, clk minus axi_clk 1.8 ps
   [INFO RSZ-0032] Inserted 13331 hold buffers.
   worst slack max -228.0          (clock tree, after repair)
   worst slack min -72.9
   tns max -52612.0

Placed WNS improved from -438 ps (R04) to -237 ps and TNS from -232 ns to -18.8 ns, with 1,031
failing endpoints. The pop path, worst in R04, is about 200 ps better but still fails on 450
endpoints. What remains, worst first:

.. list-table::
   :header-rows: 1

   * - endpoints
     - worst
     - path
   * - 6
     - -297 ps
     - sequence bank 3 read data to the reorder unit's ``seq_wr``, ``cnt_wr`` and ``q2_reason``: the
       bank merge and the authoritative replay check, about 17 levels after the SRAM's 240 ps
   * - 450
     - -231 ps
     - ``u_reorder.pop_tag`` to the queue heads and ready bits
   * - 72
     - -222 ps
     - sequence bank read data to ``u_sa.p5_seq`` and the write data
   * - 30
     - -184 ps
     - the phase flop ``slot_p1`` through the reorder unit's pop decision to the banks' pass-2 select
   * - 20
     - -168 ps
     - ``u_reorder.bank_sa`` to the sequence banks' address pins
   * - 84
     - -106 ps
     - ``u_outer.fwd_data`` registers to the ``fwd_data`` ports

The layout picture shows why distance dominates. The context and sequence banks form one row across
the whole lower arm, flush with the upper arm's base, so the two arms meet only through the pin
channels. The placer filled the upper arm's spare room with about half of the reorder unit, and
sequence bank 3 at the east face is 150 um from the logic that reads it.

After the tree, the clock skew among the clk registers was 198 ps at SS (430 to 628 ps of
insertion, ``scripts/clock_skew.tcl``), and the SRAM clock pins lay from 145 ps before to 140 ps
after the register mean. Hold repair then needed 13,331 buffers and still left -72.9 ps, and setup
TNS grew from -22 ns after setup repair to -52.6 ns. The mean arrivals of the two clocks differ by
-4.2 ps at SS and 38.3 ps at FF.

Not run here: routing, which R06 records.
