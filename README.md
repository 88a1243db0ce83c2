# Hadar-IPSE

Hadar-IPSE is one slice of the IPsec loop engine of a security gateway switch. Every ESP packet
crosses it twice. Pass 1 looks up the policy and the SA of a 512-bit header beat, assigns the
outbound sequence number or runs the inbound replay pre-check, and sends a 256-bit descriptor to
the AES-GCM cluster. Pass 2 takes the cluster's completions in any order, restores per-SA order,
updates the replay window, builds the tunnel IPv4 and ESP headers and sends the beat on to
forwarding. The block is one flat ASAP7 level, `ipse`, at 1.2 GHz, with 17 SRAM macros.

![Routed layout](runs/images/r29_route.png)

The picture is the routed database of run R29, drawn from its GDS: signal metal M1 to M7 over the
L-shaped core, with the cipher cluster's notch to the northeast. The three policy ways stand in one
row at the north face, the context and sequence banks surround the inner corner, and the counter
banks and the completion buffer sit along the south and east faces.

**This revision is not signed off.** The flow runs from RTL to GDS. The RTL is frozen as of
3281fb7 (tag `rtl-freeze`; the plan's floorplan section gives the outline of record). R25 took
that RTL through routing; R26 and R27 are the repair stage's first two rounds on it (each routing
the whole block again), R28 its last round on R27 and R29 that round again on R28, both keeping
the routed wires. Each detailed route since R26 has left one spacing violation at a pin on the
notch's west edge, so the finish stage ran by hand. Sign-off on R29 (timing, logic, layout,
decks and gatesim groups) passed hold at every corner, signal slew, capacitance and fanout, size,
structure, placement, grid, crossings, equivalence with the synthesised netlist, macros,
parasitics, corners, sdc, constraints and exceptions, RTL, power, IR drop, LVS, the DRC deck and
the bench on the final netlist (gatesim, 24 of 24).
Setup at SS (-59.2 ps on R29, -49.5 ps on R28), the core clock's port registers at TT and FF, four
clock pins' slew at TT and the one routing violation are open. `signoff/pending` lists each open
item with its figure, and `runs/runs.rst` has a record of each run.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock at sign-off, setup | slack 0 at SS, TT and FF | -59.2 ps at SS, 388 endpoints, TNS -6.20 ns (`rx_data[334]` into the policy store entries, behind two slow-load buffers on one long wire); TT and FF pass; `fwd_data` outputs pass (R28: -49.5 ps, 464 endpoints, TNS -7.31 ns, the CSR's table-write enables into the byte clock gates and `fwd_ready` into `fwd_meta`; R27: -66.0 ps) | R29 |
| core clock at sign-off, hold | slack 0 at every corner | +10.1 ps at FF, +10.2 ps at SS, +15.9 ps at TT, in both modes (R27: -5.5 ps at FF) | R29 |
| core clock at placement | within about 5% (-42 ps) | WNS -38.3 ps, TNS -1.08 ns (ideal clocks, one placement) | R24 (3281fb7) |
| pass-1 throughput | 496 per 1,000 cycles | 499.4 | bench `workload`, RTL of 3281fb7 |
| pass-2 throughput | 496 per 1,000 cycles | 499.4 | bench `workload`, RTL of 3281fb7 |
| pass-1 latency | 9 cycles | 8 | bench `latency`, RTL of 3281fb7 |
| pass-2 latency | 7 cycles | 7 | bench `latency`, RTL of 3281fb7 |
| utilization at floorplan | 52% | 51.99% over the L (W 193.32 um) | R25 |
| cells | about 50,000 (ceiling 100,000) | 64,933 at synthesis (sign-off count) | R25 |
| SLVT share | 28% of cells | 2.62% (2,204 of 84,093 cells) | R29 |
| skew between `clk` and `axi_clk` | within 50 ps | 0.3 ps at SS, 27.1 ps at FF (mean register arrivals, sign-off parasitics) | R29 |
| port registers against the mean arrival | 5% of the period (41.65 ps, `axi_clk` 83.3 ps) | `clk` 45.8 ps at TT and 51.3 ps at FF, 52 of 3,202 over, `fwd_data` late; SS within (R27: 105.4 ps at SS; R25 before the repair stage: 44.2 ps); `axi_clk` within | R29 |
| clock-pin slew at TT | 60 ps | 69.5 ps on 4 pins (`fwd_data`, on a clock gate that drives them directly; R27: 78.2 ps) | R29 |
| signal slew at SS | 320 ps | every pin within its limit at every corner (R27: 331.3 ps, 9 pins over) | R28, R29 |
| static IR drop | 3% per rail | VDD 1.82%, VSS 1.085% | R29 |
| DRC, LVS | clean | clean (the DRC deck in 3,243 s at -j 3) | R29 |
| scan | 16 chains, every chain shifts | 16 chains of 941 or 942 flops (one lockup latch) shift through the final netlist | R29 |
| power on the workload | reported | 139.0 mW (115.8 mW of it the SRAM macros); cell area 12,974 um2, 84,093 placed cells | R29 |
| final netlist on the bench | every bench run passes | 24 of 24 items, on the synthesised and the final netlist | R29 (sign-off gatesim) |
| coverage | 90% lines and branches | 99.53% lines, 99.01% branches | sign-off function checks, RTL of 3281fb7 |
| mutants | 85% of 30, 70% of 20 | 30 of 30, 18 of 20 | sign-off function checks, RTL of 3281fb7 |

Figures name the run that made them; `runs/runs.rst` gives each run's commit.

## Use

The tools are those installed on the machine: Yosys (with read_slang), OpenROAD, Verilator,
Icarus Verilog, KLayout, Rumur (for `make model`) and the sign-off command `signoff`, which is the
project's sign-off: only its `SIGNOFF PASS` counts. The ASAP7 platform is read where it lies under
`$FLOW_HOME/platforms/asap7`. `build/` is a working folder; every result is rebuilt from the
committed files.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off checks lock, design, bench, coverage and mutants; the flow through global placement with its stage checks; the floorplan and scan check; the early sign-off on the placed database; the scan shift through every chain of the placed database; every own check on its bad input |
| `make bench` | every testbench run of `design.json` in Verilator |
| `make xcheck` | the four-state check of the control outputs after reset (Icarus) |
| `make model` | the two protocol models (Rumur), outside CI |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`, `eco2`, `eco3`, `eco4`, `eco5`, `finish` | one flow stage each, with a checkpoint in `build/ipse/`; a stage reruns when the content of its inputs changes; `eco` to `eco5` are the rounds of the repair stage on the routed database (the first two route the whole block again, the rest keep the wires; each extracts its input in a session of its own; `eco4` makes the Vt swaps that keep every wire first and judges them on the extraction, and fails on any route violation; `eco5` makes those swaps again on `eco4`'s routed output, with no routing) |
| `make signoff` | the whole flow, `signoff run signoff/ipse.toml`, then the own checks (`make own-checks`: four-state check, scan shift, SLVT share, floorplan and pin targets on the final database, clock skew between the domains) |
| `make views` | the hand-off views from the final database: Liberty and SPEF per corner, abstract LEF, SDC; `make finish` writes the GDS, DEF and netlist |

CI is `.ci/run`, which runs `make ci` on a clean checkout.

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
| `signoff/` | the sign-off configuration, the specification's locked limits, the pending list |
| `doc/` | plan, interface, design review, protocol models |
| `runs/` | the runs table and a record of each run that decided something |

## Open items

`signoff/pending` lists every sign-off item that is not met, with its figure. The main ones:

- Timing. On R29 setup fails by 59.2 ps at SS (388 endpoints, TNS -6.20 ns); TT, FF, hold at
  every corner and the `fwd_data` outputs pass. The worst path runs from `rx_data[334]` over one
  long wire into the four policy store entries: the last round's slow-load split put a buffer at
  the far end of that wire, twice (R28 and R29), which keeps the wire and adds a stage; the split
  now skips single loads. Next come `fwd_ready` into the `fwd_meta` registers (-50.2 ps; the
  forward-data registers lie up to 290 um from their ports) and the CSR's table-write enables
  into the byte clock gates (-48.0 ps in the finish stage's report; the table registers sit
  behind the table clock gate, and the byte gates' checks take that skew). R28 read -49.5 ps
  there (464 endpoints, TNS -7.31 ns). The
  last round keeps the routed wires now, so its estimate is exact on the nets that it does not
  touch, but it estimates the nets that it edits from placement, and those came out slower when
  routed: R29's round estimated -1.5 ps and sign-off read -59.2 ps. The placement estimate's
  wire RC should be fitted to the extraction of the kept nets before the repair, and the
  forward-data registers placed by their ports.
- Routing: every detailed route since R26 has left one spacing violation between a `desc_data`
  net and the notch's obstruction at the pins on the notch's west edge: M2 for `desc_data[243]`
  in R26 and R27, and, once an M2 blockage ran along that edge (R28), an M4 line end of
  `desc_data[241]` 43 nm from the edge in R28 and R29 (0.72 um apart). The keep-out now covers
  M3 as well, so that the pins there take their wires on M4 from the west; put over R29's kept
  wires by a reroute of that net (R30, `flow/reroute.tcl`), it lay over other nets' M3 wires (40
  shorts in the first pass, 38 violations left when the run was stopped), so it needs a route
  that starts with it, as the routing stage's now does. Each time the check failed and the
  finish stage ran by hand.
- Kept-wire detailed route: until R28 a route that kept the wires counted millions of
  violations on untouched nets. The cause was the extraction in the same session (a probe on
  R27's database: 189 violations at 30% of the first pass without it, 1,855,506 with it); the
  repair stage now extracts in a session of its own, and R28's and R29's routes kept 85,000 nets'
  wires and ended with one violation each (52 and 43 minutes). `make` still routes the whole
  block in the first two rounds; with the kept-wire route working, they could keep the wires too.
- Clock trees. On R29 the core clock's port registers reach 45.8 ps from the mean at TT and 51.3 ps at FF (52 of 3,202 over the 41.65 ps limit; SS is within it), the late ones forward-data registers, and four forward-data clock pins 69.5 ps of slew at TT (limit 60). The last round put the register clock pins back on their
  routing-stage drivers (96 of the 129 pins that the earlier rounds' clock edits had moved; 33
  had lost their driver) and swapped the clock cells above late port registers to SLVT; the
  earliest port registers (`p0_meta`, -38 ps at SS) hang under the same upper levels, so those
  stay. The slow clock pins hang on a forward-data clock gate (`ICGx1`) that drives them
  directly, 16 um away; a larger gate there needs a kept-wire round. The clock edits of the first
  two rounds are off (`ECO_CLOCK_EDITS=1` brings them back). The `axi_clk` port registers pass.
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
- Control mutants of the sign-off draw survive in the CSR unit (two of 20). One changes only the
  order of a simultaneous AXI4-Lite read and write after an AXI reset, which the interface leaves
  free; for the other no difference at the ports was found by reading the logic, and the prover
  did not decide it.
- Writing an SA's sequence word through tables 2 and 3 in turn gives an undefined word, because
  each pass keeps its own forward register; the interface note says so.
- The whole sign-off run with `--record` (runs/signoff.csv) waits for a database that passes.

The design has one level, so there is no flat-timing script across a hierarchy.
