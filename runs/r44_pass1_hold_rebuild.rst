R44: the block laid out again with the pass-1 hold mended
=========================================================

The RTL of 6eb06c9 judges the exception buffer by its count after the deciding edge, with the beat
that leaves at that edge, so pass 1 no longer holds frames while both outputs are ready. The
machine that held every earlier build folder had been replaced, so ``make signoff`` ran from
synthesis on, at 12 threads, in a clean build folder. The tree stage needed three changes before
its port registers came within its limit; the run had ended its first repair round when this
record was written.

Stages
------

.. code-block:: text

   synth       122 s   65,211 cells (64,933 on the RTL of 3281fb7)
   floorplan    24 s   W 193.32 um, 52.02% over the L
   pdn         146 s
   place     1,461 s   WNS -58.9 ps, TNS -4.08 ns (ideal clocks)
   cts       1,881 s   fourth try (556473a), see below
   route     7,162 s   detailed route 71 min, gate passed

The new path from ``fwd_ready`` to the hold flop met with 117.5 ps at placement.

Tree stage
----------

The first tree (6eb06c9) ended its port registers 250 ps late and read -177.4 ps of hold, which its
hold repair could not mend; the route stage was stopped at its start. Two copies of the header
store's gates (``g_store[1]`` and ``[0]``, split 4), both ICGx1, each drove ten port-register
buffers, and their outputs switched in 484 ps at SS. The copies' clusters held registers in two
groups up to 130 um apart, with the gate between them.

.. code-block:: text

   try  commit    change                                            port registers off the mean
   1    6eb06c9   none                                              -25.3 to 250.4 ps
   2    6e9baea   slew repair also on the stage's own buffers       -25.9 to 401.2 ps (gate)
   3    d8bc852   a group moved onto a gate upsizes it to ICGx4     -24.9 to  90.4 ps (gate)
   4    556473a   clusters over 80 um cut at their widest gap       -24.8 to  43.1 ps

The second try's slew repair did not converge (13 nets stayed over 45 ps, 341 buffers) and was
taken out again. The gate at 60 ps, added with it, stopped tries 2 and 3 after 15 minutes each.
Try 3's upsizing stays in the flow; on try 4 no gate needed it. Try 4 split 45 gates into 189
copies (127 before) and added 13 buffers for slew and port registers.

.. code-block:: text

   tree, after setup repair      setup -29.4 ps   hold repair 3,022 buffers to +10.0 ps
   tree, end of stage            setup -47.4 ps   hold +4.0 ps   TNS -2.31 ns
   R41's tree, for comparison    setup -28.4 ps   hold -7.0 ps   TNS -0.20 ns

Route stage
-----------

.. code-block:: text

   global route, before repair   setup -58.9 ps   hold -4.0 ps   TNS -5.52 ns
   after its repairs             setup -39.6 ps   hold -6.8 ps   TNS -0.21 ns
   detailed route                1 violation (M2 spacing to an obstruction, desc_data[243])

The estimate passed the gate (60 ps of setup, 10 ps of hold). The largest slews are the reset
synchronizers' bypass gates (995 ps, limit 320 ps), as on R41, and four header store data pins at
458 ps.

First repair round
------------------

The round (``make eco``) read the routed database extracted, then repaired and rerouted the
nets that it changed.

.. code-block:: text

   routed database, extracted    setup SS -46.2 ps (TNS -0.92 ns)   hold FF -9.2 ps (TNS -0.35 ns)
   port registers                -35.5 to 31.7 ps off the mean (SS and FF)
   after repair, edited nets     setup SS -15.3 ps (TNS -0.03 ns)   hold FF +10.0 ps
   estimated
   reroute                       2,835 s, 1,911 nets, 0 violations
   edits                         706 instances added, 206 resized, 12 moved

The round's own figures after its reroute were not read before this record was written.

.. image:: images/r44_route.png
   :width: 240
   :alt: R44's routed database, cells coloured by unit

The picture is the route stage's database, drawn by ``flow/picture.tcl`` and ``flow/picture.py``.

Not run or not read
-------------------

- Rounds 4 and 5, the finish stage, both sign-off runs and the own checks had not ended when
  this record was written.
- The tree ends 19 ps worse in setup than R41's tree; the cause was not read.
