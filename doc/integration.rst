Hadar-IPSE integration notes
============================

``ipse`` is one slice of the IPsec loop engine, delivered to the chip as a single flat ASAP7 block.
Its outline is an L, a bounding box of 193.32 um by 386.64 um without the northeast quarter, where
the cipher cluster sits. It contains 17 SRAM macros and about 79,000 placed cells, and it has two
clocks, two resets and 16 scan chains. What the ports carry is given in the Hadar-IPSE interface
note. The face, layer and position of every pin are given in the pin order (``doc/pin_order.rst``,
generated from the final database), and we do not repeat them here. ``make views`` writes the
abstract LEF, the Liberty of each corner, one SPEF (the kit has one set of extraction rules) and
the SDC of each mode. The Liberty models carry no on-chip variation and only the latest
clock-to-output arc of each output, so the parent applies its own derates and cannot judge hold
on paths from the block's outputs with them (``runs/r42_views.rst``).

There are two revisions with the same pins. The base is signed off on run R45, which ``make``
built from synthesis. The ECO revision adds the sequence overflow exception to R45's database and
is signed off on it (column "R45 ECO"). Measured figures sit in table columns headed by their run.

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
more than 9.7 ps before ``clk``. It may lag by at most 18.6 ps, because the difference at SS is
already -31.4 ps (the crossing paths alone would allow 32.8 ps, the hold of ``clk`` to
``axi_clk`` at SS).

=============================================  =====  ==============================  =====================
Figure (ps)                                    Limit  R45                             R45 ECO
=============================================  =====  ==============================  =====================
``clk`` mean register arrival, SS / TT / FF           431.9 / 330.9 / 275.5           431.9 / 330.9 / 275.5
``axi_clk`` mean register arrival                     464.0 / 341.7 / 269.7           464.0 / 341.7 / 269.7
``clk`` minus ``axi_clk`` mean, SS / FF        50     -31.4 / 5.8                     -31.4 / 5.9
crossing hold, ``axi_clk`` to ``clk``, FF      0      9.7 (``u_csr.core_wdata[28]``)  9.7
crossing hold, ``clk`` to ``axi_clk``, SS      0      32.8 (``u_csr.axi_rdata[5]``)   32.8
crossing setup, ``clk`` to ``axi_clk``, SS     0      143.2                           143.0
clock pin slew, TT                             60     32.5                            32.5
=============================================  =====  ==============================  =====================

The arrivals and the slew are the sign-off run's, the difference is ``scripts/clock_skew.tcl``'s on
the sign-off SPEF, and the crossing margins are those of ``make port-report`` and
``make eco-port-report`` (``scripts/port_report.tcl``, register to register, one corner a session
on the sign-off SPEF).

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
port slacks below (ps, setup at SS, hold the worse of SS and FF) come from ``make port-report`` and
``make eco-port-report`` on the sign-off SPEFs. The worst of them equal the sign-off run's own
worst paths: ``fwd_data[198]`` out at 9.7 ps of setup, ``rx_data[495]`` in at 0.9 ps of hold at
FF, ``scan_in[15]`` at 1.4 ps of hold at SS (0.3 ps on the revision).

=================  =========  ========  =========  ========  ================================================
Ports              R45 setup  R45 hold  ECO setup  ECO hold  worst setup path in R45
=================  =========  ========  =========  ========  ================================================
``rx_*`` in        11.1       0.9       10.4       0.9       ``rx_data[433]`` to ``u_policy.g_store[2]``
``rx_ready``       77.2       84.5      74.6       84.8      from ``u_sa.p1_hold``
``desc_*`` out     161.7      59.7      163.0      59.7      ``desc_data[159]``
``desc_ready``     46.9       17.4      45.6       17.3      to ``u_sa.desc_data[239]``
``cpl_*`` in       135.0      11.8      133.8      11.5 SS   ``cpl_data[120]`` to ``u_reorder.intake_lower``
``cpl_ready``      87.3       149.0     88.2       149.0     from the reset's port copy
``fwd_*`` out      9.7        54.3      10.9       54.3      ``fwd_data[198]``
``fwd_ready``      17.8       29.3      16.6       28.8      to ``u_outer.fwd_data[431]``
``axi_*`` in       335.1      9.1       335.1      9.1       ``axi_awvalid``
``axi_*`` out      480.9      45.4      480.9      45.4      ``axi_bvalid``, from the AXI reset's port copy
``scan_in``        47.0       1.4 SS    45.7       0.3 SS    ``scan_in[0]``
``scan_out``       35.9       64.1      37.2       64.2      ``scan_out[7]``
=================  =========  ========  =========  ========  ================================================

