Hadar-IPSE integration notes
============================

``ipse`` is one slice of the IPsec loop engine, delivered to the chip as a single flat ASAP7 block.
Its outline is an L, a bounding box of 193.32 um by 386.64 um without the northeast quarter, where
the cipher cluster sits. It contains 17 SRAM macros and about 84,000 placed cells, and it has two
clocks, two resets and 16 scan chains. What the ports carry is given in the Hadar-IPSE interface
note. The face, layer and position of every pin are given in the pin order (``doc/pin_order.rst``,
generated from the final database), and we do not repeat them here. ``make views`` writes the
abstract LEF, the Liberty of each corner, one SPEF (the kit has one set of extraction rules) and
the SDC of each mode. The Liberty models carry no on-chip variation and only the latest
clock-to-output arc of each output, so the parent applies its own derates and cannot judge hold
on paths from the block's outputs with them (``runs/r42_views.rst``).

There are two revisions with the same pins. The base is signed off on run R32. The ECO revision
adds the sequence overflow exception to R32's database and is signed off on run R40. Measured
figures sit in table columns headed by their run. R32's columns will be replaced by the figures of
a base that ``make`` has rebuilt, once that base is signed off.

Ports
-----

==============  ===========  ===================================================================
Ports           Clock        Connects to
==============  ===========  ===================================================================
``rx_*``        ``clk``      parser (header beat and metadata in)
``desc_*``      ``clk``      AES-GCM cluster (descriptor out)
``cpl_*``       ``clk``      AES-GCM cluster (completion in)
``fwd_*``       ``clk``      forwarding pipeline (header beat and metadata out)
``axi_*``       ``axi_clk``  AXI4-Lite master (12-bit address, 32-bit data)
``clk``                      core clock, 833 ps
``aclk``                     ``axi_clk``, 1,666 ps, ``clk`` divided by two outside the block
``rst_core_n``  async        core reset, active low
``rst_axi_n``   async        AXI4-Lite reset, active low
``scan_*``      tester       ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
==============  ===========  ===================================================================

``desc_data[98:0]`` and bit 0 of ``axi_bresp`` and ``axi_rresp`` are tied low inside the block.
``rx_meta[7:0]`` and ``cpl_data[117:104]`` are not read. Each ``scan_out`` bit is driven by the
last flop of its chain, so it toggles in functional operation and must not feed functional logic.

Clocks
------

