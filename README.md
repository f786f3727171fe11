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

The picture shows the routed design of release 1.5, which is release 1.4's
with 15 cells of one change added: the four page-buffer banks along the north
edge, the switched region with its staging and reorder buffers against the
south edge, the clamp band above it, and the map and pool macros in the
south-east corner. The change's cells are marked, but too small to see at this
scale. `doc/layout.png` shows the floorplan at global placement, which is
release 1.4's.

**Status: release 1.5 is the released design. Its sign-off is open on three
of the workload's throughput goals alone (`SIGNOFF OPEN`), so it is not signed
off in full.** Release 1.5 is the sources of `e1793e2` with their records;
the record run was at `d762fc6`, which differs only in the rule of the
floorplan picture. It mends one defect of release 1.4: at 20 queues ingress
stopped while one queue drained through refill. Its layout is release 1.4's routed database with the change made as a functional
ECO (`make base`, `make change`, `make eco`; `runs/2026-12-25-release-1.5.rst`).
Its record run `so_rec15`, `make signoff SIGNOFF_FLAGS=--record` at `d762fc6`,
ended in `SIGNOFF OPEN`: 30 checks passed at `dakara_sq` in all four modes
(`func`, `func_sw_off`, `scan_shift`, `mbist`) at every corner, the frozen
check against release 1.4's database among them, and only the goals check was
open. No release run was made, since the release bars admit no open item.
`runs/signoff.csv` holds the figures of `so_rec15`, `runs/signoff_excerpt.rst`
its check lines and worst paths, and `runs/signoff.rst` records every sign-off
run. Release 1.4 is commit `1442f05`, release 1.3 `269d329`, release 1.2
`09aa96a`, release 1.1 `9ce8c59` and release 1.0 `3d5e6b3`; each rebuilds
from its own commit. Release 1.3's patches and binding (`eco/first_error/`)
run only at `269d329`; the change stage (`flow/change/`) and the base rebuild
(`eco/base_rebuild.sh`) run at the head for release 1.5. Releases are named by
their commits: the repository carries no tags. The synthesis, layout,
simulation and equivalence tools, their versions and the step each runs are
in `tools/README.rst`.

**RTL freeze** is declared at commit `d6bcfa9`. From then on an RTL change
needs a reason from a report, a review or a failing test. The changes since,
each with its reason: the reset synchronizer (`e84371e`, the sign-off crossing
check, `runs/2026-12-22-reset-synchronizer.rst`), the spill copy (`6645fdb`,
the workload goals), the near-spill count and refill reserve (`0fb692d` and
`53db6cb`, review findings F3 and F1, `runs/2026-12-23-scheduler-findings.rst`),
the first-error record of `AXI_ERRORS` (release 1.3, review finding C1,
`runs/2026-12-24-first-error-eco.rst`, in `rtl/` since `40d15e8`), in
release 1.4 the mends of `86ce6ee`, `ccf435b`, `5f9eb93` and `7981119`, each
with a test that failed before it, and `6d78bf2`, for a setup miss in the
layout of `18a5570` (`runs/2026-12-25-release-1.4.rst`), and in release 1.5
`9ae1126`, whose test `refill_stop` failed at 20 queues before it
(`runs/2026-12-25-release-1.5.rst`).

## Targets

Figures of release 1.5's record run `so_rec15` unless another run is named.

