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

The picture shows the routed design of release 1.2 (the eco stage's final
database of run `hold_m50`, which `so_rec12` rebuilt): the four page-buffer banks along the north
edge, the switched region with its staging and reorder buffers against the
south edge, the clamp band above it, and the map and pool macros in the
south-east corner. `doc/layout.png` shows the same floorplan at global
placement.

**Status: release 1.2, signed off.** Release 1.2 is commit `19660b6` and keeps
release 1.1's RTL, constraints, bench, outline, pins and bump sites. Its layout
flow cuts the hold cells from 13,922 to 1,786 and aims setup at 5% of the period.
Every limit of the specification holds, but two margins were traded away: the
static drop at 1.25 times the power is worse than release 1.0's on VDD and VSS,
and hold at FF is +0.8 ps where release 1.1 had +10.1 ps (see Release 1.2, Open).
The release run `so_rel12`, `signoff run signoff/dakara_sq.toml --release` at
`19660b6`, judged the build of the record run `so_rec12`. That run was `make signoff
SIGNOFF_FLAGS=--record` on a clean clone of `1566a45` beside the lock folder
with an empty home folder, which rebuilt every result from the sources to GDS
and the hand-off views and passed every own check. `so_rel12` ended in
`SIGNOFF PASS` at `dakara_sq` in all four modes (`func`, `func_sw_off`,
`scan_shift`, `mbist`) at every corner: 30 checks passed, the record among
them, and frozen, antenna, levels and faults had nothing to judge.
`runs/signoff.csv` holds the figures of `so_rec12`, `runs/signoff_excerpt.rst`
its check lines and worst paths, and `runs/signoff.rst` records every sign-off
run. The figures below come from `so_rec12` unless a run is named. Releases
are named by their commits: the repository carries no tags. The synthesis,
layout, simulation and equivalence tools, their versions and the step each runs
are in `tools/README.rst`.

**RTL freeze** is declared at commit `d6bcfa9`. From then on an RTL change
needs a reason from a report, a review or a failing test. Four changes came
after it, each with its reason: the reset synchronizer (`e84371e`, the
sign-off crossing check, `runs/2026-12-22-reset-synchronizer.rst`), the spill
copy (`6645fdb`, the workload goals), and the near-spill count and refill
reserve (`0fb692d` and `53db6cb`, review findings F3 and F1,
`runs/2026-12-23-scheduler-findings.rst`).

## Targets

Figures of release 1.2's record run `so_rec12` unless another run is named;
release 1.1's are in the Release 1.2 section below.

| target | specification | measured | run |
|---|---|---|---|
| ingress, egress at full stream | 34.1 GB/s | 34.12 GB/s (one queue) | bench `+test=stream`, `so_rec12` |
| ingress, egress with spill and refill | 34.1 GB/s | 34.12 / 34.12 GB/s | bench `+test=workload`, `so_rec12` |
| spill, refill | 15 GB/s each | 17.06 / 17.02 GB/s | bench `+test=workload`, `so_rec12` |
| egress with refills missing the map | no goal | 30.00 GB/s | bench `+test=workload_miss`, `so_rec12` |
| dequeue latency | at most 8 cycles | 7 cycles | bench `+test=latency`, `so_rec12` |
| pass-through latency | exactly 2 cycles | 2 cycles | bench `+test=latency`, `so_final` |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, 15 of 20 | sign-off mutants, `so_rec12` |
| coverage | 90% of lines and branches | 99.0% of lines, 97.8% of branches | sign-off coverage, `so_rec12` |
| size | 50,000 cells planned | 90,524 cells at QUEUES 12 (plan corrected) | sign-off size, `so_rec12` |
| SLVT share | at most 32% of cells | 10.1% of 105,121 cells in the final netlist | `make check-vt` in `so_rec12` |
| outline | 2:1 at 52%, die at most 63,520 um2 | 356.40 x 178.20 um (63,510.5 um2), frozen; 53.8% routed | `so_rec12` |
| setup at SS, 938 ps | slack >= 0, 5% of the period kept | +96.9 ps in `func`, `func_sw_off` and `mbist`, +712.4 ps in `scan_shift` | `so_rec12` |
| hold | slack >= 0 | +0.8 ps at FF in every mode (open: thin, see Release 1.2) | `so_rec12` |
| clock tree | port registers within 46.9 ps of the mean, clock slew 60 ps at TT | at most 27.0 ps, slew 28.2 ps; insertion 215.2 to 274.5 ps at SS, 138.6 to 178.4 ps at FF | sign-off clocks and `make check-clock` in `so_rec12` |
| detailed-route violations | none | 0 | `so_rec12` |
| global-route overflow | none, or near it | 472 tracks, every edge with free tracks (open) | `hold_m50`, the released flow |
| static IR drop | 2.4% of 0.7 V at the workload's power | VDD 1.90%, VDD_SW 0.77%, VSS 1.92% | `so_rec12` |
| IR drop at 1.25 times the power | 3% | VDD 2.38%, VDD_SW 0.96%, VSS 2.40% | `make check-ir` in `so_rec12` |
| power at the workload | estimate | 125.7 mW at TT, 86.4 mW of it in the macros | sign-off power, `so_rec12` |
| DRC, LVS | clean | DRC clean, LVS clean | `so_rec12` |

