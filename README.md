# Hadar-IPSE

Hadar-IPSE is one slice of the IPsec loop engine of a security gateway switch. Every ESP packet
crosses it twice. Pass 1 looks up the policy and the SA of a 512-bit header beat, assigns the
outbound sequence number or runs the inbound replay pre-check, and sends a 256-bit descriptor to
the AES-GCM cluster. Pass 2 takes the cluster's completions in any order, restores per-SA order,
updates the replay window, builds the tunnel IPv4 and ESP headers and sends the beat on to
forwarding. The block is one flat ASAP7 level, `ipse`, at 1.2 GHz, with 17 SRAM macros.

![Routed layout](runs/images/r18_route.png)

The picture is the routed database of run R18, drawn from its GDS: signal metal M1 to M7 over the
L-shaped core, with the cipher cluster's notch to the northeast. The three policy ways stand in one
row at the north face, the context and sequence banks surround the inner corner, and the counter
banks and the completion buffer sit along the south and east faces.

**This revision is not signed off.** The flow runs from RTL to GDS. R18 took the RTL of c5df1c2
through routing and a sign-off run without the function checks: routing, the kit's DRC deck, LVS,
static IR drop, equivalence with the synthesised netlist and with the RTL, structure, crossings and
power pass. Setup (-115.5 ps at SS), hold (-10.4 ps at FF, one scan input), the clock trees' port
skew and clock-pin slew, and signal slew are open. Since then RTL rounds 6 and 7 (3281fb7) have
shortened the worst placed paths (placed WNS -38.3 ps against -83.7, within the placement target),
and the clock-tree stage places the port registers near the mean arrival and buffers slow clock
pins. R25 took that RTL through the clock tree (-28.1 ps, hold +1.5 ps); it is not routed yet. `signoff/pending` lists each open item with its figure, and `runs/runs.rst` has a record
of each run.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock at sign-off, setup | slack 0 at SS, TT and FF | -115.5 ps at SS, 786 endpoints, TNS -22.1 ns | R18 (c5df1c2) |
| core clock at sign-off, hold | slack 0 at every corner | -10.4 ps at FF, 7 endpoints (from `scan_in[0]`) | R18 (c5df1c2) |
| core clock at placement | within about 5% (-42 ps) | WNS -38.3 ps, TNS -1.08 ns (ideal clocks, one placement) | R24 (3281fb7) |
| pass-1 throughput | 496 per 1,000 cycles | 499.4 | bench `workload`, RTL of 3281fb7 |
| pass-2 throughput | 496 per 1,000 cycles | 499.4 | bench `workload`, RTL of 3281fb7 |
| pass-1 latency | 9 cycles | 8 | bench `latency`, RTL of 3281fb7 |
| pass-2 latency | 7 cycles | 7 | bench `latency`, RTL of 3281fb7 |
| utilization at floorplan | 52% | 52.07% over the L (W 192.78 um) | R18 |
| cells | about 50,000 (ceiling 100,000) | 63,959 at synthesis (R18), 64,950 (RTL round 7) | R18, R24 |
| SLVT share | 28% of cells | 1.89% | R16 |
| skew between `clk` and `axi_clk` | within 50 ps | 4.7 ps at SS, 27.4 ps at FF (mean register arrivals) | R16 |
| port registers against the mean arrival | 5% of the period (41.65 ps, `axi_clk` 83.3 ps) | 81 ps at SS (`p0_meta`), `axi_clk` 89.6 ps; after the tree, on estimated wires, within 25 ps (R21) and up to 48 ps on five registers (R25) | R18, R21, R25 |
| clock-pin slew at TT | 60 ps | 148.7 ps worst, 52 pins over; none over 40 ps after the tree of R21 and of R25 (estimated) | R18, R21, R25 |
| signal slew at SS | 320 ps | 404 ps worst, 56 pins over | R18 |
| static IR drop | 3% per rail | VDD 1.77%, VSS 1.08% | R18 |
| DRC, LVS | clean | clean | R18 |
| scan | 16 chains, every chain shifts | 16 chains of 920 or 921 flops shift through the final netlist | R16 |
| power on the workload | reported | 138.4 mW | R18 |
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
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `eco`, `finish` | one flow stage each, with a checkpoint in `build/ipse/`; a stage reruns when the content of its inputs changes |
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

- Timing. On R18 setup fails by 115.5 ps at SS (786 endpoints), worst in the reorder unit's
  round-robin, and hold by 10.4 ps at FF on a scan input. RTL rounds 6 and 7 (3281fb7) place
  at -38.3 ps in one placement, within the placement target; the worst groups are the Q2 window
  check after the sequence-bank read and `bank_sel` into `fwd_cnt`, and groups have moved by
  tens of ps between placements of similar RTL. It is not yet routed, and RTL freeze is not
  declared.
- Clock trees. On R18 port registers reach 81 ps from the mean (41.65 ps allowed), the AXI reset
  synchronizer's hold flop 89.6 ps on `axi_clk` (83.3 ps allowed), and 52 clock pins exceed
  60 ps at TT. The clock-tree stage now moves the core clock's port registers onto buffers of
  their own and buffers clock pins over 45 ps at SS (R21: every `clk` port register within 25 ps,
  no pin over 40 ps at TT, on estimated wires); not yet routed. Taking the `axi_clk` port
  registers into the same pass (R22) did not converge and worsened hold, and was not kept.
- Signal slew after routing: 56 pins over 320 ps at SS (R18). The repair stage on the routed
  database (`make eco`) repaired setup to -48.1 ps, hold to +6.2 ps and slew to no miss on R18 with
  estimated edits, but its detailed route over the kept wires failed (1.78 million violations in
  the first pass, out of memory); it now routes the whole block again from the guides, which costs
  a full detailed route (its first pass on R18 matched the routing stage's) and has not yet
  finished a run.
- The grid puts narrow supply straps on M7 as well as M8 and M9 (7% of M7's tracks over the rows).
  A grid on M8 and M9 alone read 12.7% in a probe; the plan and the floorplan check say so.
- The IR-drop feed points assume that the chip's bump lattice has a VDD bump at (9, 9) um from the
  block's origin; they are regenerated by `scripts/power_sources.tcl` by hand when W changes. The
  committed points are those of W 192.78 um (R18); the current RTL gives a wider die.
- Control mutants of the sign-off draw survive in the CSR unit (two of 20). One changes only the
  order of a simultaneous AXI4-Lite read and write after an AXI reset, which the interface leaves
  free; for the other no difference at the ports was found by reading the logic, and the prover
  did not decide it.
- Writing an SA's sequence word through tables 2 and 3 in turn gives an undefined word, because
  each pass keeps its own forward register; the interface note says so.
- The whole sign-off run with `--record` (runs/signoff.csv) waits for a database that passes.

The design has one level, so there is no flat-timing script across a hierarchy.
