R06 first routing of the full design
====================================

The route stage ran on the clock-tree database of R05. Three attempts failed before the one that
reached detailed routing, each on a fault of the script that the earlier stages had not exercised.

.. list-table::
   :header-rows: 1

   * - attempt
     - what happened
     - fix
   * - 1
     - With a quarter of each layer held back, global routing was still removing overflow after about
       20 minutes. A probe on the same database with a tenth held back converged in 8 minutes with
       no overflow (usage M2 32%, M3 47%, M4 28%, M5 33%, M6 18%, M7 13%). On an older tree, the router had
       spent its extra iterations taking the clock nets' double-spacing rules off one by one, and a
       probe without them routed in two minutes, so the tree is now built without them.
     - a tenth held back on M2 to M7
   * - 2
     - ``repair_design`` with global-route parasitics rerouted every net that it buffered and had
       not finished after 24 minutes.
     - timing is repaired after the clock tree only
   * - 3
     - ``filler_placement`` stopped at ``DPL-0050 No fillers found for SLVTN``: repair had swapped
       1,991 cells to SLVT, and the filler list held LVT cells only.
     - fillers and decaps in both flavours
   * - 4
     - ``detailed_route`` stopped at ``DRT-0509 -bottom_routing_layer is deprecated``.
     - the layers come from ``set_routing_layers``

The fifth attempt routed globally, placed 116,633 fillers and ran detailed routing. The violations
fell in each iteration:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - violations at its end
     - 43,585
     - 11,730
     - 10,693
     - 1,245
     - 284
     - 78

.. code-block:: text

   [INFO DPL-0001] Placed 116633 filler instances.
   Total wire length = 1279227 um.
   Total number of vias = 1104266.
   [INFO DRT-0195] Start 6th guides tiles iteration.
       Completing 20% with 78 violations.

Iterations 0 to 2 took about half an hour each on 8 threads at up to 20 GB, and iterations 3 to 5
took 11, 3 and 2 minutes. Iteration 6 was still running when this revision was committed,
and the run was stopped there, so there is no routed database, no GDS and no sign-off run from it.
The stage had run for about 2 hours 20 minutes by then, 1 hour 50 of it in detailed routing. The layout was
routed on the R05 floorplan, which R07 to R09 have since replaced.

The finish stage was tried on a copy of the clock-tree database: it wrote the database, DEF,
netlist, SDC and a GDS with the kit's cell layouts merged in, and the sign-off grid check passed on
that copy with the feed points of the plan's bump grid (7 of 7 items). Power and IR drop need
routed nets and were not run.