## Exit criteria

| criterion | result | run |
|---|---|---|
| sign-off in all four modes | `SIGNOFF PASS`, 29 checks, slack 96 of 96 items, electrical 25 of 25; release run `SIGNOFF PASS`, 30 checks | `so_rec12` at `1566a45`, `so_rel12` at `19660b6` |
| VDD_SW-off four-state simulation | no unknown at an always-on register or block output, on the RTL and on the synthesized, placed and final netlists; with random region outputs, every always-on register and block output equal to the twin's on the RTL and the final netlist | `make check-sw-off*` in `so_rec12` at `1566a45` |
| MBIST on the final netlist in simulation | March C- passes on all 13 macros | `make check-mbist-final` in `so_rec12` at `1566a45` |
| IR drop on all three rails | VDD 1.90%, VDD_SW 0.77%, VSS 1.92% against 2.4%; 2.38%, 0.96%, 2.40% against 3% at 1.25 times | `so_rec12` at `1566a45` |

## Release 1.0

Release 1.0 is commit `3d5e6b3`: the sources that `so_final`
signed off (`7bc7e7b`) with their records and `patience = 5` in the sign-off
configuration. Its release run `so_rel` passed as above; the earlier release
run `so_release` had failed only because a timing audit ran past its time-out of
`patience = 3` on a shared machine, and in `so_rel` the four timing audits ended
3,830 to 3,837 s into the sign-off command on a quiet one. The hand-off views
are built by `make views`, compared with the released database in
`runs/2026-12-23-views.rst`, and described in `doc/integration.rst`.

Closed in this release:

* the frozen outline, with the die, pins and bump sites fixed in the floorplan;
* the eco stage on the routed database (`make eco`), which repairs setup, hold
  and slew on extracted wires in every mode at both corners, with the hold
  margin of the earlier stages back at 5 ps (`runs/2026-12-23-eco-stage.rst`);
* the VSS drop at the south-east corner, from 2.34% to 1.84%
  (`runs/2026-12-23-margins.rst`);
* review findings F1, F2, F3 and F5 (`doc/design_review.rst`);
* tests for three surviving mutants (`runs/2026-12-23-mutants.rst`);
* the hand-off views and the integration notes.

Open:

* other mutant draws than sign-off's default: on a clean build of `3d5e6b3`,
  `signoff run signoff/dakara_sq.toml --only mutants --seed 11` caught 24 of 30
  (80%, bar 85%) and 14 of 20 in control logic, and `--seed 23` 25 of 30
  (83.3%) and 14 of 20, against 28 of 30 and 15 of 20 in the default draw; their
  survivors are listed in `runs/2026-12-23-mutant-draws.rst`. No test was
  changed in this release; release 1.1's bench meets both bars in all five
  draws named in that record (see below);
* global-route overflow of 509 tracks in the corridor between the clamp band
  and the bank row; detailed routing ends clean, and the cause lies in the
  floorplan (`runs/2026-12-23-margins.rst`);
* the bench's churn run fails at 20 queues (`make bench-q20`), before and
  after the F1 change, because it keeps the backlogs of earlier queues with
  DRAM off (F1 in `doc/design_review.rst`);
