# Moire-CQE

Moire-CQE is an NVMe completion-queue engine for a storage-offload ASIC, built in ASAP7 for a 1.0625 GHz core clock (941 ps). It snoops the completion entries that SSDs write into host memory, checks slot and phase tag per queue, looks up each command's context, restores submission order per stream, and delivers the results to the processor complex on two 160-bit lanes. It also requests the SSDs' head doorbells and coalesces notifications on 32 vectors. The engine is eight identical hardened slices (`cqe_slice`, 42 queues, four context banks and four reorder memories each) under a top level (`moire_cqe`) that holds the ingress, the broadcast, the gather and lane merge, the doorbell merge, the notification unit and the register bridge in a spine between two rows of slices.

![Placed top level, cells coloured by unit along the spine](runs/pictures/moire_cqe_place.png)

The design is **not signed off**. The slice has been taken through the flow to GDS and its views, and through a full `signoff run`: SIGNOFF OPEN, that is, seven checks fail and every failing item stands in `signoff/pending` with its cause (runs/slice_route.rst). The top has been taken through placement and its clock tree on the routed slice's views; its global route converged without overflow, and its detailed route was started and stopped in its first iterations to land this record, so it has no routed database, GDS or sign-off run yet (runs/top_route.rst). The table gives each target of the specification against the latest measured figure and the run that gave it.

