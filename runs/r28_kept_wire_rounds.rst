R28 and R29 the repair stage's last round, keeping the wires
=============================================================

R28 is the repair stage's last round (``flow/eco.tcl`` as ``eco3``: ``ECO_IN_STAGE=5_eco2
ECO_OUT_STAGE=5_eco3``) on R27's routed database; R29 is the same round again on R28's. Both were
run by hand from worktrees, each with the earlier run's routed database standing in for
``5_eco2.odb`` and its detailed-route report for ``eco2_drc.rpt``, and with the routing stage's
register clock map written from R25's ``5_route.odb`` by the routing stage's own procedure
(``cr_write_map``). The finish stage ran by hand on each. ``make`` would not make them from
R25's routing, since the first two rounds now edit no clock (``ECO_CLOCK_EDITS=1`` brings the
edits back).

Kept-wire detailed route
------------------------

Until R27 the last round's detailed route, which keeps every wire that the round did not touch,
counted millions of violations on untouched nets in its first pass. Probes on R27's routed
database, each a detailed route of one pass (``-droute_end_iter 1``) at eight threads:

.. list-table::
   :header-rows: 1

   * - probe
     - violations in the first pass
   * - incremental global route, nothing changed
     - none up to 70% (stopped there; no net needed routing)
   * - fill taken out and put back (no route)
     - the 121,884 fill and decap cells came back with the same masters' sizes, places and
       orientations
   * - wires of 204 nets (every 400th signal net) taken off
     - 0 at 20%, 189 at 30% (stopped)
   * - the same, after ``extract_parasitics`` in the same session
     - 0 at 20%, 1,855,506 at 30% (stopped); 57 "marker bloat" warnings on untouched nets
       against none without the extraction

So the extraction that each round made in its own session before routing broke the kept wires
for the router (which of the extraction's changes does so was not traced). The repair stage now
extracts its input in a session of its own (``flow/extract.tcl``) and reads the SPEF.

What the last round does now
----------------------------

- It puts every register clock pin back on the net that drove it in the routing stage
  (``flow/clock_restore.tcl``, ``cr_restore``), where that driver still exists, and removes the
  clock buffers left without loads.
- It swaps the clock buffers and gates above port registers later than 36 ps after the mean to
  SLVT, the nearest level first, where no port register below would come within 5 ps of the
  early limit after an assumed 6 ps gain (``cr_port_swap``). The swap keeps the outline and pins.
- It splits slow signal loads, repairs setup (up to 30 passes since R29) and hold, legalizes with
  the old cells locked, and routes the changed nets over the kept wires.
- An M2 blockage 0.3 um wide runs along the notch's west edge (``flow/keepout.tcl``), and the
  nets that the input's detailed route left with violations are routed again.

R28
---

At 95fc905 (a first try at cf0f582 stopped in the setup repair with EST-0104 after the port
swaps; the round now estimates the nets again after them). The round's report, in order:

.. code-block:: text

   routed database (5_eco2)
     setup SS  wns -66.0  tns -10033.0
     hold FF   wns -5.5  tns -20.4
     SS max slew violators 9
   96 register clock pins put back on their routing-stage drivers, 33 left (driver gone)
   0 clock buffers added, 13 left without loads and removed
   signal loads over 290.0 ps at SS: 70 pins on 14 nets moved to buffers of their own
   after the edits, edited nets estimated
     setup SS  wns -52.9  tns -5787.6
     hold FF   wns -16.4  tns -36.2
   port registers -42.2 to 75.5 ps off the mean before the swaps, -41.6 to 43.1 after
   19 clock buffers and gates swapped to SLVT (the forward-data gates' branches)
   after repair, edited nets estimated
     setup SS  wns -14.6  tns -80.1
     hold FF   wns 10.1  tns 0.0
   detailed route            3128 s
   instances added 42, resized 138, removed 13
   nets rerouted 462
   detailed route violations 1

The detailed route kept 85,000 nets' wires and ended its first pass with 2,919 violations, and
its 64th with one: an M4 end-of-line spacing between ``desc_data[241]`` and the notch's
obstruction at (96.617, 199.728) um, 43 nm from the edge, beside the pin. ``desc_data[243]``,
routed again under the M2 blockage, is clean. The check failed on that one violation and wrote
``5_eco3_failed.odb``; the finish stage ran on it by hand.

The finish stage's report read -64.9 ps setup, and sign-off -49.5 ps: both the round and the
finish stage read the SDC before the extraction, and the port delays count from the register
that ``at_mean_arrival`` finds nearest the mean clock arrival when the SDC is read. On R28's final
database that register (``u_sa.tail_word[109]``) arrived at 539.5 ps at SS, against sign-off's mean of
484.0 ps, so every input path read 55 ps short, and the repair worked on port paths
against the wrong reference. Both stages now read the SDC after the extraction; R29's round,
which does, read -49.5 ps on R28's database, as sign-off did.

Sign-off on R28, ``--only timing -j 6``, ``--only logic,layout -j 4`` and ``--only gatesim -j 2``
from a checkout of 95fc905 (the DRC deck was not run on R28):

.. code-block:: text

   OPEN  slack        41 of 42 items passed
         fail setup/func/SS: -0.049516 ns, u_csr.tbl_table[2]$_SDFF_PN0_/QN to
              u_csr.g_table_word[0].g_byte[2].u_gate.u_icg/ENA; 464 of 32097 endpoints miss,
              by 7.314 ns in all (next: fwd_meta[57] from fwd_ready -45.7 ps, fwd_data[468] -41.8)
   FAIL  electrical   13 of 14 items passed: every slew, capacitance and fanout item passes; the
              one failure is the pending row ipse:electrical, which must go
   OPEN  clocks       12 of 16 items passed
         fail port_skew/func/TT/clk: 0.045985 ns (at most 0.04165), u_outer.fwd_data[200] at
              0.418, mean 0.372; FF 0.051468 ns; 52 of 3202 port registers over; SS passes
         fail slew/func/TT: 69.466 ps (at most 60), u_outer.fwd_data[134]/CLK; 4 pins
   PASS  parasitics, corners, sdc, constrained, exceptions
