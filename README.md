# Dakara-SQ

Dakara-SQ is the elastic stream queue of one engine cluster of an inference
accelerator SoC. It carries `QUEUES` logical queues (12 in this build) of
256-bit beats between engines in a 32 KiB on-chip page buffer, spills the
middle of a deep queue to LPDDR5X through an AXI4 manager on a switched supply
(VDD_SW), and refills it ahead of the queue's consumer. It also passes a
neighbour's 512-bit weight-broadcast bus from its north edge to its south edge
in two register stages. The block is `dakara_sq`, built flat in ASAP7 at
1.066 GHz with 13 SRAM macros.

![routed layout](doc/layout_routed.png)

The picture shows the routed design of run `layout_route1`: the four
page-buffer banks along the north edge, the switched region with its staging
and reorder buffers against the south edge, the clamp band above it, and the
map and pool macros in the south-east corner. `doc/layout.png` shows the same
floorplan at global placement.

**Status: not signed off.** The flow runs from the RTL to a routed GDS
(`make final`), and the sign-off command has run whole on the routed layout of
`layout_route1` in all four modes (run `so_full2`, recorded in `runs/signoff.rst`). The misses stand in
`signoff/pending` with their figures and causes. The synthesis, layout,
simulation and equivalence tools, their versions and the step each runs are in
`tools/README.rst`.

**RTL freeze** is declared at commit `d6bcfa9`. From then on an RTL change
needs a reason from a report, a review or a failing test. The workload goals
below and the mutant bar are open against the frozen RTL.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| ingress, egress at full stream | 34.1 GB/s | 34.12 GB/s (one queue) | bench `+test=stream`, sign-off run `so_full2` |
| ingress, egress with spill and refill | 34.1 GB/s | 31.69 / 30.15 GB/s (missed) | bench `+test=workload`, `so_full2` |
| spill, refill | 15 GB/s each | 14.93 / 13.80 GB/s (missed) | bench `+test=workload`, `so_full2` |
| egress with refills missing the map | 34.1 GB/s | 28.98 GB/s (missed) | bench `+test=workload_miss`, `so_full2` |
| dequeue latency | at most 8 cycles | 7 cycles | bench `+test=latency`, `so_full2` |
| pass-through latency | exactly 2 cycles | 2 cycles | bench `+test=latency` |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 23 of 30 (missed), 15 of 20 | sign-off mutants, commit `080bde2` |
| coverage | 90% of lines and branches | passed | sign-off coverage, `so_full2` |
| size | 50,000 cells planned | 86,700 cells at QUEUES 12 (plan corrected) | `make synth`, commit `d6bcfa9` |
| SLVT share | at most 32% of cells | 4.2% of the synthesized netlist | `scripts/vt_share.py`, commit `d6bcfa9` |
| outline | 2:1 at 52% | 353.16 x 176.58 um, 53% placed, 55% routed | `layout_route2` |
| setup at SS, 938 ps | slack >= 0 | +56.32 ps, TNS 0 (flow's figure) | `layout_route2` |
| detailed-route violations | none | 0 | `layout_route2` |
| equivalence, placed netlist to RTL | equal | EQUIVALENT | `make eqcheck`, CI at `b74512e` |
| sign-off equivalence, LVS | pass | pass | `so_full2` on `layout_route1` |
| static IR drop | 2.4% of 0.7 V at the workload's power | VSS 2.97% (missed); VDD and VDD_SW pass | `so_full2` on `layout_route1` |

The bench figures come from the sign-off run `so_full2` (commit `b74512e`, the
bench as the sign-off command runs it). The layout runs are recorded in
`runs/`. The SRAM macros have typical-only timing views, so every timing figure
that rests on them is an estimate. The design is built at one level, so there
is no flat timing across a hierarchy to report.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, top `dakara_sq.sv` |
| `tb/`, `model/`, `tests/` | testbench, Python reference model, test inputs and own check benches |
| `protocol/` | Murphi models of the DRAM messages and the map pipeline |
| `constraints/` | SDC by clock and interface, one top file per mode |
| `flow/` | floorplan, pins, power grid, region, scan, placement, clock and route hooks |
| `scripts/` | the project's own checks |
| `upf/` | power intent |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | the run table and run records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The project needs the installed `signoff` command, OpenROAD-flow-scripts at
`$FLOW_HOME`, Verilator, Yosys and the tools listed in `tools/README.rst`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, synthesis, the flow through global placement, equivalence of the placed netlist with the RTL, the early sign-off of the placed layout and the floorplan check |
| `make bench` | every bench run in Verilator and in the simulator |
| `make model` | the protocol models (needs rumur; outside CI) |
| `make final` | the flow from synthesis to the routed database and GDS |
| `make check-own` | the own checks (VDD_SW off, MBIST, scan shift, SLVT share, clock tree), each also on a bad input |
| `make signoff` | every result from the sources to GDS, the own checks, the whole sign-off run and the IR drop restated at 1.25 times the workload's power (`make check-ir`), outside CI |

`build/` holds every generated file and may be a link to a cache folder.
