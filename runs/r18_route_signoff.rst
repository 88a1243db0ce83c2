R18 routed and signed off without the function checks
======================================================

R18's clock-tree database (c5df1c2, see ``r18_rtl_rounds_4_5.rst``) was routed by the routing
stage of 9bcc82a. Global routing left no overflow, and the repair at global route took slew and
hold to two slew pins and +3.4 ps. Detailed routing reached no violation in its 27th iteration,
2 h 3 min at 8 threads with a peak of 21.7 GB. The ``desc_data`` spacing violation that R16 left at
the notch face did not come back.

.. code-block:: text

   worst slack max -62.3   min -32.1   tns max -4092.9   (global route, before repair)
   Inserted 106 hold buffers.
   worst slack max -62.3   min 3.4     tns max -5507.4   (global route, after repair)
   detailed route: 39368 / 10356 / 8037 / 793 / 156 / 51 / 37 / 37 / 4 ... 1 / 0 violations
   detailed route violations 0

The stage's script was edited while the stage was running (the repair stage's change to the
violation check), and the running tool read the changed file: it stopped with ``invalid command name
"_route"`` after its checks had passed and the database was written. The database is the one the
checks passed on. Scripts are no longer edited under a running stage.

The finish stage then ran by hand on that database in a folder of its own, and sign-off ran on it
with every check but the function group (its bench, coverage and mutant figures are those of
c5df1c2 in ``r18_rtl_rounds_4_5.rst``) and the project checks, from a checkout of ba3ecea, whose
RTL is c5df1c2's.

.. code-block:: text

   PASS  size, placement, structure, grid, crossings, equiv, macros, parasitics, corners, lvs,
         power, ir, rtl, drc, constrained, exceptions, sdc
   fail  setup/func/SS: -0.11549 ns, u_reorder.pop_tag[6] to u_reorder.adv_sa[2]; 786 of 31800 endpoints miss, by 22.06 ns in all
   fail  output_setup/func/SS: -0.005346 ns, u_outer.fwd_data[142] to fwd_data[142]; 2 of 792 endpoints miss
   fail  hold/func/FF: -0.010367 ns, scan_in[0] to u_rst_axi.retime_n/SI; 7 of 31797 endpoints miss
   fail  port_skew/func/SS/clk: 0.081031 ns (at most 0.04165), u_policy.p0_meta[35] at 0.3788, mean 0.4598; 263 of 3201 over
   fail  port_skew/func/SS/axi_clk: 0.089579 ns (at most 0.0833), u_rst_axi.hold_n at 0.554, mean 0.4645; 2 of 96 over
   fail  slew/func/TT (clock pins): 148.68 ps (at most 60), u_policy.p2_key[94]/CLK; 52 of 14916 pins over
   fail  slew/func/SS: 56 pins over; worst input19961/A 0.4043 ns (at most 0.32)
   figures: synth_cells=63959 cell_area_um2=12731 power_mw=138.35 setup_slack_ns=-0.11549 hold_slack_ns=-0.010367

The routing check passed, so the pending row for R16's routing violation is removed. The goals
check reported errors only because the bench was not part of this run.

.. list-table:: Sign-off, R16 against R18
   :header-rows: 1

   * - figure
     - R16 (617dfa2)
     - R18 (c5df1c2)
   * - setup at SS
     - -153 ps, 1,336 endpoints, TNS -57.1 ns
     - -115.5 ps, 786 endpoints, TNS -22.1 ns
   * - hold at FF
     - -41.1 ps, 271 endpoints
     - -10.4 ps, 7 endpoints (a scan input)
   * - port registers from the mean, SS
     - 113 ps, 141 over
     - 81 ps, 263 over (early); ``axi_clk`` 89.6 ps against 83.3
   * - clock pins over 60 ps at TT
     - 188, worst 250 ps
     - 52, worst 148.7 ps
   * - signal slew over 320 ps at SS
     - 62, worst 528 ps
     - 56, worst 404 ps
   * - routing, DRC deck, LVS, IR drop
     - one M2 violation; clean; clean; 1.80% / 1.09%
     - clean; clean; clean; 1.77% / 1.08%
   * - power on the workload
     - 139.4 mW
     - 138.4 mW

The worst setup paths are now the reorder unit's round-robin (``pop_tag`` into ``adv_sa``) and the
paths that RTL round 6 has since shortened. The clock misses are those of R18's tree, which had
none of the clock-tree passes of R21. The repair stage's first pass on this database (setup
-115.5 to -48.1 ps, hold -23.7 to +6.2 ps and slew misses 56 to 0, edited nets estimated) could not
route over the kept wires: its detailed route reached 1.78 million violations at 30% of the first
pass and was ended by the machine at 24 GB, while sign-off ran beside it. The stage now takes off
every wire and routes the whole block again from the guides. Run so on R18 (repair again -115.5 to
-48.1 ps, hold +6.2 ps, no slew miss), its first detailed-routing pass ended with 40,002
violations after 32 minutes at a peak of 20.5 GB, the same as the routing stage's own first pass
(39,368 in 32 minutes). The repair stage therefore costs a full detailed route, about two hours
here. It was stopped in its second pass to leave the machine to the next runs, so no routed
database with the repair exists yet.

.. code-block:: text

   after repair, edited nets estimated
     setup SS  wns -48.1  tns -129.1
     hold FF   wns 6.2  tns 0.0
     SS max slew violators 0, max capacitance violators 0
   Completing 100% with 40002 violations.   (first pass, elapsed 00:32:25, peak 20515 MB)

.. image:: images/r18_route.png
