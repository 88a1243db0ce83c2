R45: make signoff from synthesis on the mended RTL
==================================================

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
---------------------------------------------------------------------------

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

Sign-off
--------

The first sign-off runs (``--record -j 3`` for the base beside the ECO stage, ``--record -j 12``
for the revision after it) ran in the run's own checkout and both printed ``SIGNOFF PASS``; that
checkout and the ``runs/signoff.csv`` that they wrote were lost with the machine before they
landed. The build folder survived, and both runs were made again in a checkout of d49c98f (which
differs from de7098c only in the README, this record and its picture), on the same databases, side by side at ``-j 8`` and ``-j 6``, with ``--record``. Their figures equal
the first runs' to the last digit (all 103 and 109 figures of ``report.json``).

.. code-block:: text

   SIGNOFF PASS ipse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     3,374 s; setup +8.4 ps SS, +85.8 TT, +107.2 FF; hold +1.4 ps SS, +6.2 TT, +0.9 FF
     outputs +9.7 ps SS (fwd_data[198]); slew worst 318.7 ps SS (sram_clock_12/A, limit 320)
     port registers 38.0 ps SS (limit 41.65); clock-pin slew 32.5 ps TT; IR VDD 1.83%, VSS 1.085%
     DRC deck 258 rules clean; LVS clean; 0 route violations; gatesim 24 of 24; bench 16 of 16
     coverage 99.54% lines, 99.03% branches; mutants 30 of 30, 18 of 20 control
     power 139.5 mW (115.8 mW macros); cell area 12,466 um2; 79,002 placed cells
   SIGNOFF PASS ipse_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     4,234 s; 38 instances added (at most 250); frozen 7 of 7 against R45
     setup +8.3 ps SS; hold +0.3 ps SS (scan_in[15]), +0.9 ps FF; equivalence with the patched RTL

Own checks, views and port report
---------------------------------

``make own-checks`` and ``make eco-own-checks`` passed: four-state check, scan shift (16 chains of
941 or 942 flops, one lockup latch), SLVT share 4.26% (3,362 of 79,002; the revision 4.25%),
floorplan and pin targets (52.02% at floorplan, W 193.32 um), clock skew between the domains
(-31.4 ps at SS, 5.8 ps at FF; 5.9 ps on the revision).

``make port-report`` and ``make eco-port-report`` (``scripts/port_report.tcl``, new with this
record) gave the integration notes' port and crossing tables; ``make port-report-bad`` rejected
a SPEF with one loaded net left out and a missing SPEF. With ``aclk`` 31.4 ps behind ``clk`` in
the mean at SS, the pins may put ``aclk`` at most 18.6 ps behind ``clk`` (R32: 49.5 ps) and 9.7 ps
ahead of it.

Two ``make`` commands started at once in one build folder raced on the stage stamps' temporary
file (``mv: cannot stat .../synth.sha.new``); no stamp changed, and the stamps now hash into a file
of their own. The revision's port report ran again alone.

``make views``, ``make eco-views``, ``make views-check`` and ``make eco-views-check`` built the
hand-off views of both revisions and read them back at SS, TT and FF, one corner a session: pins of
netlist, LEF and Liberty agree (795 inputs, 893 outputs), and the models' input arcs equal flat
timing of the netlist and SPEF to 0.00 ps; output arcs are 2.5 to 17.1 ps later in the models
(``fwd_data[72]`` at SS the most), as on R42. ``make pin-order PIN_RUN=R45`` regenerated
``doc/pin_order.rst``: only its header line changed, so every pin stands where it stood on R32.

Release runs
------------

``signoff run signoff/ipse.toml --release -j 6`` and ``signoff run signoff/ipse_eco.toml --release
-j 6``, side by side in a checkout of 863104a on the same databases, printed:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ipse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ipse_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

They took 4,336 s and 4,431 s, drc the last check in both.
