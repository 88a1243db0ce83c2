# Hadar-IPSE

Hadar-IPSE is one slice of the IPsec loop engine of a security gateway switch. Every ESP packet
crosses it twice. Pass 1 looks up the policy and the SA of a 512-bit header beat, assigns the
outbound sequence number or runs the inbound replay pre-check, and sends a 256-bit descriptor to
the AES-GCM cluster. Pass 2 takes the cluster's completions in any order, restores per-SA order,
updates the replay window, builds the tunnel IPv4 and ESP headers and sends the beat on to
forwarding. The block is one flat ASAP7 level, `ipse`, at 1.2 GHz, with 17 SRAM macros.

<img src="runs/images/r32_route.png" width="240" alt="Routed layout of R32">

The picture is the routed database of run R32, drawn from its GDS: signal metal M1 to M7 over the
L-shaped core, with the cipher cluster's notch to the northeast. The three policy ways stand in one
row at the north face, the context and sequence banks surround the inner corner, and the counter
banks and the completion buffer sit along the south and east faces.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock at sign-off, setup | slack 0 at SS, TT and FF | +0.7 ps at SS (`u_reorder.tbl_done` into the table-write data), +78.4 ps at TT, +117.4 ps at FF; outputs +30.4 ps at SS (R31: -12.8 ps on 7 endpoints; R29: -59.2 ps on 388) | R32 |
| core clock at sign-off, hold | slack 0 at every corner | +4.2 ps at FF, +9.9 ps at SS, +15.6 ps at TT, in both modes | R32 |
| core clock at placement | within about 5% (-42 ps) | WNS -38.3 ps, TNS -1.08 ns (ideal clocks, one placement) | R24 (3281fb7) |
| pass-1 throughput | 496 per 1,000 cycles | 499.1 (500.0 with 15 to 50% bypass packets in a tunnel) | bench `workload` and `bypass_mix`, RTL of 6eb06c9 |
| pass-2 throughput | 496 per 1,000 cycles | 499.1 | bench `workload`, RTL of 6eb06c9 |
| pass-1 latency | 9 cycles | 8, with exception beats meeting pass-2 beats | bench `latency` and `bypass_mix`, RTL of 6eb06c9 |
| pass-2 latency | 7 cycles | 7 | bench `latency`, RTL of 6eb06c9 |
| utilization at floorplan | 52% | 51.99% over the L (W 193.32 um) | R25 |
| cells | about 50,000 (ceiling 100,000); the plan corrected the size to 58,000 at the first synthesis | 64,933 at synthesis (sign-off count). The RTL timing rounds moved it from 60,675 (R09) to 66,654 (R12) and back to 63,976 (R18, rounds 4 and 5) and 64,933 (R25, round 7) | R25 |
| layers | M1 to M7 for signal, M8 and M9 for power | signal on M1 to M7; power on M8 and M9 and on narrow M7 straps (7% of M7's tracks over the rows), because a grid on M8 and M9 alone read 12.7% static drop on VDD in a probe | R32 |
| SLVT share | 28% of cells | 4.63% (3,899 of 84,141 cells) | R32 |
| skew between `clk` and `axi_clk` | not a specification figure; own limit 50 ps (the AXI4-Lite setup uncertainty), and the crossings allow `aclk` 10.3 ps early to 49.5 ps late at the pins (`doc/integration.rst`) | -0.5 ps at SS, 27.0 ps at FF (mean register arrivals, sign-off parasitics) | R32 |
| port registers against the mean arrival | 5% of the period (41.65 ps, `axi_clk` 83.3 ps) | `clk` 38.1 ps at SS (`p0_meta`, early), 33.1 ps at TT, 38.9 ps at FF (`fwd_data[200]`, late), all 3,202 within (R29: 51.3 ps at FF, 52 over); `axi_clk` 8.1 ps at most | R32 |
| clock-pin slew at TT | 60 ps | 55.4 ps, every pin within (R29: 69.5 ps on 4 pins behind a forward-data clock gate, now ICGx3) | R32 |
| signal slew at SS | 320 ps | every pin within its limit at every corner | R32 |
| static IR drop | 3% per rail | VDD 1.82%, VSS 1.085% | R32 |
| DRC, LVS | clean | the DRC deck clean (258 rules), LVS clean, routing check 0 violations | R32 |
| scan | 16 chains, every chain shifts | 16 chains of 941 or 942 flops (one lockup latch) shift through the final netlist | R32 |
| power on the workload | reported | 139.1 mW (115.8 mW of it the SRAM macros); cell area 12,982 um2, 84,141 placed cells | R32 |
| final netlist on the bench | every bench run passes | 24 of 24 items, on the synthesised and the final netlist | R32 (sign-off gatesim) |
| coverage | 90% lines and branches | 99.54% lines, 99.03% branches | sign-off's function checks at b200e44, RTL of 6eb06c9 |
| mutants | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 | sign-off's function checks at b200e44, RTL of 6eb06c9 |
| ECO size | at most 250 instances added or moved | 38 added, 0 moved, 0 resized | R40 (sign-off goals) |
| ECO setup and hold | slack 0 at every corner | setup +0.6 ps, hold +4.6 ps (sign-off) | R40 |
| ECO function checks | as the base | design, bench 16 of 16, coverage, mutants, gatesim 24 of 24, equivalence with the patched RTL | R40's sign-off run |
Figures name the run that made them. The layout figures (R24 to R40) are on the RTL of 3281fb7,
before the pass-1 hold was mended; R24 and R25 ran the flow of that commit, R32 was recorded at
bf0f2b3 and R40 at f9ce06f, and `runs/runs.rst` gives each run's flow. The bench, coverage and
mutant figures are on the RTL of 6eb06c9.

## Signed off and open

The RTL is that of 6eb06c9. It differs from the RTL of 3281fb7 (tag `rtl-freeze`, which a fresh
clone may not carry) only in the pass-1 hold: the exception buffer is judged by its count after
the deciding edge, with the beat taken at that edge, so pass 1 no longer holds frames while both
outputs are ready. On the RTL of 3281fb7 a tunnel with bypass packets mixed in read 442.5 to 493.0
packets per 1,000 cycles and descriptors up to 12 cycles late (bench `bypass_mix`). R32 and R40
signed off that earlier RTL, so **neither revision of the current RTL is signed off yet**. R45
(`runs/r45_clean_make_signoff.rst`) is `make signoff` from synthesis on this RTL: every stage
to the finish ran (after the last repair round, extracted: +8.4 ps of setup at SS, +1.2 ps of
hold at FF, no route violation). The base's sign-off run had passed every check that had ended
(slack 42 of 42 items among them) and the revision's ECO stage was routing when this was
written; neither run has printed its verdict.
What follows describes the earlier sign-offs.

**Base, `ipse`, RTL of 3281fb7: signed off on R32.** `signoff run signoff/ipse.toml
--record` on R32's database printed `SIGNOFF PASS ipse: 28 passed` (frozen, antenna, rebuilt,
levels, faults and record not applicable; the run wrote `runs/signoff.csv`). R32 came from R25's
route through repair rounds run partly by hand and twice (R26 to R32), with setup at SS 0.7 ps
and hold at FF 4.2 ps to spare. The committed flow has since been cut to one whole-block route,
with setup repaired at global route and two repair rounds that keep their wires, so `make` builds
a database that no run has signed off yet. No `make signoff` from a clean checkout has run to the
end (open items below).

