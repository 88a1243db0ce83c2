R45: make signoff from synthesis on the mended RTL
=================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh checkout of 06087bd (RTL of 6eb06c9, flow of
556473a, the Makefile's ``SIGNOFF_ARGS`` added) with an empty build folder, at 12 threads. The
machine that held R44's build folder had been replaced again, so nothing was cached.

Up to the first repair round R45 repeats R44 figure for figure (the stages are deterministic at a
fixed thread count): 65,211 cells, placement WNS -58.9 ps (TNS -4.08 ns), tree -47.4 ps of setup
and +4.0 ps of hold with port registers -24.8 to 43.1 ps off the mean, route stage -39.6 ps and
-6.8 ps after its repairs with one detailed-route violation (M2 spacing to an obstruction on
``desc_data[243]``), and the first round's extraction -46.2 ps at SS and -9.2 ps at FF.

Stages
------

Wall times from ``logs/stage_times.txt``; nothing else ran on the machine.

.. code-block:: text

   synth          104 s   65,211 cells
   floorplan       24 s
   pdn            130 s
   place        1,474 s   WNS -58.9 ps, TNS -4.08 ns (ideal clocks)
   place_shift     22 s
   cts          1,798 s   setup -47.4 ps, hold +4.0 ps, TNS -2.31 ns
   cts_shift       35 s
   route        6,841 s   after its repairs -39.6 ps, hold -6.8 ps; 1 violation

The route stage took 321 s less than on R44, which shared the machine with probes.

The tree's worst setup path
---------------------------

R44's record left open why the tree ends 19 ps worse in setup than R41's. The tree stage's worst
path (``reports/cts_worst.rpt``) runs from ``cpl_data[120]`` through a hold buffer
(``HB4xp67``, 197.0 ps at SS, driving a ``BUFx16f``) and two gates into
``u_reorder.intake_lower[10]``, whose clock arrives at 416.9 ps against the 493.9 ps mean that
the input delay counts from. The tree's hold repair put the buffer there for the FF corner; the
completion inputs' hold and setup share one port budget (R41), and this flop, behind two gates, is
not one of the port registers that the tree balances.

First repair round (``eco``, 4,266 s)
-------------------------------------

From ``reports/eco.rpt``. Its estimate repeats R44's; R44's record had not read its figures after
the reroute.

.. code-block:: text

   routed database, extracted    setup SS -46.2 ps (TNS -0.92 ns)   hold FF -9.2 ps (TNS -0.35 ns)
   after repair, edited nets     setup SS -15.3 ps (TNS -0.03 ns)   hold FF +10.0 ps
   estimated
   detailed route                3,157 s, 1,911 nets, 0 violations
   after the route, extracted    setup SS -20.5 ps (TNS -0.16 ns)   hold FF +0.9 ps
   edits                         706 instances added, 206 resized, 12 moved

Of the 4,266 s, the reroute took 3,157 s and the two extractions 571 s.

Second round (``eco4``, 3,313 s) and the swaps-only round (``eco5``, 349 s)
--------------------------------------------------------------------------

From ``reports/eco4.rpt`` and ``reports/eco5.rpt``:

.. code-block:: text

   eco4 input, extracted         setup SS -20.5 ps (TNS -0.16 ns)   hold FF +1.2 ps
   after 189 data-path swaps     setup SS  -5.9 ps (TNS -0.01 ns)
   setup repair, 3 rounds        setup SS  +6.5 ps (38 edited nets estimated)
   hold repair                   hold FF   +1.2 ps
   detailed route                1,795 s, 622 nets, 0 violations
   after the route, extracted    setup SS  +8.4 ps, hold FF +1.2 ps, 1 pin over the slew limit
   edits                         57 added, 16 resized, 359 swapped to the other Vt, 1 moved
   eco5                          no swap found; setup SS +8.4 ps, hold FF +1.2 ps (scan_en held
                                 and free); port registers -38.0 to 34.5 ps off the mean

Slew stage
----------

The one pin over its limit after the rounds was ``_070112_/A2`` (an ``AO32x1``), at 324.7 ps at
SS against 320 ps (the extraction of the eco5 input), driven by ``place14483``, a ``BUFx2`` with
that single load at the end of a long wire. No round fixes slew once the wires are kept, so the flow gained a stage (378a971)
between ``eco5`` and ``finish``: drivers of pins over the limit at SS take their SLVT twin, which
keeps every wire, and a swap goes back where it leaves the block's hold at FF under 3 ps and
worse than before. Tried first on ``5_eco4`` with its extraction, the swap left no pin over the
limit at SS or FF, with setup +8.4 ps and hold +1.2 ps unchanged. R45's make was stopped as its
finish stage began and started again with that flow; the stages before ``slew`` kept their
stamps and did not run again.

Finish stage and picture
------------------------

The finish stage (284 s) read setup +8.4 ps at SS and hold +1.2 ps at FF (``reports/finish.rpt``).

.. image:: images/r45_final.png
   :width: 240
   :alt: R45's final layout, signal metal M1 to M7

The picture is R45's ``6_final.gds``, drawn by ``flow/layout_picture.py`` (signal metal M1 to
M7).

ECO stage
---------

The ECO stage stopped on the rebuilt base: the take's last gate, an ``AND5``, had two inputs
within a gate of ``p5_sa_invalid`` (one driven by the flop itself, one through a ``NAND3``), where
the stage expected one. The stage now takes the input that the flop drives (de7098c); any input
of an AND gives the same function. The revision's chain was started again by hand with the
recipe's commands (``make eco-finish eco-synth``, then ``signoff run signoff/ipse_eco.toml
--record -j 12``) while the base's sign-off went on. It added 38 cells, moved no old cell,
rerouted with 0 violations, and read setup +8.3 ps at SS and hold +1.2 ps at FF after its route
(``reports/seq_overflow.rpt``, and the same in the revision's ``reports/finish.rpt``).

Base sign-off, first checks
---------------------------

``signoff run signoff/ipse.toml --record -j 3`` started at the finish stage's end. By 1,171 s its
log (``build/signoff/ipse.log``) read PASS for lock, size, structure, placement, design, equiv,
crossings, lvs, grid, electrical (13 items, slews among them), parasitics, corners and slack
(42 of 42 items); the rest had not ended.

Not run or not read yet
-----------------------

- The ECO revision's stages and both sign-off runs (with ``--record``) had not ended when this
  part of the record was written; the own checks, views and pin order follow them.
- ``flow/slew.tcl`` was tried on one database (``5_eco4``) before the run used it.