| target | specification | measured | run |
|---|---|---|---|
| ingress, egress at full stream | 34.1 GB/s | 34.12 GB/s, one queue and 2 to 12 queues fed in bursts of 4, 8 and 16 beats | bench `+test=stream`, `so_rec15` |
| ingress, egress with spill and refill | 34.1 GB/s | 32.99 / 30.52 GB/s, the slowest of four cases (missed, open) | bench `+test=workload`, `so_rec15` |
| spill, refill | 15 GB/s each | 15.72 / 13.65 GB/s (refill missed, open) | bench `+test=workload`, `so_rec15` |
| egress with refills missing the map | no goal | 32.68 GB/s | bench `+test=workload_miss`, `so_rec15` |
| dequeue latency | at most 8 cycles | 7 cycles | bench `+test=latency`, `so_rec15` |
| pass-through latency | exactly 2 cycles | 2 cycles | bench `+test=latency`, `so_final` |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 29 of 30, 15 of 20 | sign-off mutants, `so_rec15` |
| coverage | 90% of lines and branches | 99.0% of lines, 98.0% of branches | sign-off coverage, `so_rec15` |
| size | 50,000 cells planned | 91,022 cells at QUEUES 12 (plan corrected) | sign-off size, `so_rec15` |
| SLVT share | at most 32% of cells | 10.9% of 110,442 cells in the final netlist | `make check-vt` in `so_rec15` |
| outline | 2:1 at 52%, die at most 63,520 um2 | 356.40 x 178.20 um (63,510.5 um2), frozen; 54.6% routed | `so_rec15` |
| setup at SS, 938 ps | slack >= 0, 5% of the period kept | +71.2 ps (+71.7 ps in `func_sw_off`) in `func`, `func_sw_off` and `mbist`, +731.3 ps in `scan_shift` | `so_rec15` |
| hold | slack >= 0 | +7.1 ps at FF in every mode | `so_rec15` |
| clock tree | port registers within 46.9 ps of the mean, clock slew 60 ps at TT | at most 44.4 ps, slew 59.8 ps; insertion 251.1 to 317.1 ps at SS, 155.9 to 212.6 ps at FF | sign-off clocks and `make check-clock` in `so_rec15` |
| detailed-route violations | none | 0 | `so_rec15` |
| global-route overflow | none, or near it | 1,209 tracks in the first report and 1,065 in the last, every edge with free tracks (open); the change routed its nets on the routed database | the flow's global route of release 1.4, the base |
| static IR drop | 2.4% of 0.7 V at the workload's power | VDD 1.55%, VDD_SW 0.77%, VSS 1.78% | `so_rec15` |
| IR drop at 1.25 times the power | 3% | VDD 1.94%, VDD_SW 0.96%, VSS 2.22% | `make check-ir` in `so_rec15` |
| power at the workload | estimate | 127.4 mW at TT, 86.5 mW of it in the macros | sign-off power, `so_rec15` |
| DRC, LVS | clean | DRC clean, LVS clean | `so_rec15` |

## Exit criteria

| criterion | result | run |
|---|---|---|
| sign-off in all four modes | `SIGNOFF OPEN`, 30 checks passed, slack 96 of 96 items, electrical 25 of 25, frozen 6 of 6 against release 1.4's database; goals open (3 of 6 items, the workload's ingress, egress and refill rates) | `so_rec15` at `d762fc6` |
| VDD_SW-off four-state simulation | no unknown at an always-on register or block output, on the RTL and on the synthesized, placed and final netlists; with random region outputs, every always-on register and block output equal to the twin's on the RTL and the final netlist | `make check-sw-off*` in `so_rec15` |
| MBIST on the final netlist in simulation | March C- passes on all 13 macros | `make check-mbist-final` in `so_rec15` |
| IR drop on all three rails | VDD 1.55%, VDD_SW 0.77%, VSS 1.78% against 2.4%; VDD 1.94%, VDD_SW 0.96%, VSS 2.22% against 3% at 1.25 times | `so_rec15` |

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

Release 1.2 is commit `09aa96a`: the RTL, constraints, bench, outline, pins and
bump sites of release 1.1, with a layout flow that puts far fewer hold cells in
(`runs/2026-12-24-hold-and-routing-room.rst`) and the eco extraction and
channel rails of `runs/2026-12-24-extraction-and-channel-rails.rst`. Its record
run `so_rec12b` (`make signoff SIGNOFF_FLAGS=--record` on a clean clone of
`3b971bc`) passed 29 checks and every own check, and wrote `runs/signoff.csv`.
Its release run `so_rel12b` (`signoff run signoff/dakara_sq.toml --release` in
the same clone at `09aa96a`) ended in `SIGNOFF PASS` with 30 checks, the record among them. Both
are recorded in `runs/signoff.rst`.

The first build of release 1.2, commit `19660b6` (record run `so_rec12`, release
run `so_rel12`), also passed sign-off, but with hold at FF +0.8 ps against the
eco's +6.0 ps and a drop at 1.25 times of 2.38% on VDD and 2.40% on VSS, worse
than release 1.0's. Releases 1.0 (`3d5e6b3`) and 1.1 (`9ce8c59`) and that first
build rebuild from their own commits.

What changed in the flow:

* each SRAM clock pin gets a buffer of its own, fed one tree level above the
  net over its input registers, so that most SRAMs are clocked ahead of the
  registers that feed them;
* the hold cells HB1xp67 to HB4xp67 are free for repair. The other fractional
  drives stay barred, each pattern with its reason in `flow/config.mk`, and the
  specification's table gives the cells' delay, area and leakage;
