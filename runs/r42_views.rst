R42: hand-off views of R32 and R40, and their load check
=========================================================

``make views`` and ``make eco-views`` built the hand-off views from the signed-off final databases
of R32 (base) and R40 (ECO revision), each in a build folder of its own that held links to the
run's ``6_final.*`` files. The checkout was main at b45b993, and at 52f4012 for the last rebuild
of R32's views (their route and tree changes do not reach the views), with ``flow/views.tcl``,
the hand-off rules of ``flow/flow.mk`` and ``eco/eco.mk`` and ``scripts/views_check.tcl`` as
committed with this record. The databases were not written, and make's ``-o`` kept each from
being rebuilt:

.. code-block:: text

   make views-check BUILD=<R32 folder> -o <R32 folder>/6_final.odb
   make eco-views-check BUILD=<R32 folder> ECO_BUILD=<R40 folder> -o <R40 folder>/6_final.odb -o <R32 folder>/6_final.odb
   make views-check-bad BUILD=<R32 folder> -o <R32 folder>/6_final.odb

Every OpenROAD session ran on two cores (``taskset``), at the flow's 12 threads.

Views
-----

Each view is written by make into ``views/`` beside the final database:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``ipse.gds``
     - a link to the finish stage's ``6_final.gds``
   * - ``ipse.lef``
     - abstract: 1,688 signal pins, VDD and VSS on M8 and M9, obstructions over the L
   * - ``ipse_SS.lib``, ``ipse_TT.lib``, ``ipse_FF.lib``
     - timing model of functional mode, one corner per session, VDD and VSS as ``pg_pin``
   * - ``ipse.v``
     - final netlist without fillers, decaps and taps (ties kept)
   * - ``ipse_physical.v``
     - final netlist with every instance and the supply pins
   * - ``ipse.spef``
     - the extraction, which serves SS, TT and FF
   * - ``ipse_func.sdc``, ``ipse_shift.sdc``
     - each mode's constraints as read on the final layout, written back

- The kit has one set of extraction rules, so the project has one RC corner, and sign-off copies
  its one extraction to SS, TT and FF. ``ipse.spef`` is extracted with those rules and the cut
  resistances of the repair and finish stages. On both runs it equals the finish stage's
  ``6_final.spef`` except for the date line (``cmp``).
- ``write_abstract_lef`` gave the supply pins on M9 only, because the grid makes its pins there
  (``-pins {M9}``). The views step adds each net's M8 straps to its pin in the session (71 on
  VDD, 72 on VSS) and does not write the database. It also obstructed the whole bounding box on
  every layer, the cipher cluster's notch included. The step cuts each obstruction back to the
  L's two rectangles.
- ``write_timing_model`` listed VDD and VSS as signal inputs. They are rewritten as
  ``pg_pin`` groups at the library's nominal voltage. The model is written from ``func.sdc``
  without its ``set_driving_cell`` line, since the clock ports' BUFx4 would otherwise be counted
  into every arc. The tool sets port delays, loads and derates aside.
- Physical-only cells are the masters of type ``CORE_SPACER`` and ``CORE_WELLTAP``, 126,308
  instances on R32. ``ipse.v`` holds 84,158 instances on R32 (17 macros, 778 ties) and 84,196 on
  R40, and equals the finish stage's ``6_final.v`` on both runs.
- The SDCs are read with the SPEF at all three corners, so that each port delay refers to the
  register nearest the mean arrival at every corner. ``write_sdc`` resolves that choice into
  ``-reference_pin`` and leaves out the units, so ``set_units -time ps -capacitance fF`` heads
  the file. On R32 the functional SDC names the same reference registers as the finish stage's
  ``6_final.sdc``.
- R40's abstract is identical to R32's (``cmp``), as the ECO keeps the outline, pins and pin order.

Wall times from ``logs/stage_times.txt``. The machine was shared, and a second build of R32's views
took 1,178 s:

======================  ======  ======
Step                    R32 s   R40 s
======================  ======  ======
``views_layout``           110     151
``views_sdc_func``         213     307
``views_sdc_shift``        236     217
``views_model_SS``         110     122
``views_model_TT``         136     114
``views_model_FF``         129     166
load check, 3 corners      503     598
======================  ======  ======

Load check
----------

``scripts/views_check.tcl`` reads the kit's technology and cell LEFs, ``ipse.lef``, the kit's
Liberty of one corner, the block's Liberty and ``ipse.v`` in a fresh session. On both runs and at
every corner it found:

.. code-block:: text

   die: 193.320 x 386.640 um bounding box, 6 corners, 56058.9 um2 inside the outline
   LEF: macro ipse, class BLOCK, size 193.320 x 386.640 um
   Liberty: cell ipse of ipse_SS, 1688 signal pins, supply pins VDD primary_power, VSS primary_ground
   pins: 795 inputs and 893 outputs, 0 mismatches between netlist, LEF and Liberty

