R43: global route with resistance weighing, and the clean make run from the tree on
=====================================================================================

R41's route stage stopped at its gate (-64.7 ps of setup at global route after its repairs). R43
read why global route lost about 95 ps against the tree's estimate, changed the route stage's
global route, and ran ``make signoff`` again from R41's tree (flow of 1097d77; synthesis,
floorplan, grid, placement and tree of R39 and R41, whose inputs are unchanged; 12 threads).

Probes on R41's failed route database
-------------------------------------

Both probes read the database that R41's route stage wrote at its gate (after its setup and hold
repair and legalization), at 3 threads, ran pin access and a fresh global route with the stage's
layers and adjustment, and estimated at 1.15 times the platform's wire RC.

.. code-block:: text

                                   global route as    with -critical_nets_percentage 30
                                   the stage ran it   -resistance_aware
   worst slack max (ps)            -148.5             -42.4
   worst slack min (ps)            -19.6              -3.1
   TNS (ns)                        -13.9              -0.8
   worst endpoint                  u_reorder.q2_reason[0]   u_reorder.pop_tag[0]

A fresh global route of that database read -148.5 ps where the stage's own incremental route had
read -64.7 ps, so the figures at global route move by tens of picoseconds with the route itself.
The worst path starts at sequence bank 3's read pin ``rd_out[66]``; its first net, with a fanout
of 2 and 35.7 fF, took 162.1 ps of wire delay. At the platform's layer RC a micron of M2 has
46 ohm and of M3 36 ohm, against 12 on M6 and M7 and the average of 32 that the placement and tree
estimates use, so a long net that global route puts on M2 and M3 is about 1.5 times slower than
its estimate. With the router's resistance weighing for the 30% of nets with the least slack, the
same net and its first gate took 42.3 ps (180.1 ps before), the bank's clock pin arrived
110.3 ps earlier (467.6 against 577.9 ps) and the path met with 55.8 ps. No congestion report was written by either global route (no
overflow).

The route stage now routes globally with ``-critical_nets_percentage 30 -resistance_aware`` and
gives ``-resistance_aware`` to each incremental call, since every call sets the flag. The repair
rounds and the ECO stage, which route again the nets that they change, take the same flags.

The route stage, first try (f151f43)
------------------------------------

.. code-block:: text

   global route, before repair       setup -45.2 ps   hold 0.0 ps    TNS -3.4 ns
   after 10 setup passes             setup -25.1 ps   (1,281 cells resized, 18 buffers)
   hold repair at 10 ps              103 endpoints, 95 buffers, hold +10.0 ps
   after legalization                setup -25.1 ps   hold +3.5 ps   TNS -0.16 ns
   sizing-only setup repair          setup -21.5 ps   hold -10.3 ps  (597 cells, 570 of them
                                                                       swapped to SLVT)
   CHECK FAILED: estimate before the detailed route: setup -21.5 ps, hold -10.3 ps

Against R41 (-93.2 ps before repair, -64.7 ps after, 52.5 minutes) the stage reached its gate in
36 minutes. The last setup repair, added for R41's legalization loss, traded 3.6 ps of setup for
13.8 ps of hold; it was taken out (1097d77), and the stage ran again.

The route stage, second try (1097d77)
-------------------------------------

The second try ran the same stage without the last sizing repair. It repeated the first try's
figures up to the legalization (setup -25.1 ps, hold +3.5 ps, TNS -0.16 ns) and passed the gate
about 30 minutes in, against R41's 52.5 minutes. The detailed route then started, and the
machine that held the run's build folder was replaced while it was routing, so the detailed route,
the rounds and the sign-off of R43 were not read. The next run (R44) builds every stage again
from synthesis on, with the pass-1 hold mended in the RTL.

Not checked
-----------

- The 24 ps in the route stage's comment for the first net with resistance weighing is the probe's
  42.3 ps for the net and its first gate less the gate's delay, read roughly (about 18 ps); the
  net's own delay was not reported alone.
- Resistance weighing was judged on one database (R41's) and one route; nothing after the
  detailed route was measured.