* the clock tree and global-route repairs mend only hold misses beyond 10 ps,
  and the eco mends the rest to its 7 ps margin without padding ends that meet
  it;
* the eco and the hand-off views extract with OpenROAD from a DEF, with the
  platform's via resistances, which gives sign-off's own SPEF
  (`flow/eco/extract.tcl`, `tools/README.rst`). The layout tool's extraction had
  read the worst hold end 7.8 ps better than sign-off;
* the eco runs a second round of repair and routing where its first leaves an
  end below its margins or a slew miss;
* every row end more than 2.7 um from an M5 pair over its rails gets a pair of
  its own (`flow/power/grid.tcl`), so that the bank channels' rails are fed at
  both ends;
* setup repair aims at 50 ps (47 ps in the eco), the specification's 5% of the
  period;
* every pin is placed from `flow/floorplan/pins_frozen.tcl`, release 1.1's pin
  shapes, so that the floorplan can change without moving a pin.

| figure | release 1.1 (`so_rec11b`) | first build (`so_rec12`) | release 1.2 (`so_rec12b`) |
|---|---|---|---|
| placed cells | 117,829 | 105,121 | 106,413 |
| hold cells (tree, global route, eco) | 13,922 (9,022, 2,719, 2,181), BUFx2 and BUFx4 | 1,786 (272, 310, 1,204) | 2,778 (599, 800, 1,379), HB1xp67 to HB4xp67 |
| standard cell area (sign-off) | 18,098 um2 | 16,939 um2 | 17,025 um2 |
| utilization | 55.7% | 53.8% | 54.0% |
| routed wire length (sign-off) | 1,364,474 um | 1,376,843 um | 1,378,920 um |
| global-route overflow, first and last report | 509, 482 tracks | 472, 539 tracks | 467, 489 tracks |
| detailed-route violations | 0 | 0 | 0 |
| setup at SS, `func`, `func_sw_off`, `mbist` | +56.4 ps | +96.9 ps | +89.9 ps |
| setup at SS, `scan_shift` | +750.1 ps | +712.4 ps | +712.9 ps |
| hold at FF, every mode | +10.1 ps | +0.8 ps | +6.4 ps |
| eco's final slack, setup SS / hold FF | +53.0 / +10.1 ps | +91.3 / +6.0 ps | +89.8 / +7.0 ps |
| power at the workload (TT) | 126.1 mW | 125.7 mW | 125.8 mW |
| static drop at the workload, VDD / VDD_SW / VSS | 1.67 / 0.77 / 1.84% | 1.90 / 0.77 / 1.92% | 1.54 / 0.76 / 1.75% |
| static drop at 1.25 times | 2.09 / 0.96 / 2.29% | 2.38 / 0.96 / 2.40% | 1.93 / 0.96 / 2.19% |
| clock insertion at SS / FF (`make check-clock`) | 317.0 to 406.2 / 170.4 to 225.4 ps | 215.2 to 274.5 / 138.6 to 178.4 ps | 248.8 to 299.7 / 154.9 to 189.0 ps |
| port-register skew, largest of all modes and corners (sign-off `clocks`) | 70.5 ps | 27.0 ps | 21.8 ps |
| SLVT share | 6.4% | 10.1% | 9.9% |
| coverage, mutants (default draw) | 99.0% / 97.8%, 28 of 30 and 15 of 20 | the same | the same |

Release 1.2's clock insertion is read on an extraction with the cuts'
resistance. The first build's clock report read the layout tool's own
extraction, which left them out, so the two columns do not compare directly.

Aims of this release:

* at least 40% fewer hold cells than release 1.1: met, 80% fewer (2,778 against 13,922);
* placed cell area and power at the workload below release 1.1's: met, 17,025 against 18,098 um2 (-5.9%) and 125.8 against 126.1 mW (-0.2%);
* global-route overflow zero: not met. The released flow's run gave 467 tracks in the
  first report, the best of all runs. Wider channels, blocked channels, a capped
  corridor, a sparser clamp band and a tighter placement target gave 488 to 1,292. The cause is the pins
  of two banks that each 14 um channel feeds into the corridor.

Closed in this release:

* the hold cells counted by what they fix and by stage, before and after
  (`make hold-report`), with each group's cause;
* one choice of hold cell, in the plan and the flow alike;
* the eco's overshoot of its hold margin (+10.1 ps against 6 ps in release 1.1);
* the eco's timing against sign-off's: the same extraction, so that sign-off
  reads hold at FF +6.4 ps where the eco ended at +7.0 ps;