* seven surviving mutants, each with its reason in
  `runs/2026-12-23-mutants.rst`, of which five rest on an argument, not a
  proof;
* review findings F4 and F8, judged not to need a change;
* the SRAM macros have typical-only timing and no power of their own beyond
  Liberty, so every timing, power and drop figure that rests on them is an
  estimate.

## Release 1.1

Release 1.1 is commit `9ce8c59`: the RTL, constraints and
layout of release 1.0 with a stronger bench, a second pass of the VDD_SW-off
check and their records. Its record run `so_rec11b` (`make signoff
SIGNOFF_FLAGS=--record` on a clean clone of `2bcb75e`, the same sources but for
records) passed 29 checks and every own check in 93 minutes and wrote
`runs/signoff.csv` with the figures it already held. Its release run `so_rel11b` (`signoff run
signoff/dakara_sq.toml --release` in the same clone at `9ce8c59`) ended in `SIGNOFF PASS` with 30 checks, the
record among them, in 73 minutes. Both
are recorded in `runs/signoff.rst`. An earlier record of release 1.1, at
`1b8c991` with the bench of `8f67309` (runs `so_rec11` and `so_rel11`, both
`SIGNOFF PASS`), left seed 11's draw below its bar; the free-ring read-back of
`+test=mapset` (`8ca8ab0`) is the only bench change since.

Mutant draws, each `signoff run signoff/dakara_sq.toml --only mutants [--seed N]`,
caught over all modules and in control logic (bars 26 of 30 and 14 of 20):

| draw | release 1.0 bench | bench of `8f67309` | release 1.1 bench (`8ca8ab0`) |
|---|---|---|---|
| default | 28 of 30, 15 of 20 | 28 of 30, 15 of 20 | 28 of 30, 15 of 20 |
| seed 11 | 24 of 30, 14 of 20 | 25 of 30 (83.3%, fails), 14 of 20 | 26 of 30, 14 of 20 |
| seed 23 | 25 of 30, 14 of 20 | 27 of 30, 15 of 20 | 27 of 30, 15 of 20 |
| seed 37 | 26 of 30, 17 of 20 | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 |
| seed 59 | 25 of 30, 16 of 20 | 26 of 30, 16 of 20 | 26 of 30, 16 of 20 |

Seeds 37 and 59 were chosen and run before any of these tests was written.
Every survivor of the five draws is listed with its reason in
`runs/2026-12-23-mutant-draws.rst`.

Closed in this release:

* port-level checks while the region is off: every AXI output at its clamp
  value while `pwr_ack` is high, and the power handshake of an idle block timed
  to the edge, also after drains left before isolation;
* the end of a BIST run timed to the edge through the TAP, and a BIST run across
  a power cycle of the region, which must fail both region macros and pass every
  always-on one;
* free ring batches read back while their writes are in flight, each fetch
  presented as the command register frees with a page-table read waiting
  behind it, which catches seed 11's mutant 31 (the order tracker's turn
  register);
* the VDD_SW-off check with random region outputs, new at every edge, in which
  every always-on register and block output must equal a twin's (RTL and final
  netlist), beside the pass with unknown outputs;
* proofs that seven survivors change no output (`make proof-mutants`);
* every draw named in the record meets both bars.

Open:

