R39: the clean make run, first pass to the clock tree
=====================================================

``make cts`` ran in a fresh build folder from a checkout of 0ec8afc, with every estimate at 1.15
times the platform's signal wire RC (``flow/load.tcl``), the tree's repair at 15 ps of setup and
25 ps of hold margin, and the flow at 12 threads. Synthesis gave a netlist identical to R32's
(``cmp`` on ``1_synth.v``). Stage wall times from ``logs/stage_times.txt``:

.. code-block:: text

   synth        114 s
   floorplan     20 s
   pdn          146 s
   place       1993 s
   place_shift   24 s
   cts         3439 s
   cts_shift     39 s

Placement read -68.3 ps of setup with ideal clocks (R24 and R25: -38.3 ps at the platform's RC).
The tree was not usable:

.. code-block:: text

   clock pin slew: round 0, 45 nets with pins over 45 ps
   clock pin slew: round 2, 50 nets with pins over 45 ps
   port registers: round 0, 83 nets early, 26 nets late
   port registers: round 3, 7 nets early, 26 nets late
   port registers: 3177 registers from -26.1 to 230.0 ps off the mean
   worst slack max -77.1   min -192.0   (after the tree)
   setup skew 323.8 ps (clk)

Hold repair found 17,118 endpoints and inserted 4 buffers (RSZ-0064). R25 on the same RTL read
-37.6 to 48.0 ps for the port registers, +1.5 ps of hold and -28.1 ps of setup.

Tree probes
-----------

The tree stage ran on its own from a placed database, each with one setting changed. The port
registers' spread at the end of the tree's balance (before the repair) decides:

.. list-table::
   :header-rows: 1

   * - probe
     - placement
     - wire RC in the tree stage
     - threads
     - port registers, ps off the mean
   * - A
     - R39's (made at 1.15)
     - platform's
     - 3
     - -27.2 to 169.7
   * - B
     - R25's (made at the platform's RC)
     - 1.15
     - 3
     - -21.8 to 158.3
   * - D
     - R25's
     - platform's
     - 8
     - -38.8 to 44.5 (R25: -37.6 to 48.0)
   * - E
     - R25's
     - platform's
     - 3
     - -38.8 to 44.5
   * - F
     - R39's
     - platform's
     - 8
     - -27.2 to 169.7

The thread count does not change the tree (D and E agree line for line, as A and F do); D and E
differ from R25 only by the removal of clock buffers left without loads, which came after R25.
The probes were stopped in the tree's repair. The tree's
balance fails with 1.15 times the RC in the tree stage (B), and also on a placement made at 1.15
(A). Placement and the tree therefore estimate at the platform's RC again (3273a05), and the global
route and the repair rounds keep 1.15. The cause inside the tree's balance is not known. The
second pass from placement on started at 3273a05.
