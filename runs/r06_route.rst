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

The fifth attempt routed globally, placed 116,633 fillers and started detailed routing.

.. code-block:: text

   [INFO DPL-0001] Placed 116633 filler instances.
   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 43585 violations.
   [INFO DRT-0195] Start 1st optimization iteration.
       Completing 30% with 40468 violations.

Detailed routing had not finished when this revision was committed, so there is no routed database,
no GDS and no sign-off run from it. Each iteration took about half an hour on 8 threads at about
15 GB. The violation count after the first iteration is high for a design whose global routing
used at most 47% of any layer, which points at local congestion; the pin channels of the bank pairs
(12 um wide, two macros of about 400 signal pins each on their M4 edges) are the first suspects, and
the violation report of a finished run will show whether they are.

The finish stage was tried on a copy of the clock-tree database: it wrote the database, DEF,
netlist, SDC and a GDS with the kit's cell layouts merged in, and the sign-off grid check passed on
that copy with the feed points of the plan's bump grid (7 of 7 items). Power and IR drop need
routed nets and were not run.
