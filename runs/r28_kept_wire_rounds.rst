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

The finish stage's report read -64.9 ps setup, and sign-off -49.5 ps. Both the round and the
finish stage read the SDC before the extraction, and the port delays count from the register
that ``at_mean_arrival`` finds nearest the mean clock arrival when the SDC is read. In the finish
stage that register (``u_sa.tail_word[109]``) came at 539.5 ps at SS (late arrival), against
520.3 ps for the one that sign-off picks (``u_outer.exc_held_data[271]``), so input paths read
19 ps short there (``fwd_meta[57]``: -64.9 ps against sign-off's -45.7 ps); the round's repair
worked on port paths against a reference of its own, chosen likewise. Both stages now read the
SDC after the extraction: R29's round read -49.5 ps on R28's database, as sign-off did.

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

Neither the DRC deck nor the project's own checks were run on R28.

R29
---

At 318fc29, with the SDC read after the extraction (a first start at b949e0d, which read it
before, was stopped after its repair once the reference was found). The round's report, in
order:

.. code-block:: text

   routed database (5_eco2)
     setup SS  wns -49.5  tns -7252.2
     hold FF   wns 8.5  tns 0.0
     SS max slew violators 0
   0 register clock pins put back on their routing-stage drivers, 33 left (driver gone)
   signal loads over 290.0 ps at SS: 6 pins on 2 nets moved to buffers of their own
   port registers -38.1 to 51.5 ps off the mean before the swaps, -38.1 to 51.5 after
   0 clock buffers and gates swapped to SLVT
   repair setup               120 s
   after repair, edited nets estimated
     setup SS  wns -1.5  tns -1.5
     hold FF   wns 10.1  tns 0.0
   detailed route            2559 s
   instances added 21, resized 152, removed 0
   nets rerouted 546
   detailed route violations 1

The round read R28's database as sign-off did (-49.5 ps). The port swaps found nothing to swap:
the late forward-data registers' next LVT cells up the tree also drive the earliest port
registers (``p0_meta``, -38.1 ps at SS). The detailed route ended its first pass with 1,863
violations and its last with one, again ``desc_data[241]`` against the notch's obstruction on
M4, now at (96.617, 200.448) um, 0.72 um north of R28's; the net had been routed afresh.

The finish stage's report read -59.4 ps setup and +10.1 ps hold, and sign-off -59.2 ps: the
round's estimate of -1.5 ps did not hold. The worst path is ``rx_data[334]`` into the four
policy store entries: a BUFx16f drives one long wire (99 ps of wire delay, 300 ps of slew at its
end), and the slow-load split had put a BUFx6f at the wire's far end in R28 and another in front
of it in R29, each for a single load, which keeps the wire and adds a stage (R29's added 22 ps).
The split now skips single loads. The round estimated every net that it edited from placement
with the platform's wire RC, and on the worst path the routed wires came out slower; the next
paths (``fwd_ready`` into ``fwd_meta``) got worse too, -50.2 ps against R28's -45.7 ps, and which
of their nets the round edited was not traced.

Sign-off on R29, ``--only timing -j 6``, ``--only logic,layout -j 4``, ``--only decks -j 3`` and
``--only gatesim -j 2`` side by side, from a checkout of 21c889f:

.. code-block:: text

   OPEN  slack        41 of 42 items passed
         fail setup/func/SS: -0.059241 ns, rx_data[334] to u_policy.g_store[1].entry[334]/D;
              388 of 32097 endpoints miss, by 6.197 ns in all
              (hold: SS +10.2, TT +15.9, FF +10.1 ps; setup TT +35.5, FF +75.9 ps)
   OPEN  clocks       12 of 16 items passed
         fail port_skew/func/TT/clk: 0.045794 ns (at most 0.04165), u_outer.fwd_data[200] at
              0.4177, mean 0.3719; FF 0.051297 ns; 52 of 3202 port registers over; SS passes
         fail slew/func/TT: 69.472 ps (at most 60), u_outer.fwd_data[134]/CLK; 4 pins
              (shift mode the same)
   OPEN  routing      5 of 6 items passed
         fail rules/Metal_Spacing/M4: 1: desc_data[241] and the notch's obstruction
   PASS  electrical, parasitics, corners, sdc, constrained, exceptions
   PASS  size, placement, structure, grid, macros, crossings, equiv, power, ir, rtl
         (IR drop VDD 1.82%, VSS 1.085%; power 139.0 mW on the workload; cell area 12,974 um2,
         84,093 placed cells)
   PASS  lvs
   PASS  drc          3 of 3 items passed (3,243 s at -j 3)
   PASS  gatesim      24 of 24 items passed

The project's own checks on R29's final database: scan shift through all 16 chains PASS,
four-state check PASS, SLVT share 2.62% (2,204 of 84,093 cells), floorplan and pin checks PASS,
clock trees PASS, with mean register arrivals of ``clk`` and ``axi_clk`` 0.3 ps apart at SS and
27.1 ps at FF.

.. list-table:: Sign-off, R27 against R28 and R29
   :header-rows: 1

   * - figure
     - R27
     - R28
     - R29
   * - setup at SS
     - -66.0 ps, 463 endpoints, TNS -9.22 ns
     - -49.5 ps, 464 endpoints, TNS -7.31 ns
     - -59.2 ps, 388 endpoints, TNS -6.20 ns
   * - output setup at SS
     - -51.2 ps, 50 endpoints
     - passes
     - passes
   * - hold at FF
     - -5.5 ps, 8 endpoints
     - +8.5 ps
     - +10.1 ps
   * - signal slew over 320 ps at SS
     - 9, worst 331.3 ps
     - none
     - none
   * - port registers from the mean
     - 105.4 ps at SS, 71 over
     - 46.0 ps at TT, 51.5 ps at FF, 52 over; SS within
     - 45.8 ps at TT, 51.3 ps at FF, 52 over; SS within
   * - clock-pin slew at TT
     - 78.2 ps, 4 pins
     - 69.5 ps, 4 pins
     - 69.5 ps, 4 pins
   * - routing
     - 1 (M2, desc_data[243])
     - 1 (M4, desc_data[241])
     - 1 (M4, desc_data[241])

R30, a reroute of one net
-------------------------

At 8117d96, ``flow/reroute.tcl`` on R29's routed database: the notch keep-out on M3 as well as
M2, ``desc_data[241]``'s wires taken off, and a detailed route over every other net's kept
wires. The new M3 blockage lay over kept M3 wires of other nets along the notch's edge, which
the round had routed before it: the first pass counted 53 violations (40 M3 shorts, 10 M3
spacings, one M4 spacing, one M4 end-of-line keep-out, one M7 short), and the incremental passes,
which leave kept nets alone, had 38 left in the third pass when the run was stopped after 42 minutes
to land the session. No finish stage or sign-off ran on it. On a database routed before the
keep-out, the nets with wires inside it must lose their wires too; the routing stage now puts
both blockages in before its detailed route.

What R28 and R29 show
---------------------

A detailed route that keeps the wires works once the extraction runs in its own session: two
rounds of 43 and 52 minutes against 1 h 51 min for a whole-block route, with one violation each.
Its estimate then differs from the routed result only on the nets that the round edits, but on
those it is optimistic (R29: -1.5 ps estimated, -59.2 ps signed), so the repair needs a wire RC
fitted to the extracted nets, or a check of each edit on a route of the edited nets before it is
kept. The clock restore undid the earlier rounds' clock edits (port registers 105.4 ps at SS to
within the limit at SS), but not the 33 pins whose driver was gone, and the port swaps stop where
the late and the earliest port registers share the tree.