**ECO revision, `ipse_eco`, RTL of 3281fb7: signed off on R40, built on R32.** The second customer's revision
sends an outbound packet of an SA without extended sequence numbers whose counter is at 2^32 - 1
to the exception path with reason code 10 (`SEQ_OVERFLOW`), and holds the counter. It is built as
an ECO on the base's final database (`doc/eco.rst`): the RTL and bench changes are patches in
`eco/`, and `flow/seq_overflow.tcl` adds the change as new cells with no old cell moved and the
clock tree kept. P5 registers the stop, and the next even slot skips the write-back, clears the
forward entry and withholds the forward hit and the tag. `signoff run signoff/ipse_eco.toml
--record` on R40's database printed `SIGNOFF PASS ipse_eco: 29 passed; not applicable: antenna,
rebuilt, levels, faults, record`, with frozen against R32, equivalence with the patched RTL, the
final netlist on the bench, DRC and LVS among the passes. 38 cells were added, none moved or
resized; sign-off reads 0.6 ps of setup and 4.6 ps of hold. Two structures were tried before it:
R33 to R36 decided in P5 and missed setup by 22 to 76 ps, and R38 detected the counter's top in
each bank word before the merge and slowed the merge by up to 22 ps
(`runs/r37_registered_stop.rst`).

No release has been named: release 1.0 waits for a clean `make signoff` that passes on both
revisions.

## Use

The tools are those installed on the machine: Yosys (with read_slang), OpenROAD, Verilator,
Icarus Verilog, KLayout, Rumur (for `make model`) and the sign-off command `signoff`, which is the
project's sign-off: only its `SIGNOFF PASS` counts. The ASAP7 platform is read where it lies under
`$FLOW_HOME/platforms/asap7`. `build/` is a working folder; every result is rebuilt from the
committed files.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off checks lock, design, bench, coverage and mutants on both revisions; the flow through global placement with its stage checks; the floorplan and scan check; the early sign-off on the placed database; the scan shift through every chain of the placed database; every own check on its bad input |
| `make bench` | every testbench run of `design.json` in Verilator |
| `make xcheck` | the four-state check of the control outputs after reset (Icarus) |
| `make model` | the two protocol models (Rumur), outside CI |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`, `eco4`, `eco5`, `slew`, `finish` | one flow stage each, with a checkpoint in `build/ipse/`; a stage reruns when the content of its inputs changes, and each stage's wall time goes to `build/ipse/logs/stage_times.txt`. `route` is the only whole-block route and starts its detailed route only when the global-route estimate is within 60 ps of setup and 10 ps of hold. `eco` and `eco4` are the repair stage's rounds on the routed database: both keep every wire that their edits leave alone and extract their input in a session of their own; `eco4` makes the Vt swaps that keep every wire first, judges them on the extraction, and fails on any route violation; `eco5` makes those swaps again on `eco4`'s routed output, with no routing; `slew` swaps the drivers of pins still over the slew limit to SLVT, keeping every wire |
| `make signoff` | the whole flow of both revisions, `signoff run` on `signoff/ipse.toml` and `signoff/ipse_eco.toml` side by side, then the own checks of both (`make own-checks`: four-state check, scan shift, SLVT share, floorplan and pin targets on the final database, clock skew between the domains; `make eco-own-checks` the same on the revision); `make signoff SIGNOFF_ARGS=--record` also writes both runs' figures to `runs/signoff.csv` |
| `make eco-src`, `eco-synth`, `eco-seq`, `eco-finish` | the ECO revision: the patches of `eco/` applied to a copy in `build/eco/src`, its synthesis, the ECO stage on `build/ipse/6_final.odb` and its finish in `build/ipse_eco/`; `make signoff` runs them, `signoff/ipse_eco.toml` and the own checks on the revision (`make eco-own-checks`) |
| `make views`, `make eco-views` | the hand-off views of each revision from its final database, in `build/ipse/views/` and `build/ipse_eco/views/`: GDS (a link to the finish stage's), abstract LEF with the supply pins on M8 and M9, Liberty at SS, TT and FF (functional mode), the netlist with and without the physical-only cells, one SPEF (the kit has one set of extraction rules), the SDC of each mode |
| `make views-check`, `make eco-views-check`, `make views-check-bad` | the views read once in a fresh OpenROAD: pins of netlist, LEF and Liberty against each other, the LEF's size, and the Liberty's port arcs against flat timing of the netlist and SPEF; `views-check-bad` shows the check failing on a broken LEF and a missing Liberty |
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
| `scripts/` | the project's own checks (floorplan and scan targets, SLVT share, scan shift, clock trees) and the generator of the IR-drop feed points |
| `tests/cases/` | bad inputs on which each own check must fail |
| `signoff/` | the sign-off configurations of the base and the ECO revision, their shared settings, the specification's locked limits, the pending list |
| `eco/` | the ECO revision's RTL and bench changes as patches, and its make rules |
| `doc/` | plan, interface, integration notes, pin order (generated), ECO note, design review, protocol models |
| `runs/` | the runs table and a record of each run that decided something; `runs/signoff.csv` holds the signed-off run's main figures, written by `signoff run --record` |

## Open items

`signoff/pending` is empty. Open, in the order that matters:

- Both sign-off runs of R45 (`runs/r45_clean_make_signoff.rst`, `make signoff` from synthesis
  on the RTL of 6eb06c9) had not ended when this was written; the ECO stage first stopped on
  the rebuilt base (the take's gate had two inputs from `p5_sa_invalid`) and was mended and
  started again by hand. Its stages repeat R44's to the
  first repair round; after the second round's route the extraction read +8.4 ps of setup at SS
  and +1.2 ps of hold at FF with no route violation, and the new slew stage swapped the one
  driver left over the slew limit (324.7 ps against 320 ps) to SLVT. The tree's worst setup path
  (-47.4 ps, 19 ps worse than R41's tree) runs from `cpl_data[120]` through a 197 ps hold buffer
  that the tree's hold repair inserted into a flop clocked 77 ps before the mean.
- The tree stage's port-register balance failed on R44's first tree (registers 250 ps late, hold
  -177 ps at the tree) because a split gate's cluster took registers up to 130 um apart; clusters
  wider than 80 um are now cut again, and the stage stops when port registers end more than 60 ps
  off the mean. This was tried on one placement only.
- Stage times on R45: synthesis 104 s, floorplan 24 s, grid 130 s, placement 1,474 s, tree
  1,798 s, route stage 6,841 s, first repair round 4,266 s (3,157 s of it the reroute), second
  round 3,313 s, swaps-only round 349 s, slew stage 287 s: 5 hours 10 minutes from synthesis to
  the finish stage, before the two sign-off runs.
- The reset synchronizers' test-mode bypass gates read up to 995 ps of slew at the route
  stage's global route against the 320 ps limit; the first repair round brought them within it
  (R45).
- The bench now runs 61,189 cycles against the 52,997 that `runs/signoff.csv` holds from R32, so
  sign-off's `record` comparison is expected to fail until both revisions are signed off and
  recorded again. The two `random` runs are one run of two passes (seeds 1 and 2), because
  sign-off takes at most twelve bench runs.
- The bench's pass-1 latency check infers the cause of each held frame from the ports, with fixed
  windows and thresholds, so a hold that coincides with back-pressure, nearly exhausted tags or a
  shared sequence bank is excused. Held frames while no packet is in pass 1 are counted but never
  fail (87 in `rst_min`, one in `reasons`).
- The 1.15 times wire RC applies from global route on. Placement and the tree estimate at the
  platform's RC, because at 1.15 the tree's port-register balance failed (R39); the cause inside
  the balance is not known.
- The base keeps only 0.7 ps of setup (R32). No margin was added where it is cheap.
- The ECO revision rests on R32, which is not what `make` builds today; `make signoff` applies the
  same stage to the rebuilt base, where the stage's own pre-route check decides whether it routes.
- R38's same-cycle structure (the top detected in each source word) was judged before routing
  only; its 160 new loads slowed the base's merge paths by up to 22 ps, and it was not routed.

Notes:

- Setup at SS passes by 0.7 ps and hold at FF by 4.2 ps, so a change that moves timing needs the
  repair stage's last rounds again. The CSR's table registers into the byte clock gates' enables
  and the table-write data bits are the closest setup paths.
- What closed R29's misses (the R31 record): until R30 the repair rounds estimated every net
  and then read a SPEF without the edited nets, and a `read_spef` leaves every net that its
  SPEF lacks with no parasitics at all, so each edited net counted no wire (R29: -1.5 ps
  estimated, -59.2 ps signed). The rounds now merge the estimate into the extraction
  (`flow/spef_merge.py`). The fourth round first swaps LVT cells on failing paths to their SLVT
  twins, which keep outline, pins and wires, and judges them on the extraction (R29's
  database: -59.4 to -37.3 ps); its setup repair then went to +0.3 ps estimated at 1.15 times
  the platform's wire RC, and the route read -12.8 ps. The forward-data clock gate that drove
  four clock pins directly is ICGx3 now, which also brought its 52 late port registers within
  the limit; the route cleared the 37 nets with M2 or M3 wires in the notch keep-out and ended
  with no violation. The swaps-only round then swapped two clock cells above the CSR's table
  clock gate, checking every port register below them (+0.7 ps).
- Port delays: the SDC's port delays count from the register that `at_mean_arrival` picks when
  the SDC is read; the repair and finish stages read it before the extraction until R28, which
  put input paths 19 ps short in the finish stage's report (-64.9 ps against sign-off's -45.7 ps
  on `fwd_meta[57]`). Both read it after the extraction now; on R29 the finish stage's report
  (-59.4 ps) is within 0.2 ps of sign-off.
- The DRC deck flagged one grid V7 array on a 32 nm overlap where an M7 strap begins inside an M8
  strap (V7.AUX.1) on R25; the finish stage now removes such slivers, and R26's GDS passes the deck.
- The grid puts narrow supply straps on M7 as well as M8 and M9 (7% of M7's tracks over the rows).
  A grid on M8 and M9 alone read 12.7% in a probe; the plan and the floorplan check say so.
- The IR-drop feed points assume that the chip's bump lattice has a VDD bump at (9, 9) um from the
  block's origin; they are regenerated by `scripts/power_sources.tcl` by hand when W changes.
  Regenerated from R25's grid (W 193.32 um), they equal the committed points of W 192.78 um.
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
