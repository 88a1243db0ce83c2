R07 banks around the inner corner
=================================

R05 showed the context and sequence banks as one row across the lower arm's top, which left the
arms joined only through the pin channels, and the reorder unit split between the two arms. This
run moved the banks and kept everything else of R05 (RTL of f7a93f7, synthesis, the placement
script).

* Two bank pairs sit at the upper arm's base, their channels open towards the lower arm, and two
  pairs sit under the notch, flush with its south edge, so the four pairs surround the inner corner.
  The lower arm's top west of the corner is free for logic and joins the two arms over their full
  width.
* The three policy ways move into one row at the north face (west, middle and east), with pins
  facing the two gaps between them, because the ways' second column no longer fits above the bank
  pairs.

.. code-block:: text

   W 191.16 um, L area 54813.2 um2
   utilization over the L 52.02%
   worst slack max -231.3
   tns max -24934.4
   violating endpoints: 360

.. list-table:: Placed timing, ``func`` at SS, ideal clocks
   :header-rows: 1

   * - group
     - R05
     - R07
   * - failing endpoints
     - 1,031
     - 360
   * - WNS
     - -237 ps
     - -231 ps
   * - TNS
     - -18.8 ns
     - -24.9 ns
   * - sequence bank to the reorder unit's Q2 registers
     - -297 ps
     - -227 ps
   * - ``u_reorder.pop_tag`` to the queue heads
     - -231 ps, 450 endpoints
     - passes
   * - ``u_csr.tbl_write`` to the bank requests and forward registers
     - better than -10 ps
     - -209 ps, about 230 endpoints
   * - ``u_outer.fwd_data`` to the ports
     - -106 ps
     - -124 ps

The reorder unit now lies in one piece in the lower arm (``images/r07_place.png``), and its pop
path passes. The CSR's table write flag became the new long net: one flop beside the ways in the
north drives the request logic of the policy, SA and reorder units, 200 to 300 um away. A copy of
the flag in each of those units, loaded at the same edge as the CSR's, removes that distance
without changing the cycle at which any unit sees it.

Not run: the clock tree and routing on this floorplan. The routed run R06 still has the R05
floorplan.