* the drop at 1.25 times below release 1.0's on every rail, VDD_SW equal;
* the eco's own check stopping on a few slew misses after its routing (four of
  the study's runs): the second round mends them;
* `make views-paths` passes: the region's two scan outputs are excepted with
  their cause, a model arc written for `test_mode` at its largest slew
  (`runs/2026-12-23-views.rst`);
* setup at SS kept at the specification's 5% by the flow's own aim, where it
  had come from the tool's reserve;
* the views rebuilt: the Liberty models change, the LEF abstract and the pin
  table are byte for byte release 1.1's;
* the README names releases by commit; the repository carries no tags.

Open:

* global-route overflow, as above; detailed routing ends with no violation;
* four SRAMs (banks 1 low, 2 high, 2 low and 3 low) are still clocked 2.6 to
  43.1 ps after the mean of their input registers at FF, and the SRAM inputs keep
  884 hold cells;
* the hold cells of the tree and global-route stages rose from 582 to 1,399
  against the first build with the same repair settings; not traced beyond the
  new grid moving placement;
* the five mutant draws were not run again on this build: the RTL, bench and
  tests are identical to those of `8074d19`, on which they were run, each equal
  to release 1.1's (`runs/2026-12-23-mutant-draws.rst`). The default draw ran in
  `so_rec12b` and `so_rel12b`;
* the items left open by release 1.1 above.

## Release 1.3

Release 1.3 is commit `269d329`: release 1.2's layout with one functional
change made as an ECO (`runs/2026-12-24-first-error-eco.rst`). `AXI_ERRORS`
[63:32] now records the first failed transfer since `rst_n` (spec, First error;
interface, DRAM use), for review finding C1 of release 1.2. The change's
specification was reviewed before its RTL was written, and its twelve findings
are in the review table (E1 to E12). Its record run `so_rec13` and release run
`so_rel13` are recorded in `runs/signoff.rst`.

How it was made:

* `eco/base_rebuild.sh` (`make base`) rebuilds release 1.2's final database
  from commit `09aa96a` with that commit's own flow at 8 threads and fails
  unless its final DEF has release 1.2's checksum
  (`8e3b5b52bd763c28f975ac93933ef255`, 10 min 27 s). It failed as it must on
  commit `19660b6` and on a DEF with one placement moved (`make base-bad`);
* the RTL change (`eco/first_error/rtl.patch`) and the bench's additions
  (`eco/first_error/bench.patch`) are applied to a copy of `rtl/`, `tb/`,
  `model/` and `tests/own/` in `build/eco/src`, which synthesis, the bench and
  the own checks read;
* the layout patch is the RTL change's new logic as a module on the base's nets
  (`eco/first_error/patch.sv`, with `binding.tcl`), synthesized at 560 ps;
  `flow/change/apply.tcl` (`make change`) adds its cells beside the logic they
  join, wires them, stitches its 32 scan flops into the always-on chains, routes
  the changed nets again and hands the base's cells to the timing eco as
  dont_touch;
* release 1.2's timing eco (`make eco`) then repairs setup, hold and slew in
  every mode at both corners on the OpenROAD extraction, and writes the GDS.

The layout tool's own netlist update refused the database for its power
domains (`tools/README.rst`).

Sign-off's `frozen` check compares the final DEF with the rebuilt release 1.2
DEF and keeps ports, pins, pin order, outline, placement and clock tree, the
32 new registers excepted from the clock tree as new sinks on its leaves:

| frozen figure | `so_rec13` |
|---|---|
| cells added | 418 |
| cells removed | 0 |
| cells resized | 0 |
| cells moved | 0 |
| nets routed again | 1,453 |

The 418 cells added are 345 of logic (the patch, 32 scan flops among them),
10 scan buffers, 55 buffers and 8 hold cells of the eco, and no clock cell; only
fill cells were removed or replaced. The change stage routed 482 of release 1.2's
nets again and 355 new ones, and the eco 194 more; the rest of sign-off's count
are nets of release 1.2 whose wires the eco's router moved without a change of
pins. The 32 new registers take their clock from 8 leaves of the ungated tree,
within 1.2 ps of the register beside them at SS and 1.3 ps at FF (`make
change-skew`), and the 14 always-on chains hold 1,587 or 1,588 flops.

