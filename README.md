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

The picture shows the routed design of run `layout_route5`: the four
page-buffer banks along the north edge, the switched region with its staging
and reorder buffers against the south edge, the clamp band above it, and the
map and pool macros in the south-east corner. `doc/layout.png` shows the same
floorplan at global placement.

**Status:** not signed off. `make signoff` on a clean clone of commit
`2d85a88` (run `so_clean`) rebuilt every result from the sources to GDS, ran
the own checks and the whole sign-off command in all four modes: 26 checks
passed and slack failed (`SIGNOFF FAIL`), on setup in `mbist` through the
reset bypass and on one port hold path at the fast corner. The layout flow was
changed after that run (commit `37b390f`), and on its layout slack (96 of 96
items) and electrical pass (run `fix3`), and so do DRC, LVS, IR, equivalence, routing, placement, grid, crossings, structure and macros (run `fix3b`). A whole run on it
has not been made. `runs/signoff.rst` records the runs. The synthesis,
layout, simulation and equivalence tools, their versions and the step each
runs are in `tools/README.rst`.

**RTL freeze** is declared at commit `d6bcfa9`. From then on an RTL change
needs a reason from a report, a review or a failing test. Two changes came
after it, each with its report: the reset synchronizer (`e84371e`, the
sign-off crossing check, `runs/2026-12-22-reset-synchronizer.rst`) and the
spill copy (`6645fdb`, the workload goals of the sign-off run, see the design
review's changes since the review).

## Targets

| target | specification | measured | run |
|---|---|---|---|
| ingress, egress at full stream | 34.1 GB/s | 34.12 GB/s (one queue) | bench `+test=stream`, `so_clean` |
| ingress, egress with spill and refill | 34.1 GB/s | 34.12 / 34.12 GB/s | bench `+test=workload`, `so_clean` |
| spill, refill | 15 GB/s each | 17.06 / 17.02 GB/s | bench `+test=workload`, `so_clean` |
| egress with refills missing the map | no goal | 30.00 GB/s | bench `+test=workload_miss`, `so_clean` |
| dequeue latency | at most 8 cycles | 7 cycles | bench `+test=latency`, `so_clean` |
| pass-through latency | exactly 2 cycles | 2 cycles | bench `+test=latency` |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 26 of 30, 14 of 20 | sign-off mutants, `so_clean` |
| coverage | 90% of lines and branches | passed | sign-off coverage, `so_clean` |
| size | 50,000 cells planned | 90,523 cells at QUEUES 12 (plan corrected) | `make synth` at `2d85a88` |
| SLVT share | at most 32% of cells | 4.4% of 116,656 cells in the final netlist | `make check-vt` in `so_clean` |
| outline | 2:1 at 52% | 353.16 x 176.58 um, 55% routed | `layout_route5` |
| setup at SS, 938 ps | slack >= 0 | +51.7 ps over all modes (`fix3`); `so_clean` had +35.3 ps in `func` and -137.3 ps in `mbist` | `fix3` at `37b390f`, `so_clean` |
| hold | slack >= 0 | +2.8 ps over all modes and corners (`fix3`); `so_clean` had -0.44 ps on one port path | `fix3` at `37b390f`, `so_clean` |
| clock tree | port registers within 46.9 ps of the mean, clock slew 60 ps at TT | 0 beyond (worst 32.8 ps at SS), slew 45.6 ps; insertion 221.0 to 315.7 ps at SS, 139.3 to 193.8 ps at FF | sign-off clocks and `make check-clock` in `so_clean` |
| detailed-route violations | none | 0 | `layout_route5` |
| static IR drop | 2.4% of 0.7 V at the workload's power | VDD 1.86%, VDD_SW 0.90%, VSS 2.36% | `so_clean` |
| IR drop at 1.25 times the power | 3% | VDD 2.32%, VDD_SW 1.13%, VSS 2.95% | `make check-ir` on `so_clean` |
| DRC, LVS | clean | DRC clean (258 rules), LVS clean | `so_clean` |

`so_clean` is `make signoff SIGNOFF_FLAGS=--record` on a clean clone of commit
`2d85a88`: synthesis, the flow to GDS, the own checks and the whole sign-off
command in all four modes. It is recorded in `runs/signoff.rst`, and its
figures in `runs/signoff.csv`. The layout runs are recorded in `runs/`. The
SRAM macros have typical-only timing views, so every timing figure that rests
on them is an estimate. The design is built at one level, so there is no flat
timing across a hierarchy to report.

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
| `views/` | the hand-off views that are committed, written by `make views` |
| `doc/` | specification, interface, integration notes, design review |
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
| `make eco` | the eco stage on the routed database: extraction, setup and hold repair in every mode at both corners, incremental routing, and the final database, DEF, SPEF and GDS of flow variant `eco` |
| `make views` | the hand-off views of the final database in `build/views/` (GDS, netlists, SPEF, SDC, UPF, LEF, Liberty, pin table); LEF, Liberty and pin table are committed in `views/` |
| `make check-own` | the own checks (VDD_SW off, MBIST, scan shift, SLVT share, clock tree), each also on a bad input |
| `make signoff` | every result from the sources to GDS, the own checks, the whole sign-off run and the IR drop restated at 1.25 times the workload's power (`make check-ir`), outside CI |

`build/` holds every generated file and may be a link to a cache folder.
