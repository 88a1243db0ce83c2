R19 to R21 clock-tree passes on R18's placement
===============================================

R16's sign-off run missed two clock checks: registers on port paths were up to 113 ps from the
mean clock arrival (limit 41.65 ps, 5% of the period) and 188 clock pins had more than 60 ps of
slew at the typical corner (worst 250 ps). R18's tree, with the split clusters halved across their
longer side, still had 146 port registers over the limit, almost all early (``p0_meta`` down to
-83 ps, ``desc_data``, ``intake_seq``), and 52 clock pins over 60 ps at the typical corner on
estimated wires (worst 132 ps). It also moved every counter bank 60 ps later although both sides
of each passed.

We took R18's placed database (c5df1c2) through three versions of the clock-tree stage.

- R19: the SRAM shift applies only where a side misses by less than 25 ps; clock pins over 45 ps
  of slew at the slow corner get a buffer at their centroid; early port registers move onto a
  buffer below their net and late ones onto the net above.
- R20: the slew buffers go one per 30 um cluster instead of one per net.
- R21: late port registers get a buffer of their own fed from the net above, and the slew pass runs
  again after the port pass.

The 45 ps limit comes from R16's routed database, extracted at the typical corner and compared
pin by pin with the placement estimate: routed slews came out 1.16 times the estimate at the median
and 1.5 times at the 90th percentile, and the slow corner reads 1.14 times the typical one on R18.
The long nets were upper tree nets of 100 to 190 um that also drove registers.

.. code-block:: text

   R19  port registers: 84 moves, 3176 registers from -24.9 to 23.2 ps off the mean
   R21  clock pin slew: round 0, 1 nets with pins over 45 ps    (second pass)
   R21  port registers: 3176 registers from -24.4 to 22.8 ps off the mean
   R21  clock buffers added for slew and port registers: 172
   R21  worst slack max -16.3   min 7.8   tns max -668.3   (after the tree)

.. list-table:: After the clock tree, SS, placement parasitics
   :header-rows: 1

   * - figure
     - R18
     - R19
     - R20
     - R21
   * - setup WNS, TNS
     - -28.1 ps, -1.76 ns
     - -16.5 ps, -0.60 ns
     - -30.8 ps, -3.41 ns
     - -16.3 ps, -0.67 ns
   * - hold WNS, hold buffers
     - 7.6 ps, 2,360
     - 7.9 ps, 1,908
     - 8.6 ps, not read
     - 7.8 ps, 1,907
   * - port registers over 41.65 ps (slow)
     - 146 of 3,173
     - 0
     - not read
     - 0
   * - nets with clock pins over 45 ps (slow)
     - 24
     - 12
     - 12
     - 0 (none over 40 ps typical)

The port-register and slew figures of the last two rows are from probe scripts run on each stage
database outside the flow, with placement parasitics. In R19 and R20 the twelve nets left over
45 ps were the ones that late port registers had been moved onto, 130 to 170 um long, with up to
146 ps, which R21's own buffers removed. R20's worse setup figure comes from the repair, not the
tree: the tree passes of R19 and R20 leave the same nets. Whether these figures hold after routing
is not yet known; R21 was not routed.

R22 took the ``axi_clk`` port registers into the same pass, with a window of 50 ps (the limit is
83.3 ps), because R18's sign-off found the AXI reset synchronizer's hold flop 89.6 ps late. The
pass did not converge: after four rounds 14 nets were still late, and the port registers ended
from -0.97 to 2.24 windows off their mean. Hold repair after it inserted 61 buffers and stopped at
-6.1 ps on the AXI reset synchronizer's scan input (R21: 1,907 buffers, +9.0 ps), and the tree
read -11.2 ps setup and -4.0 ps hold. The change was not kept.