| figure | release 1.2 (`so_rec12b`) | release 1.3 (`so_rec13`) |
|---|---|---|
| placed cells | 106,413 | 106,831 |
| standard cell area (sign-off) | 17,025 um2 | 17,081 um2 |
| utilization | 54.0% | 54.0% |
| routed wire length (sign-off) | 1,378,920 um | 1,398,789 um |
| registers (synthesis) | 25,211 | 25,243 |
| setup at SS, `func`, `func_sw_off`, `mbist` | +89.9 ps | +58.9 ps |
| setup at SS, `scan_shift` | +712.9 ps | +713.0 ps |
| hold at FF, every mode | +6.4 ps | +6.4 ps |
| eco's final slack, setup SS / hold FF | +89.8 / +7.0 ps | +53.5 / +7.0 ps |
| power at the workload (TT) | 125.84 mW | 125.93 mW |
| static drop at the workload, VDD / VDD_SW / VSS | 1.54 / 0.76 / 1.75% | 1.54 / 0.76 / 1.75% |
| static drop at 1.25 times | 1.93 / 0.96 / 2.19% | 1.93 / 0.96 / 2.19% |
| clock insertion at SS / FF (`make check-clock`) | 248.8 to 299.7 / 154.9 to 189.0 ps | 248.9 to 300.0 / 154.9 to 189.1 ps |
| port-register skew, largest (sign-off `clocks`) | 21.8 ps | 21.9 ps |
| clock slew at TT | 34.2 ps | 39.8 ps |
| scan flops, always-on chains | 25,108, 1,584 or 1,585 | 25,140, 1,587 or 1,588 |
| SLVT share | 9.9% | 9.9% |
| coverage, mutants (default draw) | 99.0% / 97.8%, 28 of 30 and 15 of 20 | 99.0% / 97.8%, 28 of 30 and 15 of 20 |

Closed in this release:

* the first-error record of `AXI_ERRORS` (C1), with its specification
  reviewed (E1 to E12), the model predicting it, and the bench comparing all 64
  bits in every run that injects errors and in a test of its own
  (`+then=first_error` after `resets`: each kind of transfer in turn with
  `rst_n` between, later errors that must not overwrite it, and a B and an R
  error at one edge);
* the VDD_SW-off check reads the record across two power-downs, and the
  `power` run across the off period and power-up;
* a functional ECO flow that the next change can reuse: release 1.2's database
  rebuilt and held to its checksum, a patch module with its binding, the change
  stage and release 1.2's timing eco;
* sign-off's `frozen` check judged against release 1.2's rebuilt database;
* the default mutant draw and seeds 11, 23, 37 and 59 at or above release 1.2's
  figures, with no survivor in the new logic
  (`runs/2026-12-23-mutant-draws.rst`);
* the hand-off views rebuilt: the LEF abstract and the pin table byte for byte
  release 1.2's, each Liberty figure that moved traced to its cause.

Open:

* the bench orders errors from the ports, with a window for segment reads that
  rests on a probe; two errors within each other's windows may be returned
  either way (`runs/2026-12-24-first-error-eco.rst`);
* ten of the new scan flops went to far chains to keep the chains within one
  flop of each other, and one was stitched onto the output path of
  `axi_awburst[0]` (+17 ps at SS);
* `rst_n`'s setup arc in the Liberty models grew by 26.9 ps at SS, through the
  patch's reset logic (the chip times `rst_n` from the pin, so no budget moves);
* no global route of the block ran, so its overflow was not measured again;
* the items left open by release 1.2 above.

## Release 1.4

Release 1.4 is the RTL, bench and constraints of release 1.3 with eight defects
mended, the workload measured as the documents state, and a new layout of the
whole design. Each defect has a test in the bench that failed on release 1.3's
design and passes now, at 12 queues and at 20
(`runs/2026-12-25-release-1.4.rst`).

