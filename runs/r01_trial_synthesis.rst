R01 trial synthesis and the way count
=====================================

The first synthesis of the full RTL (Yosys with read_slang, SS libraries, LVT only, before scan)
was run with four and with three policy ways to set ``POLICY_WAYS``.

.. code-block:: text

   === design hierarchy ===   58665 2.81E+04 cells      (POLICY_WAYS=4)
   === design hierarchy ===   57978 2.66E+04 cells      (POLICY_WAYS=3)

.. list-table::
   :header-rows: 1

   * - unit
     - cells, 4 ways
     - cells, 3 ways
   * - ``u_reorder``
     - 21,853
     - 21,845
   * - ``u_banks``
     - 13,618
     - 13,618
   * - ``u_policy``
     - 7,500
     - 7,029
   * - ``u_outer``
     - 6,225
     - 6,223
   * - ``u_csr``
     - 4,877
     - 4,695
   * - ``u_sa``
     - 4,550
     - 4,526

Three ways come nearest the planned 50,000 cells, so ``POLICY_WAYS`` is 3 and the block has 17
macros. Both counts stand about 16% over the plan. The reorder unit's tag records and queue links
(about 4,300 flops) and the banks' write buffers are larger than the plan allowed, and each of the
13,700 flops maps to the QN-only ``DFFHQNx1`` with an inverter beside it (13,200 inverters and
buffers in all). The plan's size was corrected to 58,000 cells; nothing was cut or added to reach a
count.

Not checked here: timing, which needs placement (R02 and R03).