Hold figures are at FF unless marked SS.

The budgets hold only at port registers that are clocked near the mean, so sign-off also checks
that each of them (3,202 on ``clk``, 95 on ``axi_clk``) lies within 5% of the period of the mean.

=======================================================  =====  =====  =======
Port registers, worst distance from the mean             Limit  R45    R45 ECO
=======================================================  =====  =====  =======
``clk``, SS (``u_policy.g_store[3].entry[214]``, early)  41.65  38.0   38.1
``clk``, TT (``u_outer.fwd_data[439]``, early)           41.65  24.9   24.9
``clk``, FF (``u_csr.core_rdata[26]``, late)             41.65  23.9   23.9
``axi_clk``, SS (``u_csr.req_wdata[13]``)                83.3   7.4    7.4
=======================================================  =====  =====  =======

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
block. The analysis is static with ideal bumps and draws the sign-off power run (139.5 mW on the
bench's workload at TT on R45; 6.4 to 9.8 mW per SRAM, the Liberty's 3.4 to 6.8 mW and the 3 mW
that the limits add to each), above the 3 mW per SRAM that the limit assumes. The SRAM power rests on the kit's abstract model, so power and drop are estimates.

=========================================  =====  ================  ================
Static drop                                Limit  R45               R45 ECO
=========================================  =====  ================  ================
VDD (worst at ``u_reorder.u_cpl_seq``)     3%     1.83% (12.8 mV)   1.83% (12.8 mV)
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
M7          the block's signals (126.9 mm of wire on R45) and the supply straps, about 7% of the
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
Chains                                     R45                       R45 ECO
=========================================  ========================  ========================
941 flops, inverting                       0 to 4, 6 to 9, 11 to 14  0 to 4, 6 to 9, 12 to 14
942 flops, not inverting                   5, 10, 15                 5, 10, 11, 15
lockup latches                             1 (chain 0)               1 (chain 0)
shift through every chain, final netlist   pass                      pass
``shift`` worst setup (SS) / hold          3.23 ns / 0.9 ps (FF)     3.23 ns / 0.3 ps (SS)
=========================================  ========================  ========================

The shift check is ``scripts/scan_shift.sh``, and the ``shift`` slacks are the sign-off run's.

ECO revision
------------

The revision is pin-compatible with the base. The sign-off check ``frozen`` compared the revision
with R45 and found no change to the ports, the pins, the pin order, the outline, the placement of the old
cells or the clock tree. At the ports and registers (the sequence overflow ECO note has the detail):

- An outbound packet of an SA with extended sequence numbers disabled, whose counter's low half is
  2^32 - 1, leaves pass 1 as an exception beat on ``fwd_`` with reason code 10 (``SEQ_OVERFLOW``)
  in ``fwd_meta[3:0]`` and gets no descriptor. The forwarding pipeline must accept code 10, which
  the base leaves reserved. The counter holds until software writes the sequence word or enables
  extended sequence numbers. No register or address changes, and these beats are not counted.
- 38 cells are added and none is moved or resized. The one new flop, ``u_sa.p5_count_stop``, sits
  on the clock leaf of ``u_sa.p5_sa_invalid`` and just ahead of it in chain 11, which grows to 942
  flops and stops inverting, so the base's test patterns must be regenerated for the revision.
- The port margins move by 2.6 ps at most (``rx_ready``, whose path starts at ``u_sa.p1_hold``,
  which the ECO loads), and the hold of ``scan_in[15]`` at SS by 1.1 ps, to 0.3 ps.
