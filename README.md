# Hadar-IPSE

Hadar-IPSE is one slice of the IPsec loop engine of a security gateway switch. Every ESP packet
crosses it twice. Pass 1 looks up the policy and the SA of a 512-bit header beat, assigns the
outbound sequence number or runs the inbound replay pre-check, and sends a 256-bit descriptor to
the AES-GCM cluster. Pass 2 takes the cluster's completions in any order, restores per-SA order,
updates the replay window, builds the tunnel IPv4 and ESP headers and sends the beat on to
forwarding. The block is one flat ASAP7 level, `ipse`, at 1.2 GHz, with 17 SRAM macros.

<img src="runs/images/r45_final.png" width="240" alt="Final layout of R45">

The picture is the final database of run R45, drawn from its GDS by `flow/layout_picture.py`:
signal metal M1 to M7 over the L-shaped core, with the cipher cluster's notch to the northeast.
The three policy ways stand in one row at the north face, the context and sequence banks surround
the inner corner, and the counter banks and the completion buffer sit along the south and east
faces.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock at sign-off, setup | slack 0 at SS, TT and FF | +8.4 ps at SS (`u_banks.u_seq_bank_0` read data into `u_reorder.q2_reason[1]`), +85.8 ps at TT, +107.2 ps at FF; outputs +9.7 ps at SS (`fwd_data[198]`) | R45 |
| core clock at sign-off, hold | slack 0 at every corner | +0.9 ps at FF (`rx_data[495]` into the policy store), +1.4 ps at SS (`scan_in[15]`), +6.2 ps at TT, in both modes | R45 |
| core clock at placement | within about 5% (-42 ps) | **missed**: WNS -58.9 ps, TNS -4.08 ns (ideal clocks). The earlier RTL placed at -38.3 ps with the flow of its day (R24); the repair rounds after routing close the gap | R45 |
| pass-1 throughput | 496 per 1,000 cycles | 499.1 (500.0 with 15 to 50% bypass packets in a tunnel) | bench `workload` and `bypass_mix`, RTL of 6eb06c9 |
| pass-2 throughput | 496 per 1,000 cycles | 499.1 | bench `workload`, RTL of 6eb06c9 |
| pass-1 latency | 9 cycles | 8, with exception beats meeting pass-2 beats | bench `latency` and `bypass_mix`, RTL of 6eb06c9 |
| pass-2 latency | 7 cycles | 7 | bench `latency`, RTL of 6eb06c9 |
| utilization at floorplan | 52% | 52.02% over the L (W 193.32 um) | R45 |
| cells | about 50,000 (ceiling 100,000); the plan corrected the size to 58,000 at the first synthesis | 65,194 at synthesis (sign-off count; 61,074 without buffers and ties). The RTL timing rounds moved it from 60,675 (R09) to 66,654 (R12) and back to 64,933 (R25, round 7) | R45 |
| layers | M1 to M7 for signal, M8 and M9 for power | signal on M1 to M7; power on M8 and M9 and on narrow M7 straps (7% of M7's tracks over the rows), because a grid on M8 and M9 alone read 12.7% static drop on VDD in a probe | R45 |
| SLVT share | 28% of cells | 4.26% (3,362 of 79,002 cells) | R45 |
| skew between `clk` and `axi_clk` | not a specification figure; own limit 50 ps (the AXI4-Lite setup uncertainty), and the crossings allow `aclk` 9.7 ps early to 18.6 ps late at the pins (`doc/integration.rst`) | -31.4 ps at SS, 5.8 ps at FF (mean register arrivals, sign-off parasitics) | R45 |
| port registers against the mean arrival | 5% of the period (41.65 ps, `axi_clk` 83.3 ps) | `clk` 38.0 ps at SS (`u_policy.g_store[3].entry[214]`, early), 24.9 ps at TT, 23.9 ps at FF, all 3,202 within; `axi_clk` 7.4 ps at most | R45 |
| clock-pin slew at TT | 60 ps | 32.5 ps, every pin within | R45 |
| signal slew at SS | 320 ps | every pin within its limit at every corner; worst 318.7 ps (`sram_clock_12/A`) | R45 |
| static IR drop | 3% per rail | VDD 1.83%, VSS 1.085% | R45 |
| DRC, LVS | clean | the DRC deck clean (258 rules), LVS clean, routing check 0 violations | R45 |
| scan | 16 chains, every chain shifts | 16 chains of 941 or 942 flops (one lockup latch) shift through the final netlist | R45 |
| power on the workload | reported | 139.5 mW (115.8 mW of it the SRAM macros); cell area 12,466 um2, 79,002 placed cells | R45 |
| final netlist on the bench | every bench run passes | 24 of 24 items, on the synthesised and the final netlist, with the bench of R45's sign-off (before the bank preference check, which has run on the RTL only) | R45 (sign-off gatesim) |
| coverage | 90% lines and branches | 99.54% lines, 99.03% branches | R45's sign-off run |
| mutants | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 | R45's sign-off run |
| ECO size | at most 250 instances added or moved | 38 added, 0 moved, 0 resized | R45 ECO (sign-off goals) |
| ECO setup and hold | slack 0 at every corner | setup +8.3 ps at SS; hold +0.3 ps at SS (`scan_in[15]`), +0.9 ps at FF (sign-off) | R45 ECO |
| ECO function checks | as the base | design, bench 16 of 16, coverage, mutants, gatesim 24 of 24 (the bench of R45's sign-off, before the bank preference check), equivalence with the patched RTL, frozen against the base | R45 ECO's sign-off run |

Figures name the run that made them. R45 is `make signoff SIGNOFF_ARGS=--record` from synthesis on
the RTL of 6eb06c9 (`runs/r45_clean_make_signoff.rst`); "R45 ECO" is the ECO revision that the
same make builds on R45's final database. The sign-off figures were read from the runs of
`signoff run ... --record` on those databases at the commit that recorded them in
`runs/signoff.csv`. R09 to R25 are earlier RTL, named for the cell counts only.

## Signed off and open

**Both revisions of the RTL of 6eb06c9 are signed off on R45.** The RTL differs from the RTL
frozen at 3281fb7 only in the pass-1 hold: the exception buffer is judged by its count after the
deciding edge, with the beat taken at that edge, so pass 1 holds frames only when an output is
back-pressured, tags are exhausted or a sequence buffer is full. On the RTL of 3281fb7 a tunnel
with bypass packets mixed in read 442.5 to 493.0 packets per 1,000 cycles and descriptors up to
12 cycles late (bench `bypass_mix`, which fails there and passes here).

**Base, `ipse`.** `make signoff SIGNOFF_ARGS=--record` built it from synthesis with the committed
flow in an empty build folder (R45). The make was stopped once as its finish stage began and
started again after the slew stage was added to the flow; the stages before that stage kept their
stamps and did not run again. `signoff run signoff/ipse.toml --record` on its database printed
`SIGNOFF PASS ipse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`.
Setup at SS keeps 8.4 ps and hold at FF 0.9 ps.

**ECO revision, `ipse_eco`.** The second customer's revision sends an outbound packet of an SA
without extended sequence numbers whose counter is at 2^32 - 1 to the exception path with reason
code 10 (`SEQ_OVERFLOW`), and holds the counter. It is built as an ECO on the base's final
database (`doc/eco.rst`): the RTL and bench changes are patches in `eco/`, and
`flow/seq_overflow.tcl` adds the change as new cells with no old cell moved and the clock tree
kept. P5 registers the stop, and the next even slot skips the write-back, clears the forward entry
and withholds the forward hit and the tag. On R45 the stage added 38 cells, moved and resized
none, and rerouted with no violation. `signoff run signoff/ipse_eco.toml --record` printed
`SIGNOFF PASS ipse_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`, with
frozen against R45, equivalence with the patched RTL, the final netlist on the bench, DRC and LVS
among the passes. Setup at SS keeps 8.3 ps and hold 0.3 ps at SS and 0.9 ps at FF.

The revision's chain stopped once on R45 (the ECO stage expected one input of the take's gate
from `p5_sa_invalid` and found two); after the stage was mended it ran by hand with the recipe's
commands (`make eco-finish eco-synth`, then the sign-off run). The sign-off runs that wrote
`runs/signoff.csv` were started by hand with the recipe's arguments and `--record`, at `-j 8` and
`-j 6`, on the databases that make had built. The own checks (`make own-checks`,
`make eco-own-checks`) passed on both final databases.

**Release 1.0.** `signoff run signoff/ipse.toml --release` and `signoff run
signoff/ipse_eco.toml --release` on R45's databases printed `SIGNOFF PASS ipse: 29 passed`
(frozen, antenna, rebuilt, levels, faults not applicable) and `SIGNOFF PASS ipse_eco: 30 passed`
(antenna, rebuilt, levels, faults not applicable), with every figure within its bar of
`runs/signoff.csv` (record, 20 and 21 items). Release 1.0 is the commit that says so here: the
RTL of 6eb06c9, the stage scripts, constraints and sign-off files of de7098c (863104a changed only
how make writes its stamps and added the port report), R45's layout of both revisions.

Scripts that this layout does not need stay in the tree outside make and CI: `flow/reroute.tcl`
(a hand step that reroutes named nets on a routed database; R30 ran it at d8c0c33). The earlier
layouts ran with the flow of their commits: R32's repair rounds at bf0f2b3 and R40's ECO stage at
f9ce06f, where the relocation step (`flow/relocate.tcl`, never used on a signed-off layout) also
stands.

## Use

The tools are those installed on the machine: Yosys (with read_slang), OpenROAD, Verilator,
Icarus Verilog, KLayout, Rumur (for `make model`) and the sign-off command `signoff`, which is the
project's sign-off: only its `SIGNOFF PASS` counts. The ASAP7 platform is read where it lies under
`$FLOW_HOME/platforms/asap7`. `build/` is a working folder; every result is rebuilt from the
committed files.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off checks lock, design, bench, coverage and mutants on both revisions; the flow through global placement with its stage checks; the floorplan and scan check; the early sign-off on the placed database; the scan shift through every chain of the placed database; every own check on its bad input, the bench's bank preference check among them |
| `make bench` | every testbench run of `design.json` in Verilator |
| `make bench-bad` | the bench's bank preference check on its bad input: the `queues` run on a copy of the RTL whose reorder unit takes the last pop's bank at the wrong edges must fail with that check's message |
| `make xcheck` | the four-state check of the control outputs after reset (Icarus) |
| `make model` | the two protocol models (Rumur), outside CI |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`, `eco4`, `eco5`, `slew`, `finish` | one flow stage each, with a checkpoint in `build/ipse/`; a stage reruns when the content of its inputs changes, and each stage's wall time goes to `build/ipse/logs/stage_times.txt`. `route` is the only whole-block route and starts its detailed route only when the global-route estimate is within 60 ps of setup and 10 ps of hold. `eco` and `eco4` are the repair stage's rounds on the routed database: both keep every wire that their edits leave alone and extract their input in a session of their own; `eco4` makes the Vt swaps that keep every wire first, judges them on the extraction, and fails on any route violation; `eco5` makes those swaps again on `eco4`'s routed output, with no routing; `slew` swaps the drivers of pins still over the slew limit to SLVT, keeping every wire |
| `make signoff` | the whole flow of both revisions, `signoff run` on `signoff/ipse.toml` and `signoff/ipse_eco.toml` side by side, then the own checks of both (`make own-checks`: four-state check, scan shift, SLVT share, floorplan and pin targets on the final database, clock skew between the domains; `make eco-own-checks` the same on the revision); `make signoff SIGNOFF_ARGS=--record` also writes both runs' figures to `runs/signoff.csv` |
| `make eco-src`, `eco-synth`, `eco-seq`, `eco-finish` | the ECO revision: the patches of `eco/` applied to a copy in `build/eco/src`, its synthesis, the ECO stage on `build/ipse/6_final.odb` and its finish in `build/ipse_eco/`; `make signoff` runs them, `signoff/ipse_eco.toml` and the own checks on the revision (`make eco-own-checks`) |
| `make views`, `make eco-views` | the hand-off views of each revision from its final database, in `build/ipse/views/` and `build/ipse_eco/views/`: GDS (a link to the finish stage's), abstract LEF with the supply pins on M8 and M9, Liberty at SS, TT and FF (functional mode), the netlist with and without the physical-only cells, one SPEF (the kit has one set of extraction rules), the SDC of each mode |
| `make views-check`, `make eco-views-check`, `make views-check-bad` | the views read once in a fresh OpenROAD: pins of netlist, LEF and Liberty against each other, the LEF's size, and the Liberty's port arcs against flat timing of the netlist and SPEF; `views-check-bad` shows the check failing on a broken LEF and a missing Liberty |
| `make port-report`, `make eco-port-report`, `make port-report-bad` | after `make signoff`: the worst setup and hold slack of each port group and of the register paths between the two clocks, at SS and at FF (one corner a session), on the final database and the sign-off SPEF, in `build/ipse/reports/` (`build/ipse_eco/reports/`); `port-report-bad` shows the report failing on a SPEF with a loaded net left out and on a missing SPEF |
| `make pin-order`, `make pin-order-cases` | `doc/pin_order.rst` generated from the final database (face, layer and position of every pin, the notch keep-out), and the generator failing on a database with known faults |

CI is `.ci/run`, which runs `make ci` on a clean checkout.

## Integration notes

- Layers: signals use M1 to M7. The supply grid uses M8 and M9 and, beyond the specification's
  layer split, narrow supply straps on M7 (0.16 um, every 3.2 um between the nets, 7% of M7's
  tracks over the rows). A grid on M8 and M9 alone read 12.7% static drop on VDD in a probe
  on R12's cells against the 3% target, because the SRAM stripes then reach the mesh only
  through one-cut stacks at the M9 crossings. The block's M7 is therefore not free for routing
  over the block at the top level.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; kit macros and clock gates only inside the wrappers |
| `macros/` | simulation models of the kit macros and clock gate |
| `tb/`, `model/` | the self-checking testbench, the reference model, the protocol models |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/`, `Makefile` | synthesis and the OpenROAD stages, one script each |
| `scripts/` | the project's own checks (floorplan and scan targets, SLVT share, scan shift, clock trees, views), the port and crossing slack report, the pin order's generator and the generator of the IR-drop feed points |
| `tests/cases/` | bad inputs on which each own check must fail |
| `signoff/` | the sign-off configurations of the base and the ECO revision, their shared settings, the specification's locked limits, the pending list |
| `eco/` | the ECO revision's RTL and bench changes as patches, and its make rules |
| `doc/` | plan, interface, integration notes, pin order (generated), ECO note, design review, protocol models |
| `runs/` | the runs table and a record of each run that decided something; `runs/signoff.csv` holds the signed-off run's main figures, written by `signoff run --record` |

## Open items

`signoff/pending` is empty. Open, in the order that matters:

- Placement misses its target: R45 placed at WNS -58.9 ps (TNS -4.08 ns) with ideal clocks,
  against about -42 ps. The tree read -47.4 ps, the route stage -39.6 ps after its repairs, and the
  repair rounds after routing brought setup to +8.4 ps. The tree's worst setup path runs from
  `cpl_data[120]` through a 197 ps hold buffer that the tree's hold repair inserted, into
  `u_reorder.intake_lower[10]`, clocked 77 ps before the mean.
- Hold margins are thin: the base keeps 0.9 ps at FF and 1.4 ps at SS, the revision 0.3 ps at SS
  (`scan_in[15]` into a scan input) and 0.9 ps at FF. Setup keeps 8.4 ps (8.3 ps on the revision).
  A change that moves timing needs the repair stage's last rounds again.
- The mean arrival of `axi_clk` lies 31.4 ps after `clk`'s at SS, so `aclk` may lag `clk` at the
  pins by at most 18.6 ps (R32 allowed 49.5 ps); the integration notes give the budget.
- The tree stage's port-register balance failed on R44's first tree (registers 250 ps late, hold
  -177 ps at the tree) because a split gate's cluster took registers up to 130 um apart; clusters
  wider than 80 um are now cut again, and the stage stops when port registers end more than 60 ps
  off the mean. This was tried on one placement only (R44, repeated by R45).
- `make signoff` takes about seven hours on this machine at 12 threads: synthesis 104 s,
  floorplan 24 s, grid 130 s, placement 1,474 s, tree 1,798 s, route stage 6,841 s, first repair
  round 4,266 s (3,157 s of it the reroute), second round 3,313 s, swaps-only round 349 s, slew
  stage 287 s, finish 284 s (R45), then the sign-off runs: the base's took 6,973 s at `-j 3`
  beside the revision's ECO stage and sign-off; made again side by side at `-j 8` and `-j 6` on
  the same databases, they took 3,374 s and 4,234 s.
- `make port-report` and `port-report-bad` need a routed database and a sign-off run, so CI does
  not run them; `port-report-bad` was run by hand on R45.
- The bench's bank preference check was added after R45's sign-off. Of two pass-2 beats two edges
  apart, the second fails when it comes from the bank of the first while an outbound head of
  another bank was ready, as the architecture's pop rule forbids. It passes every bench run of both
  revisions on the RTL and fails the `queues` run of the reorder unit with its last-pop bank
  lagging one pop (`make bench-bad`), a fault that passed every earlier test. The sign-off gatesim
  on R45's netlists ran with the bench before it, and R45's databases were not on this machine to
  run it again. It counts only outbound heads, because an inbound head also needs room in its
  sequence bank, which the ports do not show, and judges only beats with the output ready, no
  table access of pass 2 and no pass-1 beat in the 12 edges before; `latency`, `workload`,
  `reasons` and `sa_rewrite` give it nothing to judge.
- `random` fails on seed 19 (a probe of seeds 2 to 19, two passes each, on the RTL of 6eb06c9;
  the other 17 pass), with and without the bank preference check: two outer-header mismatches
  after two `OUTER` writes 19 cycles apart. Two beats whose completions were taken before the first
  write carried the value from before that write, 7 and 8 cycles after its response, when the
  second write had begun. The bench lets a beat whose completion came before a write's response
  carry the old value, but it keeps the old value of the latest write only, so it expected the
  first write's value. This reads as a limit of the bench, not of the RTL; the bench is not mended.
- The two `random` bench runs are one run of two passes (seeds 1 and 2), because sign-off takes
  at most twelve bench runs.
- The bench's pass-1 latency check infers the cause of each held frame from the ports, with fixed
  windows and thresholds, so a hold that coincides with back-pressure, nearly exhausted tags or a
  shared sequence bank is excused. Held frames while no packet is in pass 1 are counted but never
  fail (87 in `rst_min`, one in `reasons`).
- The 1.15 times wire RC applies from global route on. Placement and the tree estimate at the
  platform's RC, because at 1.15 the tree's port-register balance failed (R39); the cause inside
  the balance is not known.
- R38's same-cycle ECO structure (the top detected in each source word) was judged before routing
  only; its 160 new loads slowed the base's merge paths by up to 22 ps, and it was not routed.

Notes:

- The repair rounds merge the placement estimate of each edited net into the extraction
  (`flow/spef_merge.py`), because a `read_spef` leaves every net that its SPEF lacks with no
  parasitics at all (`runs/r31_exact_round.rst`). The fourth round first swaps LVT cells on failing
  paths to their SLVT twins, which keep outline, pins and wires, and judges them on the extraction.
- The repair and finish stages read the SDC after the extraction, so that the port delays count
  from the register that `at_mean_arrival` picks on the final parasitics.
- The finish stage removes grid V7 arrays on the slivers where an M7 strap begins inside an M8
  strap, which the DRC deck flags (V7.AUX.1).
- The IR-drop feed points assume that the chip's bump lattice has a VDD bump at (9, 9) um from the
  block's origin; they are regenerated by `scripts/power_sources.tcl` by hand when W changes.
- Control mutants of the sign-off draw survive in the CSR unit (two of 20), and both stay listed
  as survivors. Mutant 93 changes only the order of a waiting AXI4-Lite read and write after an
  AXI reset, which the interface leaves free, so no test within the interface can catch it.
  Mutant 103 (`req_write` set while the AXI side is idle) is open: sign-off's prover did not
  decide it. A proof run outside the repository (SBY, abc pdr, 13 s; not committed, not in CI) showed on `ipse_csr` alone, in
  functional mode with both resets through their synchronizers, that the core never captures a
  request outside `AXI_WAIT`, where the mutant and the design agree; that no port sees the
  difference from there rests on reading the three uses of `req_write`. With `scan_mode` free
  and a core reset shorter than the interface's minimum, a simulation showed the mutant turning
  a repeated request into a write; the unmutated design repeats the request too in that case.
  The interface's order of a read and a write that arrive a few cycles apart is free in the
  bench but written only for the same cycle.
- Writing an SA's sequence word through tables 2 and 3 in turn gives an undefined word, because
  each pass keeps its own forward register. After a context write that changes the SA's direction,
  the word stays undefined until software writes it through the table of the new direction, which
  it must do before the first packet in that direction. The interface note says so.

The design has one level, so there is no flat-timing script across a hierarchy.