| figure | release 1.3 (`so_rec13`) | release 1.4 (`so_rec14`) |
|---|---|---|
| placed cells | 106,831 | 110,419 |
| standard cell area (sign-off) | 17,081 um2 | 17,407 um2 |
| utilization | 54.0% | 54.6% |
| routed wire length (sign-off) | 1,398,789 um | 1,519,963 um |
| registers (synthesis) | 25,243 | 25,341 |
| global-route overflow, first and last report | not run (release 1.2: 467, 489 tracks) | 1,209, 1,065 tracks |
| setup at SS, `func`, `func_sw_off`, `mbist` | +58.9 ps | +70.9 ps |
| setup at SS, `scan_shift` | +713.0 ps | +731.3 ps, `scan_en` now timed |
| hold at FF, every mode | +6.4 ps | +7.0 ps |
| eco's final slack, setup SS / hold FF | +53.5 / +7.0 ps | +70.5 / +7.1 ps |
| power at the workload (TT) | 125.93 mW | 127.35 mW |
| static drop at the workload, VDD / VDD_SW / VSS | 1.54 / 0.76 / 1.75% | 1.55 / 0.77 / 1.78% |
| static drop at 1.25 times | 1.93 / 0.96 / 2.19% | 1.93 / 0.96 / 2.22% |
| clock insertion at SS / FF (`make check-clock`) | 248.9 to 300.0 / 154.9 to 189.1 ps | 251.0 to 317.1 / 155.9 to 212.6 ps |
| port-register skew, largest (sign-off `clocks`) | 21.9 ps | 44.4 ps (limit 46.9) |
| clock slew at TT | 39.8 ps | 59.8 ps (limit 60) |
| scan flops, always-on chains | 25,140, 1,587 or 1,588 | 25,238, 1,594 or 1,595 |
| SLVT share | 9.9% | 10.9% |
| coverage, mutants (default draw) | 99.0% / 97.8%, 28 of 30 and 15 of 20 | 99.0% / 97.7%, 29 of 30 and 15 of 20 |

Closed in this release:

* no spill is applied once the drain has begun, and the command and staging
  valids into the region are gated while it is isolated, so no command is
  issued twice across a power cycle (`power`, 40 power cycles with spill and
  refill running);
* `pwr_ack` for a request first sampled at edge k + 1 after `rst_n` (`power`);
* BIST restarted by `rst_n`, or started at its release, waits until the region
  is powered and reads 0x0005 (`mbist`, `test_mode` 0 and 1);
* no page-table, ring or new segment request once `dram_enable` is 0; the
  interface says which started work finishes (`mapset`);
* near spills while another queue drains through refill, and spill and refill
  at rest once nothing enters or leaves (review finding F4) (`spill`);
* one beat a cycle in and out for queues fed in short bursts (`stream`, 2 to 12
  queues in bursts of 4, 8 and 16), and staging slots freed at the last W beat;
* the workload measured with R and B 100 cycles after AR and the last W beat,
  over two fills and two queue orders, its figures the slowest case;
* `scan_en` timed in `scan_shift`, and `rst_n` in test mode changed only with
  `clk` stopped, in the constraints, the crossing's reason and the notes;
* input ports whose net took logic beside their buffer get a buffer of their
  own again in the eco;
* seven statements of the documents made true of the block.

Open:

* the workload: 30.36 GB/s in, 28.70 out, 14.53 spill and
  13.02 refill at its slowest case, against 34.1 and 15 (four goals in
  `signoff/pending`). A second ingress write bus met every target at seed 1 but
  did not route (overflow 3,980 to 6,500 tracks, 150 shorts over the banks);
* over seeds 1 to 7 at 12 queues the slowest workload case gives 30.36 to 31.27
  GB/s in, 28.38 to 29.46 out, 14.13 to 14.79 spill and 12.91 to 13.39 refill,
  and at 20 queues (seed 1) 31.44, 30.01, 14.79 and 13.63;
* the clock tree keeps little margin: slew 59.8 ps at TT against 60, and port
  registers within 44.4 ps of the mean against 46.9 (21.9 and 39.8 ps in
  release 1.3), not traced;
* global-route overflow of 1,209 tracks in the first report, against 467 in
  release 1.2; detailed routing ends clean;
* the `power` test of the drain passes with either of its two mends alone, so it
  does not tell them apart;
* the near-spill exception for a queue that refills counts seven visits, a
  margin over the three seen, not a bound;
* after `dram_enable` falls, up to two applied spills and one offered segment
  read still finish, and software sees the end only as no AXI transfer
  outstanding;
* the churn run at 20 queues (`make bench-q20`) still fails as in release 1.0;
* no release run, other mutant draws than the default, or `make views-paths` on
  release 1.4;
* the items left open by release 1.3 that this layout did not settle: the
  first-error bench's ordering window, typical-only SRAM models, survivors by
  argument, review finding F8.

## Release 1.5

Release 1.5 is release 1.4 with one defect mended (D9 in
`doc/design_review.rst`), laid out as a functional ECO on release 1.4's
routed database (`runs/2026-12-25-release-1.5.rst`). At 20 queues ingress
stopped while one queue drained through refill, for as long as that queue had
content in DRAM (15,719 to 18,238 cycles for every queue d of 0 to 19): its
refills, up to its lookahead, took each frame that egress freed, and the other
queues held three frames each, which offer no spill. A refill two or more
segments beyond its queue's head now takes a frame only while more frames than
the reserve and one are free. The bench's `refill_stop` test runs the case;
`make bench-q20-refill` runs it at 20 queues in continuous integration, and
sign-off runs it as the own test of the fault `refill_takes_ingress_frame`,
which takes the new term out.

