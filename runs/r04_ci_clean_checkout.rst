R04 CI on a clean checkout
==========================

``.ci/run`` ran on a fresh clone of commit 42a299f with an empty ``HOME`` and an empty build
folder, as CI does. It passed (exit 0) in about 40 minutes: the function checks, the flow through
global placement with its stage checks, the floorplan and scan check, and the early sign-off on the
placed database.

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed        (27 of 30, control 18 of 20)
   W 189.54 um, L area 53888.1 um2
   utilization over the L 52.09%
   PASS 16 scan chains over 13721 scan flops
   worst slack max -437.8
   tns max -232239.1
   PASS  sdc          21 of 21 items passed      (early run)

The lock check printed N/A because the clone had no locked files beside it; in CI they are there.

The placed timing is worse than R03 (-297 ps) on the same RTL. The placement scripts changed
between R03 and their commit, so R04 is the figure that the committed files reproduce. The worst
path is again the reorder unit's pop path (``pop_tag`` to a queue's ``head_sa``), which the RTL
fixes of R02 address; they were not in this commit.

Not run: clock tree, routing and everything after.
