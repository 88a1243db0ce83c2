# Hadar-IPSE

Hadar-IPSE is one slice of the IPsec loop engine of a security gateway switch. Every ESP packet
crosses it twice. Pass 1 looks up the policy and the SA of a 512-bit header beat, assigns the
outbound sequence number or runs the inbound replay pre-check, and sends a 256-bit descriptor to
the AES-GCM cluster. Pass 2 takes the cluster's completions in any order, restores per-SA order,
updates the replay window, builds the tunnel IPv4 and ESP headers and sends the beat on to
forwarding. The block is one flat ASAP7 level, `ipse`, at 1.2 GHz, with 17 SRAM macros.

![Placed layout](doc/images/layout.png)

The picture is the placed database of run R09: the L-shaped core with the cipher cluster's notch to
the northeast, macros in grey and cells coloured by unit (policy blue, SA orange, banks green,
reorder red, outer purple, CSR cyan; cells that synthesis renamed in grey). The policy ways stand in
one row at the north face and the context and sequence banks surround the inner corner.

**This revision is not signed off.** The flow runs through global placement with its stage checks.
On the netlist of R08 the clock-tree stage stopped in hold repair at the resizer's buffer limit; on
the earlier floorplan (R05, R06) the tree stage passed and global routing converged, but detailed
routing had not finished when this revision was committed, so there is no GDS and no whole sign-off
run. Timing at placement is not yet within 5% of the period, and the
clock tree leaves too much skew. `signoff/pending` lists every open item with its figure, and
`runs/runs.rst` has a record of each run.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 0.833 ns | WNS -246 ps, TNS -8.6 ns at placement (ideal clocks) | R09 |
| core clock after the clock tree | 0.833 ns, hold met | setup -228 ps, hold -72.9 ps after 13,331 hold buffers (R05); hold repair stopped at the buffer limit on R08 | R05, R08 |
| pass-1 throughput | 496 per 1,000 cycles | 499.4 | bench `workload`, RTL of e4aa7ba |
| pass-2 throughput | 496 per 1,000 cycles | 499.4 | bench `workload`, RTL of e4aa7ba |
| pass-1 latency | 9 cycles | 8 | bench `latency` |
| pass-2 latency | 7 cycles | 7 | bench `latency` |
| utilization at floorplan | 52% | 52.07% over the L (W 191.16 um) | R08, R09 |
| cells | about 50,000 (ceiling 100,000) | 60,675 at synthesis | R08 |
| SLVT share | 28% of cells | 2.22% of 89,654 cells after the clock tree | R05 |
| skew between `clk` and `axi_clk` | balanced trees | -4.2 ps at SS, 38.3 ps at FF (mean arrivals) | R05 |
| scan | 16 chains, every chain shifts | 16 chains of 918 or 919 flops pass the shift simulation | R05 |
| hold at FF, IR drop, DRC, LVS | see the specification | not run: no routed database yet | |
| coverage | 90% lines and branches | 99.43% lines, 98.82% branches | sign-off function checks, RTL of e4aa7ba |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | sign-off function checks, RTL of e4aa7ba |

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
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `finish` | one flow stage each, with a checkpoint in `build/ipse/`; a stage reruns when the content of its inputs changes |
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

- Timing. The sequence read paths of both passes fail by up to 246 ps at placement: the SRAM's
  240 ps clock to output with its derate, then the bank merge and the replay check or sequence
  increment. This needs an RTL change that has not been made (R08, R09).
- Clock tree. After the tree the clk registers spread over about 200 ps and hold repair needs over
  13,000 buffers (R05). On the R08 netlist hold repair stopped at the resizer's buffer limit after
  14,950 buffers. The tree around the 414 clock gates must be rebuilt first.
- Routing. Global routing converges with a tenth of each layer held back; detailed routing of R06
  came down to 78 violations after six iterations and was stopped in the seventh when this revision
  was committed, so GDS, DRC, LVS, IR drop, power and the whole sign-off run are still to come.
- RTL freeze is not declared, because the timing above still calls for RTL changes.
- Mutants 92 and 101 of the sign-off draw survive. 92 changes only the order of a simultaneous
  AXI4-Lite read and write after an AXI reset, which the interface leaves free; for 101 no
  difference at the ports was found by reading the logic, and the prover did not decide it.
- Writing an SA's sequence word through tables 2 and 3 in turn gives an undefined word, because
  each pass keeps its own forward register; the interface note now says so.

The design has one level, so there is no flat-timing script across a hierarchy.