![Routed slice, drawn by the final stage](runs/pictures/cqe_slice_final.png)

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 28 ps setup uncertainty | 941 ps | slice -71.6 ps, 570 endpoints, -6.96 ns in all (sign-off, extracted); top -164.8 ps after its tree (placement parasitics), all but the `ntf_ready` paths and the notification counters above -20 ps, and -131.3 ps (-57.0 ns in all) at the end of its global route stage | slice: `signoff run signoff/cqe_slice.toml`, configuration of 7cbd7c8 on the slice routed at b89953d, repaired by the ECO stage of 6c9e00d and finished at d28ec03 (runs/slice_route.rst); top: 6d01953 (runs/top_route.rst) |
| hold at FF, 8 ps uncertainty | met | slice -1.3 ps at 4 memory write-data pins (sign-off); top +9.5 ps after its tree, -59.4 ps at the end of its global route stage | same |
| throughput, entries spread over slices | 2.0 completions per cycle | 2.0 (`bench_completions_per_cycle`); 60 of 60 workload seeds at 2.000 | `signoff run signoff/moire_cqe.toml --only bench`, commit bbd3e79 (runs/lane_balance.rst) |
| snoop beat to completion lane | at most 13 cycles | 12 (`bench_latency_cycles`) | same |
| code coverage, each level | 90% of lines and of branches | lines 100% at both; branches 97.7% slice, 99.1% top | slice sign-off run above; top 6a4a5c8 (runs/coverage.rst) |
| mutants | the locked bars | slice 90% (27 of 30), control 100% | slice sign-off run above |
| cells | slice about 22,000, top about 17,000 | slice 23,078 at synthesis, 25,794 routed; top 47,884 at synthesis, 59,571 after its tree | runs/slice_route.rst, runs/top_route.rst |
| slice utilization | 53% | 53.08% placed (`make check-slice-utilization`, PASS) | runs/slice_route.rst |
| SLVT share | at most 28% | slice 12.8% routed; top 4.7% after its tree (flow reports; `make check-slvt-share` needs the top's final database) | runs/slice_route.rst, runs/top_route.rst |
| plain channels | at most 12 um | 11.872 um between columns, 11.664 um at the edges (`make check-channel-widths` on the placed top of d72d15c; the outline's width has not changed since) | d72d15c |
| scan shift through every chain | every chain | routed slice: 4 of 4 chains (`scripts/check_scan_shift.py --levels cqe_slice` on its final netlist); top: 40 of 40 on the placed top of a1c6e20 | runs/scan_shift.rst |
| skew through the hierarchy | 100 ps | not measured flat on routed netlists; within the slice, registers at 233 to 289 ps and memories to 309 ps at SS after the tree; port-register skew 28.4 ps against 47.05 ps (sign-off) | runs/slice_route.rst |
| insertion delay (specification: 300 ps, 160 top and 140 slice) | 300 ps | not met: slice 224 to 310 ps (its view); top registers at 694.5 ps mean after the tree | runs/top_route.rst |
| static IR drop per rail | 3% (1.5% each level) | slice 0.42% VDD, 0.73% VSS (sign-off, supplies ideal at its M5 pins) | slice sign-off run above |
| power | none set | slice 63.18 mW at TT on the workload test (sign-off) | same |
| routing, DRC, LVS | clean | slice: 21 router violations, 7 shorts and 2 M4 spacing markers in one stretch of the queue state's selects; top: global route without overflow after 27 extra rounds, not yet detail-routed | runs/slice_route.rst, runs/top_route.rst |

## Tools

The project needs the installed sign-off command `signoff` (the project's sign-off: only `SIGNOFF PASS` is signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, used where it lies. `make model` needs the Debian package `rumur`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: the checks run on every landing (see below) |
| `make slice-place`, `make top-place` | a level through synthesis, floorplan, power grid, placement and repair; outputs in `build/<level>/` |
| `make slice-cts`, `slice-groute`, `slice-route`, `slice-eco`, `slice-final` | the slice's clock tree, global route with repair, detailed route and fill, timing ECO on the routed block, extraction and final reports (the same targets exist for the top) |
| `make slice-abstract`, `make slice-gds` | the routed slice's LEF, Liberty (one corner a session) and GDS; the netlist, SPEF and SDC are written by `slice-final` |
| `make signoff` | every level to GDS, `signoff run` of each level and every own check with its bad input (hours, outside CI) |
| `make check-NAME`, `make check-NAME-bad` | an own check, and the bad input that it must refuse: `slvt-share`, `slice-utilization`, `channel-widths`, `scan-shift`, `flat-timing`, `core-skew`, `insertion-delay`; results in `build/checks/` |
| `make check-floorplan` | holds the placed slice to the floorplan and scan targets |
| `make top-picture` | the placed top drawn by unit |
| `make fourstate` | four-state Icarus run: no control output unknown after reset |
| `make model` | the two Murphi protocol models (outside CI) |
| `signoff run signoff/<level>.toml` | the sign-off of a level |

`make ci` runs, at both levels, `signoff run --only lock,design,bench,coverage,mutants`; the slice flow through global placement; the top's synthesis, with the slices as black boxes; `signoff run --early` on the placed slice and on the top's netlist; the floorplan target check, which must also refuse a damaged copy of the slice; and the four-state run, which must also refuse a run without reset. It ends with a line `ci: N passed, N failed`. On a fresh clone of commit c9e2f83, through `.ci/run` with an empty HOME, it took 9 minutes (10 passed, 0 failed). Each partial sign-off run in it writes to a folder of its own under `build/ci/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, and the project's models of the two memories in `rtl/macros/` |
| `tb/`, `model/` | the self-checking testbench, the reference model and the Murphi models |
| `constraints/` | SDC for `func` and `shift` at each level |
| `flow/` | the Yosys and OpenROAD scripts, one per stage, and each level's settings, floorplan, pins and power grid |
| `signoff/`, `designs/` | sign-off configurations, the locked limits and the design descriptions |
| `scripts/` | the project's own checks and the CI script |
| `doc/` | the specification, the interface, the integration notes, the design review and the protocol models |
| `runs/` | the runs table and the records of the runs that decided something |

## Open items

What is not met or not yet run, each with its record. The slice's failing sign-off items are listed in `signoff/pending` with the same causes.

- The top has no routed database, GDS or sign-off run. Its global route after the tree converged to zero overflow after 27 extra rounds (64 minutes), and the stage ended at -131.3 ps setup at SS (worst at the notification counters) and -59.4 ps hold at FF after its hold repair gave up; its detailed route was started and stopped in its second iteration (28,966 violations after the first) to land this record (runs/top_route.rst). `ntf_ready` misses the enables of the notification output gate copies by up to 165 ps at SS, and the notification counters miss by up to 55 ps from the lane stage: the notification unit sits at the west end and its inputs come from the east.
- The slice misses setup at SS by 71.6 ps (570 endpoints) after the ECO stage, and hold at FF by 1.3 ps at four memory pins. Its detailed route leaves 21 violations in the queue state's read selects, the stretch where the third run also failed; that stretch needs lower local density or cell padding before the slice's next run.
- The slice's final netlist gives each `scan_out` a second driver (a placeholder that the scan stitch left in place). `flow/scan_stitch.tcl` is fixed, but the slice in the build predates the fix. Two tie-high nets into memory pins were split into channel buffers with 129 loads each and break the slew limit; `flow/split_memory_nets.tcl` now leaves constant nets to the tie repair, also after the slice in the build was made. Both fixes rerun the slice from global placement, which was not done this session.
- Skew through the hierarchy (100 ps) has not been measured flat on routed netlists, and the insertion delay of the specification (300 ps) is not met at either level's tree.
- The top's ECO stage has not been run; the full reroute that it makes would take about an hour at the top.
- RTL freeze is declared at commit 90315a8 (specification, RTL freeze), with the outline fixed at 738.944 by 235.98 um (174,376 um2, 3.1 to 1) from the slice of 170 by 86.4 um that places at 53%. The last two RTL changes before it are both at the top: a two-place output stage for notifications at the east end with credits to the choice registers, so that `ntf_ready` reaches only registers beside its pin, and a register of the lane report beside the notification counters, so that the lane stage's wire to them gets a whole cycle (specification, Notification choice). The top that was routed to GDS in this pass was built from the RTL before both changes; the frozen RTL has not been taken through the top's flow yet (runs/top_route.rst).
- The top synthesizes to 48,074 cells (47,884 before the two changes above) against the estimate of 17,000, because of the storage that the flow-control loops need (runs/top_placement.rst). It is within the size check's 1.5 times the planned 34,000.
- The top's IR estimate at the slices' pins was 2.4%, over the top's 1.5% share (an estimate on the 42.12 um spine, not a sign-off figure).
- Workload seed 80 gives 1.998 completions per cycle (runs/lane_balance.rst).
- Mutants survive at both levels within the bars (runs/mutants.rst), and the three saturating error counters of `cqe_slice_cfg` are not reached by the bench (runs/coverage.rst). The sixth place of the entry queue and one entry of the context write buffer are never used.
