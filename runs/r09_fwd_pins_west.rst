R09 forwarding pins clear of the counter banks
==============================================

In R08 the ``fwd_`` pins were spread along the whole south face, and the east half of that face is
taken by the counter banks, so the output registers of about half the bus stood 42 um or more from
their pins. The pins now keep to the face west of the counter banks (2% to 49% of its length, 578
pins on about 90 um of M5 tracks). RTL and everything else are those of R08.

.. code-block:: text

   utilization over the L 52.07%
   worst slack max -245.7
   tns max -8578.7
   violating endpoints: 109

.. list-table:: Placed timing, ``func`` at SS, ideal clocks
   :header-rows: 1

   * - path
     - R08
     - R09
   * - WNS, TNS
     - -209 ps, -15.5 ns
     - -246 ps, -8.6 ns
   * - failing endpoints
     - 317
     - 109
   * - ``u_outer.fwd_data`` to the ports
     - -125 ps, 66 endpoints
     - -37 ps, 14 endpoints
   * - sequence bank to the Q2 registers and ``u_sa.p5_replay_fail``
     - -208 ps
     - -246 ps
   * - sequence bank to ``u_sa.seq_wr_data``
     - -170 ps
     - -148 ps
   * - ``u_reorder.cnt_wr_sa`` to the sequence bank addresses
     - -87 ps
     - passes

The port paths and the counter address paths improved as intended. The worst path moved by 38 ps
between the two runs with no change near it (sequence bank 3 instead of 0 feeds it), which shows
how much the placement of that path varies from run to run. Nearly all of the remaining TNS is on the
sequence read paths of both passes, which need an RTL change: the SRAM's clock to output with its
derate takes 240 ps, and the merge, compare and increment after it take another 500 ps or more.

A probe then built the clock tree on this placement with the tree part of ``flow/cts.tcl`` alone
(no repair). The 14,699 register clock pins of both clocks arrive from 394 to 532 ps at SS, mean
469 ps and standard deviation 19.5 ps; the widest single group is again the ``fwd_`` output
registers behind one clock gate (394 to 472 ps), and the four header-store groups arrive 13 to 21 ps
after the input registers that feed them on average, and up to 79 ps after them at the extremes,
which the straight copies between them see as hold. A second probe with ``-balance_levels`` built the same
tree, because this version ignores the option (``CTS-0132 -balance_levels is obsolete``).

Not run on this floorplan: timing repair after the tree, routing and sign-off.