* survivors equivalent in use by argument, not proved: seed 11's 7 and 25, and
  control mutants of several draws (listed in the draws' record);
* survivors of every draw that are reachable with legal inputs but not built by
  any run (listed as weaknesses in the draws' record);
* the bench does not force the region's outputs itself, since a bench that
  sign-off runs may not reach inside the design; the own check does;
* the read-back catches mutant 31 at the first of its three fetches only, and
  the bench cannot see whether a page-table read still waits when a fetch is
  presented, so a timing change elsewhere in the run could lose the catch
  without failing the run;
* the items left open by release 1.0 above: global-route overflow, churn at 20
  queues, the default draw's survivors with arguments in place of proofs,
  review findings F4 and F8, and the typical-only SRAM models.

## Release 1.2

Release 1.2 is commit `19660b6`: the RTL, constraints, bench, outline, pins and
bump sites of release 1.1, with a layout flow that puts far fewer hold cells in
(`runs/2026-12-24-hold-and-routing-room.rst`). Its record run `so_rec12`
(`make signoff SIGNOFF_FLAGS=--record` on a clean clone of `1566a45`) passed 29
checks and every own check, and wrote `runs/signoff.csv`. Its release run
`so_rel12` (`signoff run signoff/dakara_sq.toml --release` in the same clone at
`19660b6`) ended in `SIGNOFF PASS` with 30 checks, the record among them. Both are
recorded in `runs/signoff.rst`. Releases 1.0 (`3d5e6b3`) and 1.1 (`9ce8c59`)
rebuild from their own commits.

What changed in the flow:

* each SRAM clock pin gets a buffer of its own, fed one tree level above the
  net over its input registers, so that most SRAMs are clocked ahead of the
  registers that feed them;
* the hold cells HB1xp67 to HB4xp67 are free for repair. The other fractional
  drives stay barred, each pattern with its reason in `flow/config.mk`, and the
  specification's table gives the cells' delay, area and leakage;
* the clock tree and global-route repairs mend only hold misses beyond 10 ps,
  and the eco mends the rest to its 6 ps margin without padding ends that meet
  it;
* setup repair aims at 50 ps (47 ps in the eco), the specification's 5% of the
  period;
* every pin is placed from `flow/floorplan/pins_frozen.tcl`, release 1.1's pin
  shapes, so that the floorplan can change without moving a pin.

| figure | release 1.1 (`so_rec11b`) | release 1.2 (`so_rec12`) |
|---|---|---|
| placed cells | 117,829 | 105,121 |
| hold cells (tree, global route, eco) | 13,922 (9,022, 2,719, 2,181), BUFx2 and BUFx4 | 1,786 (272, 310, 1,204), HB1xp67 to HB4xp67 |
| standard cell area (sign-off) | 18,098 um2 | 16,939 um2 |
| utilization | 55.7% | 53.8% |
| routed wire length (sign-off) | 1,364,474 um | 1,376,843 um |
| global-route overflow, first and last report | 509, 482 tracks | 472, 539 tracks |
| detailed-route violations | 0 | 0 |
| setup at SS, `func`, `func_sw_off`, `mbist` | +56.4 ps | +96.9 ps |
| setup at SS, `scan_shift` | +750.1 ps | +712.4 ps |
| hold at FF, every mode | +10.1 ps | +0.8 ps (SRAM inputs of bank 1 low) |
| eco's final slack, setup SS / hold FF | +53.0 / +10.1 ps | +91.3 / +6.0 ps |
| power at the workload (TT) | 126.1 mW | 125.7 mW |
| static drop at the workload, VDD / VDD_SW / VSS | 1.67 / 0.77 / 1.84% | 1.90 / 0.77 / 1.92% |
| static drop at 1.25 times | 2.09 / 0.96 / 2.29% | 2.38 / 0.96 / 2.40% |
| clock insertion at SS / FF (`make check-clock`) | 317.0 to 406.2 / 170.4 to 225.4 ps | 215.2 to 274.5 / 138.6 to 178.4 ps |
| port-register skew, largest of all modes and corners (sign-off `clocks`) | 70.5 ps (`scan_shift` at SS; 29.8 ps in `func`) | 27.0 ps |
| SLVT share | 6.4% | 10.1% |
| coverage, mutants (default draw) | 99.0% / 97.8%, 28 of 30 and 15 of 20 | the same |

Aims of this release:

* at least 40% fewer hold cells than release 1.1: met, 87% fewer (1,786 against 13,922);
* placed cell area and power at the workload below release 1.1's: met, 16,939 against 18,098 um2 (-6.4%) and 125.7 against 126.1 mW (-0.2%);
* global-route overflow zero: not met. The released flow's run gave 472 tracks in the
  first report, the best of the six runs. Wider channels, blocked channels, a capped
  corridor, a sparser clamp band and a tighter placement target gave 488 to 1,292. The cause is the pins
  of two banks that each 14 um channel feeds into the corridor.

Closed in this release:

* the hold cells counted by what they fix and by stage, before and after
  (`make hold-report`), with each group's cause;
* the SRAM clock arrival that the specification's plan intends, for ten of the
  13 SRAMs, and one choice of hold cell, in the plan and the flow alike;
* the eco's overshoot of its hold margin (+10.1 ps against 6 ps): +6.0 ps now;
* setup at SS kept at the specification's 5% by the flow's own aim, where it
  had come from the tool's reserve;
* the five mutant draws run again on release 1.2's sources, each equal to
  release 1.1's (`runs/2026-12-23-mutant-draws.rst`);
* the views rebuilt: the Liberty models change, the LEF abstract and the pin
  table are byte for byte release 1.1's;
* the README names releases by commit; the repository carries no tags.

Open:

* two rules of this release are not kept, although every limit of the specification
  holds and both runs passed. First, the static drop at 1.25 times the power is worse than
  release 1.0's on VDD (2.38% against 2.09%) and VSS (2.40% against 2.29%); VDD_SW equals
  it. The worst points moved to strong clock buffers in the channel between banks 0 and 1:
  an SRAM's new clock buffer at its top (VDD) and a clock leaf buffer at its mouth (VSS).
  Second, hold at FF is +0.8 ps at sign-off where the eco saw +6.0 ps. The worst ends are
  the inputs of the SRAMs that are still clocked after their registers (banks 1 and 2
  low). On the worst end the layout tool reads +8.5 ps and sign-off +0.8 ps; the likely
  cause, not confirmed, is the 70 um wire into that SRAM's own clock buffer, which the
  eco's extraction reads without the resistance of its cuts. Neither was fixed
  in this release (`runs/2026-12-24-hold-and-routing-room.rst`);
* global-route overflow, as above; detailed routing ends with no violation;
* `make views-paths` fails on release 1.2's database: the region's two scan
  outputs `scan_out[14]` and `scan_out[15]` differ between the Liberty model and
  the flat design by 2.4 and 2.6 ps at SS, against the script's 1.5 ps, the
  model the more pessimistic; not traced (`runs/2026-12-23-views.rst`);
* three SRAMs (banks 1, 2 and 3 low) are still clocked 6.8 to 18.4 ps after
  their input registers at FF, and the SRAM inputs keep 427 hold cells;
* in four of the study's runs the eco's own check stopped on slew missed at 2
  to 9 pins after its routing; the released flow's run passed it;
* the items left open by release 1.1 above.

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
| `make bench-q20` | the bench's spill, churn and random runs at 20 queues, outside sign-off (churn fails, see Open) |
| `make model` | the protocol models (needs rumur; outside CI) |
| `make final` | the flow from synthesis to the routed database and GDS |
| `make eco` | the eco stage on the routed database: extraction, setup and hold repair in every mode at both corners, incremental routing, and the final database, DEF, SPEF and GDS of flow variant `eco` |
| `make views` | the hand-off views of the final database in `build/views/` (GDS, netlists, SPEF, SDC, UPF, LEF, Liberty, pin table); LEF, Liberty and pin table are committed in `views/` |
| `make views-paths` | every port's setup and hold slack from the Liberty models against the flat design at SS and FF, held to 1.5 ps (`rst_n`, `test_mode` excepted and reported) |
| `make views-sdc-corners` | each mode timed one corner a session from its constraints and from its SDC copy, with the differences |
| `make proof-mutants` | proofs that surviving mutants of other draws change no output: seed 59's 23 in `u_rst`, seed 11's 18 in `u_mbist`, seed 11's 11 in the completion clamp (proved at `u_order`), three lost resets in `u_map` (seed 11's control 101, seed 59's 9 and control 107, with the macro wrappers cut out and shared) and one in `u_sched` (seed 37's control 92); and wrong mutants that must fail |
| `make hold-report` | the final database's hold cells by what they fix and by stage, each group's worst hold paths with the hold cells taken out, and the layout's figures, in `build/own/` (a report, not a check) |
| `make check-own` | the own checks (VDD_SW off with unknown and with random region outputs, MBIST, scan shift, SLVT share, clock tree), each also on a bad input |
| `make signoff` | every result from the sources to GDS, the own checks, the whole sign-off run and the IR drop restated at 1.25 times the workload's power (`make check-ir`), outside CI |

`build/` holds every generated file and may be a link to a cache folder.
