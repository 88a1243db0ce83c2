R31 the repair stage's fourth round on R29
===========================================

R31 is the repair stage's fourth round (``flow/eco4.tcl``, ``make eco4``) on R29's routed
database: R29's ``5_eco3_failed.odb`` stood in for ``5_eco3.odb`` and its detailed-route report for
``eco3_drc.rpt``. It was run by hand from a worktree at 1d65b82, at eight threads; the finish stage
and sign-off ran by hand after it. ``make`` would make the same round on its own third round's
output.

Probes on R29's final database
------------------------------

Each probe loaded R29's ``6_final.odb`` with its extraction at both corners and the functional
SDC, in OpenROAD.

.. list-table::
   :header-rows: 1

   * - probe
     - result
   * - every cell on a path within 5 ps of failing, LVT to the SLVT cell of the same size, in up
       to ten rounds; hold at FF checked after
     - setup at SS from -59.4 to -48.2 ps, TNS from -6,218 to -2,751 ns, 918 cells; hold at FF
       unchanged (10.1 ps). The SLVT cell of an LVT cell differs only in its implant layers
       (the two LEFs agree once the names and the implant layers are taken out), so the swap
       keeps every wire and its extraction.
   * - the 48-load ``fwd_ready`` net (``net16515``) taken out of the SPEF, every net estimated
       from placement, then that SPEF read
     - wire capacitance 20.6 fF extracted, 19.2 fF estimated, 0 after the estimate and the SPEF
       (1,382 unannotated drivers against 1,381 with the whole SPEF). A ``read_spef`` leaves every
       net that its SPEF lacks with no parasitics at all, also after an estimate.
   * - every signal net estimated from placement, the clock nets extracted (one SPEF merged by
       ``flow/spef_merge.py``), the 3,001 setup endpoints within 60 ps of failing compared with
       the extraction
     - platform RC: 30.7 ps better on average (sd 29.3 ps, 10th to 90th percentile -5.7 to
       +70.7 ps); 1.5 times the RC: 69.4 ps worse (sd 50.6 ps); 1.0 times R and 2.0 times C:
       94.1 ps worse
   * - M2 or M3 wires and vias in the notch keep-out strip (``notch_strip_nets``), against a
       reading of R29's DEF
     - the same 37 nets (26 ``desc_data`` bits, ``desc_valid`` and ten of their buffers' nets)

So the earlier rounds, which estimated every net and then read a SPEF without the edited nets,
gave each edited net no wire at all: this explains why R29's round estimated -1.5 ps and
sign-off read -59.2 ps.

Tries
-----

- The first try (the script of 918b317, with ``flow/spef_merge.py`` of 492a24b) stopped in
  its first setup repair with RSZ-0074: the resizer built a buffered net from the routed
  database's global routes and found a route that reached one of two pins. The repair now leaves
  buffering out (sizing, Vt swaps, pin swaps and cloning remain).
- The second try stopped after legalization, when the script was edited while the run read it
  (OpenROAD reads a script as it runs it); runs now start from a worktree.
- The third try stopped at the fill step: an array named ``vt`` met the fill loop's variable.
  Each try made the same edits up to where it stopped.

The round's report
------------------

.. code-block:: text

   routed database (5_eco3)
     setup SS  wns -59.4  tns -6217.6
     hold FF   wns 10.1
   data-path cells swapped to SLVT: 1379 (0 undone for hold)
   after the data-path swaps (extracted)
     setup SS  wns -42.6  tns -2242.0
     hold FF   wns 8.5
   clock cells above launching registers: 4 found, 4 tried, 4 swapped to SLVT: clock_leaf_23
     clkbuf_1_1_0_u_csr.table_clk clkbuf_0_u_csr.table_clk u_csr.u_table_gate.u_icg
   after the clock swaps (extracted)
     setup SS  wns -37.3  tns -856.7
     hold FF   wns 8.5
   clock-pin slew: drivers resized u_outer.u_fwd_gate.u_icg_split7:ICGx2_ASAP7_75t_SL
   late port registers: clock drivers resized u_outer.u_fwd_gate.u_icg_split7:ICGx3_ASAP7_75t_SL
   before the repair: port registers -38.2 to 38.6 ps off the mean (SS and FF)
     latest   u_outer.fwd_data[200]   13.2 (SS)  38.6 (FF)
     earliest u_policy.p0_meta[49]   -38.2 (SS) -24.2 (FF)
   round 1: 0 edited nets estimated, setup SS wns -37.3 tns -873.5
   round 2: 46 edited nets estimated, setup SS wns -10.4 tns -89.7
   round 3: 71 edited nets estimated, setup SS wns -7.6 tns -8.9
   round 4: 73 edited nets estimated, setup SS wns -4.9 tns -17.9
   after the setup repair (77 edited nets estimated, the rest extracted)
     setup SS  wns 0.3  tns 0.0
     hold FF   wns 4.2
   repair hold: 40 endpoints, 39 hold buffers

The four setup rounds resized 371 cells (58 up, 313 to the other Vt), swapped pins on 65 and
cloned 9. The clock swaps are the table clock's branch above the CSR's table registers, whose
paths into the byte clock gates' enables and the table write data missed by up to 48 ps. The
forward-data clock gate ``u_icg_split7`` drove four register clock pins directly at 86 ps of slew
at SS (69.5 ps at TT in R29's sign-off, limit 60 ps); at ICGx3 its 52 late port registers came
from 51.5 to 38.6 ps at FF.

The legalization moved 22 cells (new and resized ones only); the incremental global route took
the wires off 906 nets, and the detailed route took off the 37 nets with M2 or M3 wires in the
notch keep-out as well (the M3 blockage was new on R29's database). It kept every other wire and
ended its first pass with 3,419 violations and its last with none (2,289 s). In all: 48 cells
added (39 hold buffers and 9 clones), 43 resized, 1,669 swapped to the other Vt, none removed.

.. code-block:: text

   after detailed route, extracted
     setup SS  wns -12.8  tns -101.0
     hold FF   wns 4.3

So the route cost 13.1 ps against the estimate at 1.15 times the platform's RC.

Swaps-only round and finish
---------------------------

The same script with ``ECO4_IN_STAGE=5_eco4 ECO4_OUT_STAGE=5_eco5 ECO4_VT_ONLY=1`` (before the port
guard existed) on the routed output: 4 data-path cells to SLVT, no clock cell found, TNS -101.0
to -27.4 ns, WNS unchanged at -12.8 ps (the worst paths had no LVT cell left); port registers
-38.2 to 38.9 ps at SS and FF. The finish stage (``FINISH_IN_STAGE=5_eco5``) read -12.8 ps and TNS
-27.4 ns at SS and 4.1 ps of hold at FF. SLVT share: 3,897 of 84,141 cells (4.63%).

Sign-off
--------

From a checkout of 1d65b82 (the sign-off configuration is unchanged since R29), in groups:
``--only timing -j 6``, ``logic,layout -j 4``, ``decks -j 3``, ``gatesim -j 2``. The logic and
gatesim groups first ran without the synthesised netlist in the run's folder (``size``,
``equiv`` and gatesim's ``synth/build`` stopped on the missing file); ``size,equiv`` and
``gatesim`` ran again once it was linked.

.. code-block:: text

   OPEN  slack        41 of 42 items passed
         fail setup/func/SS: -0.012764 ns, u_csr.tbl_table[2]$_SDFF_PN0_/QN to
              u_csr.g_table_word[0].g_byte[2].u_gate.u_icg/ENA; 7 of 32097 endpoints miss,
              by 0.02739 ns in all
         setup TT +78.4 ps, FF +117.2 ps; output setup SS +16.7 ps (fwd_data[131]);
         hold SS +11.7, TT +15.6, FF +4.1 ps (rx_data[334] into p0_key[14]), both modes
   FAIL  clocks       16 of 17 items passed: every port-skew and slew item passes (clk 38.2 ps
              at SS, p0_meta[49] early; 33.0 ps at TT; 38.9 ps at FF, fwd_data[200] late;
              clock-pin slew 55.4 ps at TT); the failure is the pending row ipse:clocks,
              which must go
   FAIL  routing      6 of 7 items passed: 0 violations, opens and shorts; the failure is the
              pending row ipse:routing, which must go
   PASS  parasitics, electrical, corners, sdc, constrained, exceptions, size, equiv,
         placement, structure, grid, macros, crossings, power (139.1 mW), ir (VDD 1.82%,
         VSS 1.085%), rtl, lvs

The project's own checks on R31's final database: scan shift PASS (16 chains), four-state
simulation PASS, SLVT share 4.63%, the floorplan and final-layout check PASS (once the
floorplan database was linked into the run's folder; its first call stopped on the missing
file), clock skew between the domains PASS (-0.5 ps at SS, 27.0 ps at FF).

Gatesim on R31's final netlist passed 24 of 24 items (its second run). The DRC deck on R31 had
not ended when this record was written.

R32 the swaps-only round with the port guard
--------------------------------------------

R32 is the swaps-only round (``make eco5``: ``ECO4_IN_STAGE=5_eco4 ECO4_OUT_STAGE=5_eco5
ECO4_VT_ONLY=1 ECO4_PORT_GUARD=1``) on R31's routed ``5_eco4.odb``, from a worktree at 8ecc1c4,
and the finish stage on its output. With the port guard the round also tries the clock cells
above port registers, and keeps such a swap only where every port register below stays within
39 ps of the mean at SS and FF:

.. code-block:: text

   routed database (5_eco4)
     setup SS  wns -12.8  tns -101.0
     hold FF   wns 4.1
   data-path cells swapped to SLVT: 4 (0 undone for hold)
   after the data-path swaps (extracted)
     setup SS  wns -12.8  tns -27.4
   clock cells above launching registers: 9 found, 9 tried, 2 swapped to SLVT: clock_leaf_8
     delaybuf_2_clk
   after the clock swaps (extracted)
     setup SS  wns 0.7  tns 0.0
     hold FF   wns 4.1
   after the swaps: port registers -38.1 to 38.9 ps off the mean (SS and FF)
   swaps only: database written with every wire kept

The two cells lie above the CSR's table clock gate (``clock_leaf_8`` drives the gate;
``delaybuf_2_clk`` drives ``clock_leaf_8``); the swap keeps every wire, so the figures are read on
the routed database's own extraction. The finish stage read +0.7 ps setup at SS and +4.1 ps hold
at FF. SLVT share: 3,899 of 84,141 cells (4.63%).

Sign-off of R32
~~~~~~~~~~~~~~~

One whole run, ``signoff run signoff/ipse.toml --record -j 12``, from a worktree at 8ecc1c4 with
``signoff/pending`` emptied (its commit 08bfbc7, beside the project's folder so that the lock was
compared), on R32's build:

.. code-block:: text

   PASS  lock, design, bench, coverage (99.53% lines, 99.01% branches), mutants (30 of 30,
         18 of 20), gatesim (24 of 24), size, equiv, rtl, structure, crossings, placement,
         macros, grid, routing (0 violations), power (139.1 mW), ir (VDD 1.82%, VSS 1.085%),
         drc (258 rules, 0 violations), lvs, corners, parasitics, electrical, sdc, constrained,
         exceptions, goals
   PASS  slack        42 of 42 items: setup +0.7 ps at SS (u_reorder.tbl_done to
         u_csr.tbl_wdata[81]), +78.4 ps at TT, +117.4 ps at FF; hold +9.9 ps at SS, +15.6 ps
         at TT, +4.2 ps at FF (rx_data[334] to p0_key[14]), in both modes
   PASS  clocks       port registers 38.1 ps at SS (p0_meta[49], early), 33.1 ps at TT, 38.9 ps
         at FF (fwd_data[200], late), 0 of 3,202 over; clock-pin slew 55.4 ps at TT
   N/A   frozen, antenna, rebuilt, levels, faults; record: 18 figures written to
         runs/signoff.csv, not compared
   SIGNOFF PASS ipse: 28 passed

``runs/signoff.csv`` is that run's file, as written. The project's own checks on R32's final
database: scan shift PASS (16 chains), four-state simulation PASS, SLVT share 4.63%, the
floorplan and final-layout check PASS, clock skew between the domains PASS (-0.5 ps at SS,
27.0 ps at FF).