How the layout was made:

* `eco/base_rebuild.sh` (`make base`) rebuilds release 1.4's final database
  from commit `6d78bf2` with that commit's own flow at 8 threads and fails
  unless its final DEF has release 1.4's checksum
  (`7a48e845733fbb8c178c6e9daa1cf220`; 16 min 36 s from a clean extract, run
  `base14`). `make base-bad`, part of `make check-own`, gives it a DEF with one
  placement moved, which must fail;
* the new term enters the layout only at the D input of the register
  `u_sched.refill_go`. `eco/refill_room/patch.sv` computes it from the QN
  nets of the registers `u_frames.free_count` and `u_sched.distance_cursor`
  and ANDs it into the base's next-state value; `eco/refill_room/binding.tcl`
  names those nets and splices the patch in at the flop's D pin. Synthesis
  gives 15 cells and no register;
* `make change` (`flow/change/apply.tcl`, release 1.3's change stage) adds
  the cells with every base cell locked and routes the 40 changed nets again;
  `make eco` then repairs on the extracted layout with every base cell
  dont_touch (run `change15`): 2 slew buffers and 6 hold cells, setup
  +70.49 ps at SS and hold +7.07 ps at FF on its own extraction, against
  release 1.4's +70.53 and +7.07;
* `make eco` on a clean clone rebuilds the base, the change and the eco and
  writes a final DEF byte for byte the signed-off one (md5
  `026f07167d77cab1dc63a34da8597b6b`, 27 min 26 s);
* sign-off's `frozen` check compares the final DEF with the base's: ports,
  pins, pin order, outline, placement and clock tree are unchanged, with 23
  cells added, none removed, resized or moved, and 68 nets routed again
  (`so_rec15`); `equiv` and `rtl` prove the patched layout equal to the
  resynthesized RTL and to the RTL.

Five layouts of the whole design from synthesis came first and did not close:

| layout run | flow | eco's end |
|---|---|---|
| `rel15_d52` (`9ae1126`) | release 1.4's (placement density 0.52) | setup -35.6 ps at SS, 65 slew misses |
| `rel15_rounds` (trial) | as `rel15_d52`, eco rounds up to four | setup -62.0 ps in round 3, stopped |
| `rel15_d48` | density 0.48 | setup -25.8 ps after round 1, stopped by hand |
| `rel15` (`9d89216`) | density 0.48, threshold-voltage swaps as the eco's last step | setup +47.6 ps, hold +6.7 ps, 95 slew misses, 87 detailed-route violations |
| `rel15_slew` (trial) | density 0.52, swaps, slew repaired with 30% in hand | setup +30.9 ps, hold +6.6 ps, 174 slew misses, 1,766 detailed-route violations |

Their global routes overflowed by 3,365 and 3,833 tracks, against release
1.4's 1,209, and each eco round's routing took the repaired ends in the
corridor between the clamp band and the bank row below zero again. The flow
settings at the head (`flow/config.mk`, placement density 0.48) are those of
`rel15`; `make final` runs them from synthesis, and continuous integration as
far as placement. The released layout does not come from them: its base is
built by `6d78bf2`'s own flow, and the head's `flow/eco/eco.tcl` runs only its
timing eco.

The record run `so_rec15` (above) ended in `SIGNOFF OPEN` with 30 checks
passed. Against release 1.4's `so_rec14`: setup at SS +71.2 ps (+70.9), hold
at FF +7.1 ps (+7.0), power 127.37 mW (127.35), cell area 17,408.5 um2
(17,406.5), placed cells 110,442 (110,419); the clock tree's figures lie within 0.1 ps
and the drop within 0.01 points of release 1.4's, and the LEF abstract and
the pin table are byte for byte release 1.4's.

Closed in this release:

* ingress goes on while one queue drains through refill, at 12 to 20 queues
  (`refill_stop` at 20 queues for every d, longest wait 224 to 345 cycles;
  at 16 queues every d passes before and after);
* the workload's spill rate: 15.72 GB/s at the slowest case (15.33 to 15.99
  over seeds 1 to 7), against 15; its pending row is dropped;
* the first sentence of the interface's DRAM use section says that the
  block starts DRAM transfers only while `dram_enable` is 1;
