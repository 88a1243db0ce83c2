R02 first global placement, four ways
=====================================

The first pass of the flow through global placement ran on the four-way netlist, before the way
count was set. It reached a legal placement with the scan chains stitched.

.. code-block:: text

   W 194.94 um, L area 57002.4 um2
   cells 9263.1 um2, macros 20224.5 um2, taps and cells placed 29604.2 um2
   utilization over the L 51.93%
   worst slack max -207.0
   tns max -96025.1

Of 739 failing endpoints in ``func`` at SS, these groups held nearly all of them:

.. list-table::
   :header-rows: 1

   * - endpoints
     - worst
     - path
   * - 288
     - -207 ps
     - ``u_reorder.pop_tag`` to every queue's ``head`` and ``head_sa``: two 128-way lookups in series
       (the successor tag, then its record) and a fan-out to 32 queues
   * - 80
     - -94 ps
     - ``u_reorder.intake_index`` to ``rec_done``: a 128-way decode in the intake cycle
   * - 70
     - -202 ps
     - ``u_policy.p3_sa`` to the sequence banks' address pins, through the SA's forward-hit compare
       that chose between a read and a buffered write's retirement
   * - 88
     - -195 ps
     - sequence bank read data to ``u_sa.p5_seq``: four merge levels in the banks, then a 64-bit
       increment that ABC had rebuilt as a chain of AND gates about ten deep
   * - 21
     - -52 ps
     - table read data straight from a bank to the CSR in the north
   * - about 250
     - -92 ps
     - ``fwd_data`` register to port: registers placed away from the south face

The fixes went into the RTL: the successor's SA kept beside each next pointer and one-hot
decodes from flops in the reorder unit; a bank's slot decision made from the request alone, with
retirement only where no pass-1 request targets the bank; every increment candidate computed in
parallel with a late select; a register on the table read data. R04 records their effect.
