# Hadar-IPSE

Hadar-IPSE is one slice of the IPsec loop engine of a security gateway switch. Every ESP packet
crosses it twice. Pass 1 looks up the policy and the SA of a 512-bit header beat, assigns the
outbound sequence number or runs the inbound replay pre-check, and sends a 256-bit descriptor to
the AES-GCM cluster. Pass 2 takes the cluster's completions in any order, restores per-SA order,
updates the replay window, builds the tunnel IPv4 and ESP headers and sends the beat on to
forwarding. The block is one flat ASAP7 level, `ipse`, at 1.2 GHz, with 17 SRAM macros.

![Placed layout](doc/images/layout.png)

The picture is the placed database of the run named in the table below: the L-shaped core with the
cipher cluster's notch to the northeast, macros in grey and cells coloured by unit (policy blue,
SA orange, banks green, reorder red, outer purple, CSR cyan; cells that synthesis renamed in grey).

**This revision is not signed off.** The flow runs through global placement; timing at placement
is not yet within 5% of the period, and clock tree, routing, GDS and the full sign-off run are
still open. `signoff/pending` lists every open item with its figure.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 0.833 ns | WNS -438 ps, TNS -232 ns at global placement | R04 |
| pass-1 throughput | 496 per 1,000 cycles | 499.4 | bench `workload` |
| pass-2 throughput | 496 per 1,000 cycles | 499.4 | bench `workload` |
| pass-1 latency | 9 cycles | 8 | bench `latency` |
| pass-2 latency | 7 cycles | 7 | bench `latency` |
| utilization at floorplan | 52% | 52.09% over the L (W 189.54 um) | R04 |
| cells | about 50,000 (ceiling 100,000) | 57,978 at synthesis | R01 |
| SLVT share | 28% of cells | 2.41% of cells at global placement | R03 |
| hold at FF, IR drop, DRC, LVS | see the specification | not run: no routed database yet | |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.3% lines, 98.7% branches (before f7036c9); 28 of 30, 18 of 20 | sign-off function checks |

## Use

The tools are those installed on the machine: Yosys (with read_slang), OpenROAD, Verilator,
Icarus Verilog, KLayout, Rumur (for `make model`) and the sign-off command `signoff`, which is the
project's sign-off: only its `SIGNOFF PASS` counts. The ASAP7 platform is read where it lies under
`$FLOW_HOME/platforms/asap7`. `build/` is a working folder; every result is rebuilt from the
committed files.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off checks lock, design, bench, coverage and mutants; the flow through global placement with its stage checks; the floorplan and scan check; the early sign-off on the placed database |
| `make bench` | every testbench run of `design.json` in Verilator |
| `make xcheck` | the four-state check of the control outputs after reset (Icarus) |
| `make model` | the two protocol models (Rumur), outside CI |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `route`, `finish` | one flow stage each, with a checkpoint in `build/ipse/`; a stage reruns when the content of its inputs changes |
| `make signoff` | the whole flow and `signoff run signoff/ipse.toml` |

CI is `.ci/run`, which runs `make ci` on a clean checkout.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; kit macros and clock gates only inside the wrappers |
| `macros/` | simulation models of the kit macros and clock gate |
| `tb/`, `model/` | the self-checking testbench, the reference model, the protocol models |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/`, `Makefile` | synthesis and the OpenROAD stages, one script each |
| `scripts/` | the project's own checks (floorplan and scan targets, SLVT share) |
| `signoff/` | the sign-off configuration, the specification's locked limits, the pending list |
| `doc/` | plan, interface, design review, protocol models |
| `runs/` | the runs table and a record of each run that decided something |

## Open items

See `signoff/pending`. The design has one level, so there is no flat-timing script across a
hierarchy.