* the layout of release 1.5, its sign-off in all four modes and its record
  run (`so_rec15`), with the workload's figures in `runs/signoff.csv`.
* `make views-paths` on release 1.5's views: every port's setup and hold
  from the Liberty models agrees with the flat design within 1.5 ps at SS and
  FF (largest difference 0.6 ps; `rst_n`, `scan_out[14]` and `scan_out[15]`
  excepted), where release 1.4's views were not compared.

Open:

* the workload: 32.99 GB/s in, 30.52 out and 13.65 refill at its slowest
  case (seeds 1 to 7: 32.66 to 33.30, 29.86 to 31.08, 12.87 to 13.99), and
  at 20 queues (seed 1) 33.22, 30.48 and 13.73, against 34.1, 34.1 and 15
  GB/s (three goals in `signoff/pending`);
* no layout of release 1.5 from synthesis closes (above); the next change
  of the RTL that an ECO cannot carry needs one;
* the churn run fails at 16 and 20 queues (`make bench-q20`), as before this
  release, with DRAM off;
* the items left open by release 1.4 that this release did not settle: the
  global-route overflow of 1,209 tracks (the layout is release 1.4's), the
  clock tree's slew and port-register skew close to their limits, the drain
  test that passes with either mend alone, the near-spill count of seven as a
  margin, the end of work after `dram_enable` falls seen only as no AXI
  transfer outstanding, other mutant draws, the
  first-error bench's ordering window, typical-only SRAM models, survivors by
  argument and review finding F8.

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
| `eco/` | the functional ECO of release 1.5: release 1.4's rebuild and its checksum, and the patch module and binding of the refill change (`eco/refill_room/`); release 1.3's patches, patch module and binding (`eco/first_error/`), which run only at `269d329` |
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
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the refill_stop runs at 20 queues, synthesis, the flow through global placement, equivalence of the placed netlist with the RTL, the early sign-off of the placed layout and the floorplan check |
| `make bench` | every bench run in Verilator and in the simulator |
| `make bench-q20` | the bench's spill, churn, random and refill_stop runs at 20 queues (churn fails, see Open) |
| `make bench-q20-refill` | the refill_stop runs at 20 queues (queue 0, 9 and 19), which `make ci` runs and sign-off runs as the own test of its fault `refill_takes_ingress_frame` |
| `make model` | the protocol models (needs rumur; outside CI) |
| `make final` | the flow from synthesis to the routed database and GDS, which CI runs as far as placement; not the released layout (see Release 1.5) |
| `make base` | release 1.4's final database, rebuilt from `6d78bf2` in `build/base/src` and held to its DEF checksum |
| `make change` | the refill change on that database: the patch synthesized, its cells added and the changed nets routed again (flow variant `change`) |
| `make eco` | the eco stage on the changed database: extraction, setup and hold repair in every mode at both corners, a buffer of its own again for each input port whose net holds logic, incremental routing, a second round where the first leaves an end short, threshold-voltage swaps alone on the extracted wires where an end still misses, and the final database, DEF, SPEF and GDS of flow variant `eco` |
| `make views` | the hand-off views of the final database in `build/views/` (GDS, netlists, SPEF, SDC, UPF, LEF, Liberty, pin table); LEF, Liberty and pin table are committed in `views/` |
| `make views-paths` | every port's setup and hold slack from the Liberty models against the flat design at SS and FF, held to 1.5 ps (`rst_n`, `scan_out[14]`, `scan_out[15]` excepted and reported) |
| `make views-sdc-corners` | each mode timed one corner a session from its constraints and from its SDC copy, with the differences |
| `make proof-mutants` | proofs that surviving mutants of other draws change no output: seed 59's 23 in `u_rst`, seed 11's 18 in `u_mbist`, seed 11's 11 in the completion clamp (proved at `u_order`), three lost resets in `u_map` (seed 11's control 101, seed 59's 9 and control 107, with the macro wrappers cut out and shared) and one in `u_sched` (seed 37's control 92); and wrong mutants that must fail |
| `make hold-report` | the final database's hold cells by what they fix and by stage, each group's worst hold paths with the hold cells taken out, and the layout's figures, in `build/own/` (a report, not a check) |
| `make check-own` | the own checks (VDD_SW off with unknown and with random region outputs, MBIST, scan shift, SLVT share, clock tree), each also on a bad input |
| `make signoff` | every result from the sources to GDS, the own checks, the whole sign-off run and the IR drop restated at 1.25 times the workload's power (`make check-ir`), outside CI |

`build/` holds every generated file and may be a link to a cache folder.
