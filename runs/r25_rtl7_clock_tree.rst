R25 RTL round 7 through the clock tree on the current flow
==========================================================

R25 is 3281fb7 (RTL rounds 6 and 7) through synthesis, floorplan, grid, placement and the clock
tree of the current flow at 8 threads, in the project's own build folder. It is the database that
the next routing run starts from.

.. code-block:: text

   synthesis: 64,950 cells
   floorplan: cells 10197.8 um2, macros 18820.0 um2, W 193.32 um
   floorplan: utilization over the L 51.99%
   worst slack max -38.3   tns max -1080.9   (placed, ideal clocks)
   SRAM clocks: arrival minus target -8.1 to 8.9 ps
   tree balance: 14 buffers at the aclk root, clk minus axi_clk 0.2 ps
   clock pin slew: round 0, 29 nets with pins over 45 ps
   clock pin slew: round 1, 0 nets with pins over 45 ps
   port registers: round 0, 42 nets early, 11 nets late
   port registers: round 3, 1 nets early, 5 nets late
   port registers: 3177 registers from -37.6 to 48.0 ps off the mean
   Inserted 261 hold buffers.
   worst slack max -28.1   min 1.5   tns max -195.1   (after the tree)

Placement repeats R24 exactly (same RTL and floorplan). After the tree, setup is -28.1 ps with a
TNS of only -0.20 ns, hold +1.5 ps, with 261 hold buffers against R21's 1,907 on the older RTL.

The port-register pass did not converge in its four rounds this time: five ``intake_seq``
registers stayed 48 ps late, 6 ps over the 41.65 ps limit on estimated wires, while R21 ended
within 25 ps. A probe on the stage database found every ``axi_clk`` port register within 9 ps of
its mean (the AXI outputs are now masked by their own reset copies) and no clock pin over 40 ps at
the typical corner. The late group's driver and the number of rounds the pass needs are not yet
examined. R25 was not routed in this session.

.. image:: images/r25_place.png
