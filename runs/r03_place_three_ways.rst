R03 global placement, three ways
================================

The same RTL as R02 with ``POLICY_WAYS`` 3. The floorplan script derived ``W`` from the
scan-size netlist.

.. code-block:: text

   W 189.54 um, L area 53888.1 um2
   cells 9140.7 um2, macros 18820.0 um2, taps and cells placed 28072.1 um2
   utilization over the L 52.09%
   worst slack max -296.9
   tns max -106222.3
   Design area 29062 um^2 41% utilization.

The floorplan, pin, macro and supply checks passed, and the shift mode was fully constrained. The
worst path moved to the pass-2 read of the sequence bank into the reorder unit's counter write
(-297 ps); the groups of R02 stayed. No RTL had changed yet, so this run only confirmed the
floorplan at the chosen way count.