The die is read from the finish stage's DEF. The LEF's size is the bounding box (74,745 um2), and
every obstruction lies inside the L. The check then times the netlist flat, with ``ipse.spef``
and ``ipse_func.sdc`` read without its 795 ``set_driving_cell`` lines, as the model was written.
Each port path is reduced to its model figure: the setup or hold margin against the clock at its
port, and the clock-to-output arrival at the SDC's 10 fF load. R32 at SS, worst port of each group,
in ps. Model, flat and derated (the flat figure with the SDC's derates) are the group's worst, diff
and port the port with the largest difference, and flat min the earliest output:

==========  ======  =====  ======  ======  =====  ===============  =======  ========
Group       Arc     Ports  Model   Flat    Diff   Port             Derated  Flat min
==========  ======  =====  ======  ======  =====  ===============  =======  ========
rx in       setup     569  -160.6  -160.6   0.00  rx_data[179]      -125.2
rx in       hold      569   407.1   407.1   0.00  rx_data[78]        434.0
cpl in      setup     115   -86.8   -86.8   0.00  cpl_data[123]      -47.0
cpl in      hold      115   380.0   380.0   0.00  cpl_data[54]       408.2
desc in     setup       1   -94.3   -94.3   0.00  desc_ready         -55.2
fwd in      setup       1  -124.2  -124.2   0.00  fwd_ready          -88.6
axi in      setup      65  -104.0  -104.0   0.00  axi_wdata[23]      -63.3
axi in      hold       65   351.8   351.8   0.00  axi_araddr[1]      382.9
scan in     setup      16  -197.7  -197.7   0.00  scan_in[4]        -163.4
rx out      output      1   770.8   762.2   8.61  rx_ready           800.3     609.8
desc out    output    158   794.3   787.4  14.86  desc_valid         826.7     582.1
cpl out     output      1   848.2   842.2   6.04  cpl_ready          884.3     799.0
fwd out     output    577   870.1   856.3  17.15  fwd_data[101]      899.1     576.6
axi out     output     39   797.4   786.2  15.29  axi_rdata[1]       825.5     584.1
scan out    output     16   834.5   820.1  16.62  scan_out[2]        861.1     592.0
==========  ======  =====  ======  ======  =====  ===============  =======  ========

The hold rows of ``desc_ready``, ``fwd_ready`` and ``scan_in`` also agree to 0.01 ps. 2,326 arcs
were compared at each corner. The largest differences, model less flat, are all on outputs:

===============  ========  ========  ========
Run              SS        TT        FF
===============  ========  ========  ========
R32              +17.15    +11.24    +8.14
R40              +17.15    +11.24    +8.14
===============  ========  ========  ========

Each is at ``fwd_data[101]``. R40's figures are R32's within 0.5 ps, except ``rx_ready``, which
is 5.3 ps later at SS in both the model and the flat timing.

What the comparison shows:

- Setup and hold arcs on inputs equal the flat timing without derates at every port and corner.
- Clock-to-output arcs are 3 to 17 ps later than the flat path at 10 fF. The tool builds each
  table from the arrival at the port's own wire load, adding the driver's table delay at the
  parent's load and taking out its delay at the wire load, lumped. We take that as the cause; it
  was not probed further.
- The model carries no OCV. With the SDC's 5% derates, the flat boundary asks 34 to 41 ps more
  setup margin, 27 to 31 ps more hold margin and 27 to 36 ps later outputs at SS. A parent must
  derate the model's arcs, check arcs included.
- The model has one clock-to-output arc, the latest arrival. The earliest flat arrival is up to
  294 ps sooner at SS (``fwd_*``: 576.6 against 870.1 ps) and 224 ps at FF. Hold at the parent on
  paths from the block's outputs cannot be judged from this model.
- ``scan_in`` ports are constrained against ``clk`` but reach registers of ``axi_clk``, where a
  chain starts in the AXI4-Lite domain (``scan_in[0]``, whose model arcs refer to ``aclk``). The
  check times such ports each by their own path search, and prints that it does.

Bad inputs
----------

``make views-check-bad`` runs the check on R32's views with one file changed. All four cases were
rejected (48 s):

.. code-block:: text

   rejected as expected: renamed_pin
     FAIL LEF: no pin rx_valid
     FAIL LEF: pin rx_valid_x is not a port of the netlist
   rejected as expected: removed_pin
     FAIL LEF: no pin fwd_ready
   rejected as expected: notch_obstructed
     FAIL LEF: obstruction on M5 (0.000 0.000 193.320 386.640) leaves the outline
   rejected as expected: missing_liberty
     FAIL view ipse_TT.lib is missing or empty

Its first try failed for the wrong reason: the case folders linked the GDS under its target's
name, and the check stopped on the missing ``ipse.gds`` in three cases. The script was fixed and
the cases ran again.

Not checked
-----------

- The GDS link is not opened. Sign-off's DRC and LVS ran on the same file (R32, R40).
- ``ipse_shift.sdc`` is not timed. The Liberty models are of functional mode only.
- ``ipse_physical.v`` is not read back.
- The clock ports' insertion arcs (``clk`` 539.3 to 581.7 ps max at SS, 362.7 to 385.5 ps at FF)
  and the resets' recovery arcs are listed, not compared. The SDC bounds the resets with
  ``set_max_delay`` instead.
- The model was not timed as an instance in a parent netlist. The output arcs were read from
  their tables at 10 fF.
- The kit's technology LEF defines no ``OVERLAP`` layer, so the abstract cannot declare the notch
  free for placement. A parent's placer sees the bounding box, while routing in the notch is free.
- The obstructions cover every occupied layer inside the L, M1 to M9, so nothing routes over the
  block.