The parent divides ``clk`` by two for ``aclk`` and must deliver both with their rising edges
aligned at the block's pins. Both SDCs create the two clocks at their ports starting at zero, so
every crossing between the domains (the CSR's toggles and the words that they hand over) is a timed
synchronous path, with no false path and no synchronizer. Setup uncertainty is 25 ps on ``clk`` and
50 ps on ``axi_clk``, hold uncertainty 10 ps on both. In ``shift`` both clock ports take the same
100 MHz tester clock, so the divider must be bypassed and the two pins driven in phase.

Inside the block the two trees are balanced against each other, and we hold their mean register
arrivals within 50 ps of each other (the AXI4-Lite setup uncertainty). An offset between the two
pins adds to that difference and moves every crossing path. With the pins aligned, the tightest
crossing check is the hold of ``axi_clk`` to ``clk`` at FF, so ``aclk`` must never reach its pin
more than 10.3 ps before ``clk``. It may lag by at most 49.5 ps, because the difference at SS is
already -0.5 ps (the crossing paths alone would allow 66.1 ps).

=============================================  =====  =====================  =====================
Figure (ps)                                    Limit  R32                    R40
=============================================  =====  =====================  =====================
``clk`` mean register arrival, SS / TT / FF           483.7 / 371.8 / 309.1  483.8 / 371.8 / 309.1
``axi_clk`` mean register arrival                     485.0 / 357.4 / 282.2  485.0 / 357.4 / 282.2
``clk`` minus ``axi_clk`` mean, SS / FF        50     -0.5 / 27.0            -0.5 / 27.0
crossing hold, ``axi_clk`` to ``clk``, FF      0      10.3 (``u_csr.exec``)  10.3
crossing hold, ``clk`` to ``axi_clk``, SS      0      66.1                   66.1
crossing setup, ``clk`` to ``axi_clk``, SS     0      21.1                   21.0
clock pin slew, TT                             60     55.4                   55.7
=============================================  =====  =====================  =====================

The arrivals and the slew are the sign-off run's, the difference is ``scripts/clock_skew.tcl``'s on
the sign-off SPEF, and the crossing margins come from our own STA run on the sign-off parasitics.

Resets
------

Each reset port goes through its own ``reset_sync``: two flops with an asynchronous clear, then two
retiming flops, so that both assertion and release reach the logic on a clock edge. The logic behind
it uses synchronous resets, so the clocks must run while a reset is low. Each group of ready outputs
is masked by its own registered copy of the retimed reset, placed beside its pins. The two resets
are independent. Either can be asserted alone, and at power-up both must be asserted, in any order
and with any overlap. With ``scan_mode`` high the internal resets follow their ports directly.

==============  ==================  ================  ================  ===========================
Reset           Minimum low time    Seen inside       Released inside   Clears
==============  ==================  ================  ================  ===========================
``rst_core_n``  4 ``clk`` cycles    after the 2nd     after the 4th     pipelines, queues, tags,
                                    ``clk`` edge      ``clk`` edge      buffers, ``OUTER`` and the
                                                                        counters, then a 256-row
                                                                        SRAM sweep and a flush
``rst_axi_n``   4 ``axi_clk``       after the 2nd     after the 4th     the AXI4-Lite slave only
                cycles              ``aclk`` edge     ``aclk`` edge
==============  ==================  ================  ================  ===========================

Edges count from the fall and from the rise of the input, on the reset's own clock. A release
inside the synchronizer's recovery window can be taken one edge later.

======================  ==================  ==================================  ========================
Outputs                 During core reset   After core reset                    AXI4-Lite reset
======================  ==================  ==================================  ========================
``rx_ready``            low after edge 2    high once the flush completion      not affected
                                            is taken (``STATUS.ready`` set)
``desc_valid``          low after edge 3    the flush descriptor after the      not affected
                                            sweep, then packet descriptors
``cpl_ready``           low after edge 2    high when the sweep ends            not affected
``fwd_valid``           low after edge 3    beats as packets arrive             not affected
AXI4-Lite handshakes    ``SLVERR`` for      ``SLVERR`` for core state until     low after edge 2 and
                        core state          ``STATUS.ready`` is set             until the core is idle
======================  ==================  ==================================  ========================

The AXI4-Lite handshakes (``axi_awready``, ``axi_wready``, ``axi_arready``, ``axi_bvalid``,
``axi_rvalid``) are not masked by the core reset, and ``ID`` and ``STATUS`` read normally through it.
A descriptor or a beat can still be taken at the 3rd edge. Such a descriptor's completion carries the
old epoch and is dropped, as is every completion ahead of the flush completion. An access whose
response is still pending when an AXI4-Lite reset is seen (a register write, a counter clear or a
table access) is carried out whole or not at all, and its response is discarded.
``desc_data``, ``fwd_data``, ``fwd_meta`` and ``axi_rdata`` are not reset, so they are unknown in a
four-state simulation until their first load.

Port budgets
------------

Every port delay counts from one register's clock pin (``-reference_pin``). ``at_mean_arrival``, a
procedure that the SDC sources from the sign-off command, picks the register whose arrival is
nearest the mean of all registers of the clock at every corner, again each time the SDC is read.
The parent times its side of each port path from registers clocked at the block's mean arrival
(table above). An input must reach its pin between the minimum and the maximum delay after it. From
an output pin the parent's path may take at most the maximum delay, setup included, and at least its
register's hold time. Every input is driven by ``BUFx4_ASAP7_75t_L``, and every output sees 10 fF
(about 50 um of wire and the far register's pin).

============  ===========  =====  ====  ============================================================
Interface     Clock        Max    Min   Ports
============  ===========  =====  ====  ============================================================
parser        ``clk``      415    0     ``rx_valid``, ``rx_data``, ``rx_meta`` in, ``rx_ready`` out
descriptor    ``clk``      300    0     ``desc_valid``, ``desc_data`` out, ``desc_ready`` in
completion    ``clk``      300    0     ``cpl_valid``, ``cpl_data`` in, ``cpl_ready`` out
forwarding    ``clk``      375    0     ``fwd_valid``, ``fwd_data``, ``fwd_meta`` out, ``fwd_ready`` in
AXI4-Lite     ``axi_clk``  830    0     every ``axi_`` port
scan          ``clk``      415    0     ``scan_in``, ``scan_out`` (4,000 in ``shift``, 40% of 10 ns)
core reset                 833          ``rst_core_n`` to its synchronizer, no hold (5,000 in ``shift``)
AXI reset                  1,666        ``rst_axi_n`` to its synchronizer, no hold (5,000 in ``shift``)
============  ===========  =====  ====  ============================================================

Delays are in ps. In ``shift`` the core's functional ports take 415 and the AXI4-Lite ports 830.
``scan_en`` and ``scan_mode`` are constants in both modes, so neither is timed as a path. The worst
port slacks below (ps, setup at SS and hold at FF, the worst corners) come from our STA run on the
sign-off parasitics and agree with the sign-off run's own worst paths.

=================  =========  ========  =========  ========  ============================================
Ports              R32 setup  R32 hold  R40 setup  R40 hold  worst setup path in R32
=================  =========  ========  =========  ========  ============================================
``rx_*`` in        8.4        4.1       11.7       4.6       ``rx_data[435]`` to ``u_policy.p0_key[99]``
``rx_ready``       90.9       65.4      82.1       64.9      from ``u_sa.p1_hold``
``desc_*`` out     179.8      51.7      176.5      51.2      ``desc_data[214]``
``desc_ready``     56.7       19.3      60.0       19.8      to ``u_sa.desc_data[103]``
``cpl_*`` in       34.0       15.6      37.3       16.1      ``cpl_data[126]`` to ``u_reorder.intake_upper``
``cpl_ready``      121.9      178.7     118.5      178.3     from the reset's port copy
``fwd_*`` out      32.4       58.6      28.7       58.1      ``fwd_data[131]``
``fwd_ready``      12.6       17.1      15.8       17.5      to ``u_outer.fwd_data[62]``
``axi_*`` in       334.7      26.0      334.7      26.0      ``axi_awvalid``
``axi_*`` out      470.9      44.4      470.9      44.4      ``axi_bvalid``
``scan_in``        52.2       14.6      55.5       15.1
``scan_out``       30.4       61.7      27.1       61.2      ``scan_out[15]``
=================  =========  ========  =========  ========  ============================================

The budgets hold only at port registers that are clocked near the mean, so sign-off also checks
that each of them (3,202 on ``clk``, 95 on ``axi_clk``) lies within 5% of the period of the mean.

===============================================  =====  =====  =====
Port registers, worst distance from the mean     Limit  R32    R40
===============================================  =====  =====  =====
``clk``, SS (``u_policy.p0_meta[49]``, early)    41.65  38.1   38.1
``clk``, TT (``u_policy.p0_key[98]``, late)      41.65  33.1   33.1
``clk``, FF (``u_outer.fwd_data[200]``, late)    41.65  38.9   38.9
``axi_clk``, SS (``u_csr.req_wdata[19]``)        83.3   8.1    8.1
===============================================  =====  =====  =====

Power
-----

The grid uses M8 and M9 and narrow straps on M7:

- M1 and M2 rails climb through one-cut via stacks to M7 straps 0.16 um wide, the two nets
  alternating every 3.2 um. Over the SRAMs each net's straps repeat every 2.7 um, with stacks down to
  the macros' M4 supply stripes. A grid on M8 and M9 alone read 12.7% static drop on VDD in a probe
  on R12's cells, because the SRAM stripes then reached the mesh only through single stacks.
- M8 and M9 form a mesh of 1.66 um straps, each net on a 5.4 um pitch. The M9 straps are the pins.

The drop analysis feeds the block from the chip's bump lattice. Each rail has bumps on a 50 um
pitch, the VSS lattice is offset from the VDD lattice by 25 um in both axes, and a VDD bump lies at
(9, 9) um from the block's origin, so VSS has one at (34, 34) um. Each bump sits on a 16 um pad that
meets every M9 strap of its net beneath it, and only pads wholly inside the L count. The chip's bump
map must keep this alignment. If it cannot, ``scripts/power_sources.tcl`` writes the feed points
for the chip's lattice and the analysis must be run again.

The plan's limit is 3% per rail (21 mV at 0.7 V) from the bumps to the cells. The package and the
parent grid drop more on the way to the bumps, so the chip's IR budget must leave 3% per rail to this
block. The analysis is static with ideal bumps and draws the sign-off power run (139.1 mW on the
bench's workload at TT, 6.4 to 9.8 mW per SRAM on R32), above the 3 mW per SRAM that the limit
assumes. The SRAM power rests on the kit's abstract model, so power and drop are estimates.

=========================================  =====  ================  ================
Static drop                                Limit  R32               R40
=========================================  =====  ================  ================
VDD (worst at ``u_reorder.u_cpl_seq``)     3%     1.82% (12.8 mV)   1.82% (12.8 mV)
VSS (worst at ``u_reorder.u_cpl_info``)    3%     1.085% (7.6 mV)   1.085% (7.6 mV)
feed points, VDD / VSS                            648 / 594         648 / 594
=========================================  =====  ================  ================

Routing over the block
----------------------

The block leaves no layer free over itself, so the parent routes its signals around the L. The notch
is outside the block.

==========  ====================================================================================
Layer       Use over the block
==========  ====================================================================================
M1 to M6    the block's signals, with the M1 and M2 rails
M7          the block's signals (66.7 mm of wire on R32) and the supply straps, about 7% of the
            tracks over the rows
M8, M9      the supply mesh only, with no signal wire. The parent's grid meets it on M9 at the bumps
==========  ====================================================================================

Scan
----

The 16 chains run from ``scan_in[n]`` to ``scan_out[n]``. ``scan_en`` is the shift enable and the
test enable of every clock gate, and ``scan_mode`` takes both internal resets from their ports. To
shift, the tester holds ``scan_mode``, ``scan_en`` and both resets high, drives both clock ports at
100 MHz, and launches and strobes at 40% of the period. Each ``SDFHx1`` stage shifts its QN, so a
chain of odd length inverts. Chain 0 holds the 100 ``axi_clk`` flops first and passes to ``clk``
through one lockup latch (``scan_lockup_0_0``) on the last ``axi_clk`` flop's clock. Synchronizer
flops are in no chain. The stitch stage writes each chain's order to ``scan_chains.txt`` beside the
final database. The SDCs constrain shift and functional operation only, so the capture cycle and
the transitions of ``scan_en`` are not timed.

=========================================  ========================  ========================
Chains                                     R32                       R40
=========================================  ========================  ========================
941 flops, inverting                       0 to 4, 6 to 9, 11 to 14  0 to 4, 6 to 9, 12 to 14
942 flops, not inverting                   5, 10, 15                 5, 10, 11, 15
lockup latches                             1 (chain 0)               1 (chain 0)
shift through every chain, final netlist   pass                      pass
``shift`` setup at SS / hold at FF         3.14 ns / 4.2 ps          3.14 ns / 4.6 ps
=========================================  ========================  ========================

The shift check is ``scripts/scan_shift.sh``, and the ``shift`` slacks are the sign-off run's.

ECO revision
------------

The revision is pin-compatible with the base. The sign-off check ``frozen`` compared R40 with R32
and found no change to the ports, the pins, the pin order, the outline, the placement of the old
cells or the clock tree. At the ports and registers (the sequence overflow ECO note has the detail):

- An outbound packet of an SA with extended sequence numbers disabled, whose counter's low half is
  2^32 - 1, leaves pass 1 as an exception beat on ``fwd_`` with reason code 10 (``SEQ_OVERFLOW``)
  in ``fwd_meta[3:0]`` and gets no descriptor. The forwarding pipeline must accept code 10, which
  the base leaves reserved. The counter holds until software writes the sequence word or enables
  extended sequence numbers. No register or address changes, and these beats are not counted.
- 38 cells are added and none is moved or resized. The one new flop, ``u_sa.p5_count_stop``, sits
  on the clock leaf of ``u_sa.p5_sa_invalid`` and just ahead of it in chain 11, which grows to 942
  flops and stops inverting, so the base's test patterns must be regenerated for the revision.
- The port margins move by a few ps. Most of the move (3.3 ps at SS) comes from the register that
  ``at_mean_arrival`` picks on the new database, not from the port paths. ``rx_ready`` loses
  another 5.5 ps because its path starts at ``u_sa.p1_hold``, which the ECO loads.
