Runs
====

Each row is a run of the flow on the full design. Slack is in ``func`` at SS with placement
parasitics unless a later stage is named; TNS in ns. Records of the runs that decided something are
beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS ps
     - TNS ns
     - hold ps
     - overflow
     - DRC
     - cell area um2
     - record
   * - R01
     - first full RTL
     - synthesis
     -
     -
     -
     -
     -
     - 7,823 (4 ways), 7,730 (3 ways)
     - ``r01_trial_synthesis.rst``
   * - R02
     - as of a35684b, 4 ways
     - global placement
     - -207
     - -96.0
     - not run
     - not run
     - not run
     - 10,319
     - ``r02_place_four_ways.rst``
   * - R03
     - as of a35684b, 3 ways
     - global placement
     - -297
     - -106.2
     - not run
     - not run
     - not run
     - 10,242
     - ``r03_place_three_ways.rst``
   * - R04
     - 42a299f, clean checkout
     - global placement (CI)
     - -438
     - -232.2
     - not run
     - not run
     - not run
     - 10,213
     - ``r04_ci_clean_checkout.rst``
   * - R05
     - f7a93f7
     - clock tree
     - -237 (placed), -228 (tree)
     - -18.8 (placed), -52.6 (tree)
     - -72.9 after 13,331 hold buffers
     - not run
     - not run
     - 10,663 (placed), 12,867 (tree)
     - ``r05_place_cts_new_rtl.rst``
   * - R06
     - f7a93f7, flow of 2175313
     - detailed routing, not finished
     - not measured
     - not measured
     - as R05
     - none at global route
     - 78 after iteration 5; stopped in iteration 6
     - as R05, plus fillers
     - ``r06_route.rst``
   * - R07
     - f7a93f7, banks around the inner corner
     - global placement
     - -231
     - -24.9
     - not run
     - not run
     - not run
     - not kept
     - ``r07_banks_around_corner.rst``
   * - R08
     - e4aa7ba
     - clock tree, failed (RSZ-0060)
     - -209 (placed), -232 (tree)
     - -15.5 (placed)
     - -61.8 after 14,950 hold buffers
     - not run
     - not run
     - 10,501
     - ``r08_table_flag_copies.rst``
   * - R09
     - 10309d6
     - global placement
     - -246
     - -8.6
     - not run
     - not run
     - not run
     - 10,514
     - ``r09_fwd_pins_west.rst``
   * - R10
     - e4aa7ba (placement of R09)
     - whole sign-off run on the first GDS
     - -288 (tree), -446 (sign-off, SS)
     - -38.4 (tree)
     - -63.5 (tree), -50.3 (sign-off, FF)
     - 0
     - 0 routing violations; 2 deck markers (M8.L.1)
     - 12,255
     - ``r10_first_full_pass.rst``
   * - R11
     - first form of the per-bank checks, not committed
     - clock tree
     - -164 (placed), -89.5 (tree)
     - -19.5 (placed), -10.1 (tree)
     - +6.1 after 8,000 hold buffers
     - not run
     - not run
     -
     - ``r11_sram_clock_pairs.rst``
   * - R12
     - 617dfa2
     - whole sign-off run
     - -91.3 (placed), -49.4 (tree), -112 (sign-off, SS)
     - -4.4 (placed), -3.0 (tree), -22.1 (sign-off)
     - -2.3 (tree), -23.6 (sign-off, FF)
     - 0
     - 0 routing violations, deck clean
     - 12,743
     - ``r12_per_bank_checks.rst``
   * - R13
     - 617dfa2 and a third round, not committed
     - global placement
     - -166.5
     - -29.0
     - not run
     - not run
     - not run
     -
     - ``r13_oldest_entry_registers.rst``
   * - R14
     - 617dfa2 (placement of R12)
     - clock tree only, no repair
     -
     -
     - not run
     - not run
     - not run
     -
     - ``r14_clock_gate_split.rst``
   * - R15
     - e4aa7ba (routed database of R10)
     - repair on the routed database, failed in detailed routing
     -
     -
     -
     -
     - 1,703,940 at 30% of the first iteration
     -
     - ``r15_eco_attempt.rst``
   * - R17
     - 617dfa2 (routed database of R12)
     - repair on the routed database; detailed routing stopped
     - -65.3 (after repair, edited nets estimated)
     - -0.60
     - -34.4 (FF, both corners in one session)
     -
     - 0 at 20% of the first pass with guides cleared; not finished
     -
     - ``r17_eco_second_attempt.rst``
   * - R16
     - 617dfa2
     - sign-off without the function checks; routing check failed
     - -91.2 (placed), -97.3 (tree), -120.1 (global route), -153 (sign-off, SS)
     - -4.2 (placed), -9.1 (tree), -57.1 (sign-off)
     - 7.8 (tree), -18.5 (global route), -41.1 (sign-off, FF)
     - 0
     - 1 routing violation, deck clean
     - 13,075
     - ``r16_power_grid.rst``
   * - R18
     - c5df1c2
     - sign-off (function checks aside)
     - -83.7 (placed), -28.1 (tree), -115.5 (sign-off)
     - -6.8 (placed), -1.8 (tree), -22.1 (sign-off)
     - 7.6 (tree), -10.4 (sign-off, FF)
     - 0
     - clean
     - 12,731
     - ``r18_rtl_rounds_4_5.rst``, ``r18_route_signoff.rst``
   * - R21
     - c5df1c2
     - clock tree (R18's placement)
     - -16.3 (tree)
     - -0.7 (tree)
     - 7.8 (tree)
     - not run
     - not run
     -
     - ``r21_clock_tree_passes.rst``
   * - R22
     - c5df1c2
     - clock tree (R18's placement), not kept
     - -11.2 (tree)
     - -0.3 (tree)
     - -4.0 (tree)
     - not run
     - not run
     -
     - ``r21_clock_tree_passes.rst``
   * - R23
     - 49bb6b9
     - placement
     - -48.2
     - -5.3
     -
     - not run
     - not run
     -
     - ``r23_rtl_rounds_6_7.rst``
   * - R24
     - 3281fb7
     - placement
     - -38.3
     - -1.1
     -
     - not run
     - not run
     -
     - ``r23_rtl_rounds_6_7.rst``
   * - R25
     - 3281fb7
     - clock tree
     - -38.3 (placed), -28.1 (tree)
     - -1.1 (placed), -0.2 (tree)
     - 1.5 (tree)
     - not run
     - not run
     -
     - ``r25_rtl7_clock_tree.rst``
   * - R25 routed
     - 3281fb7
     - routing, finish and sign-off by hand (logic, layout, decks, timing), before the repair stage
     - -51.1 (global route), -81.9 (sign-off, SS)
     - -5.0 (global route), -21.7 (sign-off)
     - -23.4 (sign-off, FF)
     - none
     - 0 after routing; deck: two markers in one grid V7
     - 12,784
     - ``r25_route_signoff.rst``
   * - R26
     - 3281fb7
     - repair stage on R25's routed database (whole-block detailed route), finish by hand, sign-off
       (logic, layout, timing; decks)
     - -24.4 (repair, estimated), -60.7 (sign-off, SS)
     - -0.06 (repair, estimated), -6.7 (sign-off)
     - -11.6 (sign-off, FF)
     - none
     - 1 (M2 spacing at the notch's west edge)
     -
     - ``r26_repair_stage.rst``
   * - R27
     - 3281fb7
     - second round of the repair stage on R26 (whole-block detailed route), finish by hand,
       sign-off (timing; logic, layout; decks; gatesim)
     - -19.0 (repair, estimated), -66.0 (sign-off, SS)
     - -0.07 (repair, estimated), -9.2 (sign-off)
     - -5.5 (sign-off, FF)
     - none
     - 1 (M2 spacing at the notch's west edge, as in R26); deck: clean
     - 12,967
     - ``r27_second_round.rst``
   * - R28
     - 3281fb7
     - last round of the repair stage on R27, keeping the wires (clock restore, port-register
       swaps, setup and hold repair), finish by hand, sign-off (timing; logic, layout; gatesim)
     - -14.6 (repair, estimated, SDC read before the extraction), -49.5 (sign-off, SS)
     - -0.08 (repair, estimated), -7.3 (sign-off)
     - +8.5 (sign-off, FF)
     - none
     - 1 (M4 end-of-line spacing, ``desc_data[241]``, at the notch's west edge)
     - 12,971
     - ``r28_kept_wire_rounds.rst``
   * - R29
     - 3281fb7
     - the same round on R28, finish by hand, sign-off (timing; logic, layout; decks; gatesim)
     - -1.5 (repair, estimated), -59.2 (sign-off, SS)
     - -0.002 (repair, estimated), -6.2 (sign-off)
     - +10.1 (sign-off, FF)
     - none
     - 1 (M4 end-of-line spacing, ``desc_data[241]``, 0.72 um north of R28's)
     - 12,974
     - ``r28_kept_wire_rounds.rst``
   * - R30
     - 3281fb7
     - reroute of ``desc_data[241]`` on R29 with the M3 keep-out (``flow/reroute.tcl``), stopped
     - as R29
     - as R29
     - as R29
     - none
     - 53 after the first pass (40 M3 shorts with kept wires under the new blockage), 38 when
       stopped
     - as R29
     - ``r28_kept_wire_rounds.rst``
   * - R31
     - 3281fb7
     - the repair stage's fourth round (``eco4``) and its swaps-only round (``eco5``, without the
       port guard) on R29, finish by hand, sign-off (timing; logic, layout; decks; gatesim)
     - +0.3 (repair, estimated), -12.8 (after the route, extracted; sign-off, SS)
     - -0.027 (sign-off)
     - +4.1 (sign-off, FF)
     - none
     - 0
     - 12,982
     - ``r31_exact_round.rst``
   * - R32
     - 3281fb7
     - the swaps-only round with the port guard (``eco5``) on R31's routed output, finish by
       hand, one whole sign-off run with ``--record``: SIGNOFF PASS
     - +0.7 (finish stage and sign-off, SS)
     - 0
     - +4.2 (sign-off, FF)
     - none
     - 0
     - 12,982
     - ``r31_exact_round.rst``
   * - R33
     - 3281fb7 with the ECO patch
     - the ECO stage on R32's final database (first netlist change): 37 cells, routed
     - -35.1 (ECO stage's extraction, SS)
     -
     - +4.1 (FF)
     - none
     - 0
     - as R32 plus the new cells
     - ``r33_seq_overflow_eco.rst``
   * - R34
     - 3281fb7 with the ECO patch
     - the ECO stage on R32's final database (count_at_top, AND4 tree): 37 cells, routed
     - -31.0 (ECO stage's extraction, SS)
     -
     - +4.1 (FF)
     - none
     - 0
     - as R32 plus the new cells
     - ``r33_seq_overflow_eco.rst``
   * - R35
     - 3281fb7 with the ECO patch
     - the ECO stage on R32's final database (NAND2/NOR2 tree; the stage's script): 58 cells, routed
     - -22.2 (ECO stage's extraction, SS)
     -
     - +4.1 (FF)
     - none
     - 0
     - as R32 plus the new cells
     - ``r33_seq_overflow_eco.rst``
   * - R36
     - 3281fb7 with the ECO patch
     - the ECO stage on R32's final database (ctx_esn at the last gate): 58 cells, routed
     - -76.3 (ECO stage's extraction, SS)
     -
     - +4.1 (FF)
     - none
     - 0
     - as R32 plus the new cells
     - ``r33_seq_overflow_eco.rst``
   * - R37
     - 3281fb7 with the ECO patch of 70a8b17
     - the ECO stage on R32's final database (stop registered in P5, acted on one slot later): 37
       cells, judged before routing (+18.5 at the changed pins), routed, finished
     - +0.5 (ECO stage's extraction, SS)
     -
     - +4.1 (FF)
     - none
     - 0
     - as R32 plus the new cells
     - ``r37_registered_stop.rst``
   * - R38
     - 3281fb7 with a same-cycle patch (top detected per source word)
     - the ECO stage on R32's final database, judged before routing only: 84 cells
     - +9.5 at the changed pins, -21.7 in the block (new loads on the SRAM outputs), estimated
     -
     - +4.1 (FF)
     - not run
     - not run
     - as R32 plus the new cells
     - ``r37_registered_stop.rst``
   * - R39
     - 3281fb7, flow of 0ec8afc (clean make, 12 threads)
     - clock tree, not usable (port registers up to 230 ps late, estimates at 1.15 times the RC)
     - -68.3 (placed), -77.1 (tree)
     - -4.68 (placed), -3.75 (tree)
     - -192.0 (tree)
     - not run
     - not run
     -
     - ``r39_clean_make.rst``
   * - R40
     - 3281fb7 with the ECO patch of 3273a05
     - the ECO stage on R32's final database (R37 with the tag's take gated): 38 cells, routed,
       finished, one whole sign-off run with ``--record``: SIGNOFF PASS
     - +0.6 (finish stage and sign-off, SS)
     - 0
     - +4.6 (sign-off, FF)
     - none
     - 0
     - as R32 plus the new cells
     - ``r37_registered_stop.rst``
   * - R41
     - 3281fb7, flow of f9ce06f to 59040e9 (make from R39's placement, 12 threads; probes at 4
       and 6 threads)
     - the route stage's gate, which stopped it (setup -64.7 ps at global route after repair).
       Tree 4,261 s with hold repair at 25 ps, 2,171 s at 10 ps; route stage 52.5 min to the gate
     - -28.4 (tree), -93.2 (global route, before repair), -56.2 (after 10 setup passes), -64.7
       (after hold repair)
     - -0.20 (tree), -45.5 (global route), -11.0 (after its repairs)
     - -7.0 (tree), -38.9 (global route), +2.7 (after its repair)
     - not read
     - not run
     -
     - ``r41_clean_make.rst``
   * - R42
     - R32 and R40 (their databases)
     - hand-off views of both revisions built by make and read back in a fresh session: pins,
       size and port arcs agree with flat timing (inputs within 0.01 ps, outputs 3 to 17 ps later
       in the model)
     -
     -
     -
     -
     -
     - as R32 and R40
     - ``r42_views.rst``
   * - R43
     - 3281fb7, flow of 1097d77 (make from R41's tree, 12 threads; probes at 3 threads)
     - the detailed route, whose end was not read (the build folder was lost with its machine).
       Route stage 30 minutes to the gate, which it passed
     - -45.2 (global route, before repair), -25.1 (after its repairs and legalization)
     - -3.4 (global route), -0.16 (after its repairs)
     - 0.0 (global route), +3.5 (after its repairs)
     - none at global route
     - not run
     -
     - ``r43_resistance_aware.rst``
   * - R44
     - 6eb06c9, flow of 556473a (make from synthesis, 12 threads)
     - the first repair round (rerouted with 0 violations). Tree 1,881 s after three tries; route
       stage 7,162 s, 1 detailed-route violation; extracted after the route: setup -46.2 ps at SS,
       hold -9.2 ps at FF
     - -58.9 (placed), -47.4 (tree), -58.9 (global route, before repair), -39.6 (after its
       repairs)
     - -4.08 (placed), -2.31 (tree), -5.52 (global route), -0.21 (after its repairs)
     - +4.0 (tree), -4.0 (global route), -6.8 (after its repairs)
     - none at global route
     - 1 (detailed route)
     -
     - ``r44_pass1_hold_rebuild.rst``
   * - R45
     - 6eb06c9, flow of 556473a with the slew stage of 378a971 and the ECO stage of de7098c (make
       signoff from synthesis, 12 threads)
     - the finish stage and both sign-off runs with ``--record``: SIGNOFF PASS for ``ipse`` and for
       ``ipse_eco`` (the ECO stage on R45: 38 cells, none moved). Repeats R44 to the first repair
       round; after it -20.5 ps of setup at SS and +0.9 ps of hold at FF, extracted; after the
       second round +8.4 ps and +1.2 ps with 0 route violations; sign-off +8.4 ps at SS and +0.9 ps
       at FF (revision +8.3 ps and +0.3 ps at SS)
     - -58.9 (placed), -47.4 (tree), -39.6 (route stage, after its repairs), -20.5 (first round,
       extracted), +8.4 (second round, extracted)
     - -4.08 (placed), -2.31 (tree), -0.16 (first round), 0.0 (second round)
     - +4.0 (tree), +0.9 (first round), +1.2 (second round and slew stage), +0.9 (sign-off, FF)
     - none at global route
     - 0 after each repair round; DRC deck clean
     - 12,466
     - ``r45_clean_make_signoff.rst``
