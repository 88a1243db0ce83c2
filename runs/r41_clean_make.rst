R41: the clean make run from placement on, and what the repair steps cost
=======================================================================

``make signoff`` ran in a fresh checkout whose build folder held only R39's second pass up to
placement (synthesis, floorplan, grid and placement of 3273a05, whose inputs have not changed
since). Every later stage ran from make at 12 threads. Probes beside it, each a copy of the flow
with one change and a lower thread count, showed where the time and the slack went, and the run
was restarted from the stage that each committed fix touched. Stage wall times come from
``logs/stage_times.txt`` and a 30 s trace of the stage logs:

.. list-table::
   :header-rows: 1

   * - stage (commit)
     - wall time
     - inside it
   * - placement (3273a05, R39)
     - 2,548 s
     -
   * - tree, hold repair at 25 ps (f9ce06f)
     - 4,261 s
     - tree 2 min, SRAM clocks 5 min, balance and port registers 7 min, setup repair 12.5 min,
       hold repair 38.5 min, reports and checks 4 min
   * - tree, no hold repair (52f4012)
     - 2,241 s
     - setup repair about 30 min beside two probes
   * - tree, hold repair at 10 ps (59040e9)
     - 2,171 s
     - setup repair 11.5 min, hold repair 4.5 min
   * - route stage up to its setup repair (52f4012)
     - 13.5 min
     - pin access 6.5 min, global route 4.5 min, ``repair_design`` 1.5 min
   * - global-route setup repair, 10 passes
     - 27 min
     - -93.2 to -62.4 ps (probe at 4 threads, same figures as the run)

Hold repair in the tree stage
-----------------------------

At 25 ps of margin the tree's hold repair found 17,977 endpoints, inserted 39 buffers in 38.5
minutes and stopped at -1.0 ps (RSZ-0064). The stage's reports after it:

.. code-block:: text

                       hold at 25 ps     none          hold at 10 ps
                       (f9ce06f)         (52f4012)     (59040e9)
   stage time          4,261 s           2,241 s       2,171 s
   hold repair         38.5 min          -             4.5 min, 3,567 endpoints, 24 buffers
   worst slack max     -28.8             +1.8          -28.4 (cpl_data[123] to u_reorder.intake_lower[0])
   worst slack min     -1.0              -68.8         -7.0 (cpl_data[61] to u_reorder.intake_seq[21])
   tns max (ns)        -0.30             0.0           -0.20

A probe of the repair at 10 ps alone on the unrepaired tree read +9.8 ps of hold and an unchanged
setup before legalizing, so the setup is lost when the hold buffers are legalized and at the
completion inputs, whose hold and setup share one port budget. At global route with 1.15 times
the RC, before any repair, the tree repaired at 25 ps read -151.4 ps of setup and the unrepaired
tree -93.2 ps (TNS -58.0 ns and -38.1 ns). The tree stage repairs hold at 10 ps as of 59040e9.

Hold repair at global route
---------------------------

At global route every hold buffer reroutes: three stack samples of the repair (``gdb``) were in
``RepairHold::makeHoldDelay``, ``EstimateParasitics::updateParasitics``,
``GlobalRouter::updateDirtyRoutes`` and then FastRoute's whole-grid overflow count or the pin
access update. Each insertion therefore costs seconds, not microseconds.

- On R25's tree (probe, 6 threads), the setup repair took 27 minutes (-88.5 to -50.9 ps), and
  hold repair at 25 ps of margin found 10,316 endpoints and was still in its first iteration
  after 69 minutes, when it was stopped.
- On the tree without hold repair (probe, 4 threads), hold at 10 ps found 3,791 endpoints from
  -122.5 ps (``u_csr.cmd_way[2]``).

R25 had repaired hold here at 10 ps (373 endpoints), so the route stage holds 10 ps again
(b45b993); the rounds after the route repair hold on the extraction. The probe on the tree without
hold repair then ran its hold repair to the end:

.. code-block:: text

   hold repair at global route, 10 ps      57.8 min, 3,791 endpoints, 55 cells resized
   hold after                              -34.8 ps (u_policy.p0_key[68], an rx_ port register)
   setup after                             -79.8 ps (-62.4 ps before the hold repair)
   TNS after                               -7.7 ns
   slew                                    1,258.9 ps at _058307_/A1 (limit 320 ps), the reset
                                           synchronizers' test bypass gates, and 40 hold
                                           buffers' outputs at 320 to 422 ps

About 40 of the new hold buffers drive their loads at 320 to 422 ps of slew, and the port
register's hold could not be met without breaking its setup. The reset gates' slew is there
without the hold repair too (below).

The tree's hold buffers and global route
----------------------------------------

At global route, before its repair, the tree repaired at 25 ps read -151.4 ps of setup, and the
trees without hold repair and with it at 10 ps (the run at 59040e9) both read -93.2 ps (hold
-38.9 ps, TNS -45.5 ns at 10 ps). A probe that repaired the unrepaired tree's hold at 10 ps in the
route stage's own session, with the SDC read before the repair, read -155.8 ps and ended its setup
repair at -141.3 ps; the run did not repeat that, so that probe does not stand for the flow.

The gate before the detailed route
----------------------------------

The gate was at -50 ps. R25's tree ended its global-route setup repair at -50.9 ps with its
passes spent, so the gate moved to -60 ps (9fd69c8), inside the -59.4 ps that R29's rounds
closed. On the tree that the flow now builds, the setup repair spends its passes at -62.4 ps. The
endpoint that stays is ``u_reorder.q2_reason[1]``: sequence bank 3's read (clocked at 522 ps
against 438 ps at the capturing flop, placement estimate) through the bank merge and about 20
gates. The tree's SRAM skew step had moved that bank 16.9 ps later, because its write side missed
by 53.3 ps and its read side by 19.6 ps at that point.

Not run, and what comes next
----------------------------

The run stopped at the route stage's gate; no detailed route, repair round, finish or sign-off of
a rebuilt base has run. On the tree that 59040e9 builds, the
run's global-route setup repair went from -93.2 ps (``u_reorder.u_pop_gate.u_icg/ENA``) to
-56.2 ps (``u_outer.fwd_data[62]``, behind ``fwd_ready``; 848 endpoints left) in its ten passes,
and its hold repair found 890 endpoints and inserted 14 buffers in about 8 minutes. The gate then
stopped the stage, 52.5 minutes in:

.. code-block:: text

   worst slack max -93.2     (global route, before repair)
   worst slack min -38.9
   tns max         -45452.3
   worst slack max -64.7     (after repair_design, 10 setup passes and hold repair)
   worst slack min 2.7
   tns max         -10969.3
   _058307_/A1     320.00 1304.80 -984.80 (VIOLATED)   max slew, 27 pins in all
   FAIL estimate before the detailed route: setup -64.7 ps, hold 2.7 ps

The 1.3 ns slew at the reset synchronizers' test bypass gates (``_058298_`` to ``_058309_``) is
there with 14 hold buffers as with the probe's many, so it does not come from the hold repair;
``repair_design`` at global route leaves it. A last probe repaired setup (15 ps) and hold (10 ps)
in the tree stage's way but at 1.15 times the RC (-69.6 to -57.0 ps of setup, 631 hold buffers)
and read -105.5 ps of setup and -56.1 ps of hold at global route before its repair, worse than
-93.2 ps, so the scaled placement estimate does not predict global route either. In order of
expected gain:

- The 95 ps between the tree's estimate and global route (+1.8 against -93.2 ps): repairing at
  1.15 times the RC in the tree stage did not close it (last probe), so the cause lies in the
  wires that global route draws, to be read from its congestion map and the worst paths' routes.
- The reset synchronizers' bypass gates at 1.3 ns of slew at global route.
- Room for hold buffers where the SRAM pins sit: every macro's pins are on its left edge, with
  the read and the write pins together, and the hold buffers on the write pins are legalized
  into the read paths' cells.
- Hold buffers within the slew limit (40 exceeded it at global route).
- ``u_reorder.q2_reason[1]``: sequence bank 3 was moved 16.9 ps later by the tree's SRAM skew
  step because both its sides missed; its read side is the block's worst path from the tree on.
