# Moire-CQE

Moire-CQE is an NVMe completion-queue engine for a storage-offload ASIC, built in ASAP7 for a 1.0625 GHz core clock (941 ps). It snoops the completion entries that SSDs write into host memory, checks slot and phase tag per queue, looks up each command's context, restores submission order per stream, and delivers the results to the processor complex on two 160-bit lanes. It also requests the SSDs' head doorbells and coalesces notifications on 32 vectors. The engine is eight identical hardened slices (`cqe_slice`, 42 queues, four context banks and four reorder memories each) under a top level (`moire_cqe`) that holds the ingress, the broadcast, the gather and lane merge, the doorbell merge, the notification unit and the register bridge in a spine between two rows of slices.

![Placed top level on the mended RTL, cells coloured by unit along the spine](runs/pictures/moire_cqe_place.png)

The design is not signed off: the project's checks of the skew through the hierarchy (`make check-core-skew`) and of the clock insertion delay (`make check-insertion-delay`) fail on the top of record and on rev B and stand in `signoff/pending`, and the databases of the top and rev B behind the figures below were built across several sessions in a build folder that no longer exists, not by one `make signoff` run from a clean checkout. A `make signoff` run from an empty build on commit e7f6460 rebuilt the slice with the same figures at every stage and the same LEF, and its sign-off again ends SIGNOFF PASS, but that run had taken the top only through its ECO stage, with the record's figures, when this was written, and it cannot end within the session that runs it (runs/release_run.rst). Since the clock trim of the top (runs/clock_trim.rst) the skew over every core register is 94.8 ps on the top and 97.7 ps on rev B, within the 100 ps of the requirements, but the plan's split of that budget is not met (among the top's registers 94.8 ps and inside a slice 86.6 ps, against 40 ps each), and the insertion delay is 857.5 ps against the specification's 300 ps, from the top's clock trunk along the spine and the trees below it. The project's other checks pass on both revisions, and the `signoff run` verdicts of the slice, the top and rev B pass. After the earlier layouts of record, three faults that new bench runs found were mended in the RTL (a second stream flush lost while a slice holds no completion credit, a notification count that stopped at 255, and a flushed completion that did not name its slice), and the top's floorplan was changed: the lane window is the east 96 um, every chip-bus band is blocked over the full height, and each gap between bands holds one M7 strap pair. The slice was laid out again on the mended RTL (flow of commit 7105a10), and its sign-off (`signoff run signoff/cqe_slice.toml --record`) ends **SIGNOFF PASS** with 28 checks passed, also when run again on the present bench. The top was laid out again from synthesis on that slice's views and the new floorplan (flow of commit 44312b3, runs/mended_rtl.rst), and its fix stage then trimmed its clock on the routed database by flavour swaps of 34 clock buffers (commit 0e915e2). Its sign-off (`signoff run signoff/moire_cqe.toml --record`) ends **SIGNOFF PASS** with 29 checks passed: setup +9.8 ps at SS, hold +8.6 ps at FF, IR drop 0.945%, routing, DRC and LVS (runs/clock_trim.rst). Revision B, the I/O ECO on the trimmed top, ends **SIGNOFF PASS** with 30 checks passed (`signoff run signoff/moire_cqe_revb.toml --record`: setup +1.3 ps at SS, a thin margin on `cpl0_ready`, hold +8.8 ps at FF, runs/top_revb.rst, "Rev B on the trimmed top").

![Routed slice of record, drawn by the final stage](runs/pictures/cqe_slice_final.png)

![Routed top of record, drawn by its final stage: slices in two rows, the spine between them, the lane pins in the east 96 um window on the north edge](runs/pictures/moire_cqe_final.png)

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 28 ps setup uncertainty | 941 ps | met: slice +8.6 ps, top +9.8 ps (sign-offs; the top's worst path into an echo register, which the clock trim clocks 11.5 ps earlier); flat through the hierarchy +8.8 ps, inside slice 0 on the slice's own worst path, and no pin over its transition limit (`make check-flat-timing`, PASS); rev B +1.3 ps at sign-off (`cpl0_ready`, a thin margin) and +5.3 ps flat (PASS) | runs/mended_rtl.rst; runs/clock_trim.rst; runs/top_revb.rst |
| hold at FF, 8 ps uncertainty | met | slice +1.9 ps, top +8.6 ps, rev B +8.8 ps in both modes at every corner (sign-offs); flat +8.6 ps at FF on both revisions (inside slice 3, a scan input) | same |
| throughput, entries spread over slices | 2.0 completions per cycle | 2.0 (`bench_completions_per_cycle`); 60 of 60 workload seeds at 2.000 | sign-off of the slice of record; `--only design,bench` of the top on the mended RTL; seeds: runs/lane_balance.rst |
| snoop beat to completion lane | at most 13 cycles | 12 (`bench_latency_cycles`) | same |
| code coverage, each level | 90% of lines and of branches | lines 100% at both; branches 97.8% slice, 99.1% top | sign-offs of record; runs/coverage.rst |
| mutants | the locked bars | top 100% (30 of 30), control 100% (20 of 20) on the bench of commit 5058127, in the top's sign-off of record (93.3% and 95% at the sign-off before the clock trim, on the bench of commit 44312b3, with three survivors in the slices' flush tracking that the new bench catches); slice 96.7% (29 of 30), control 100% (20 of 20) on the same bench, also in the slice's full sign-off on it, the survivor a context write buffer's clock that no input reaches, and one mutant set aside by the check (a context bank's chip enable stuck at 1) | `--only design,bench,coverage,mutants` of the top and `--only design,bench,mutants` of the slice on the bench of commit 5058127, and the slice's full sign-off on it; runs/mutants.rst, "Sixth round"; runs/mended_rtl.rst |
| cells | slice about 22,000, top about 17,000 | slice 26,362 placed and routed; top 45,970 routed, buffers and ties aside (sign-off's size check, at most 51,000); both levels at synthesis in doc/specification.rst (Levels and units) | sign-offs of record |
| slice utilization | 53% | 53.24% placed (`make check-slice-utilization`, PASS) | slice of record |
| SLVT share | at most 28% | 10.64% of the slice's cells, 3.69% of the top's, 9.07% over the engine with eight slices (`make check-slvt-share`, PASS) | databases of record |
| plain channels | at most 12 um | 11.872 um (`make check-channel-widths`, PASS) | top of record |
| scan shift through every chain | every chain | 40 of 40 on the top of record and its slice, and on rev B (`make check-scan-shift`, PASS) | databases of record; runs/top_revb.rst |
| skew through the hierarchy | 100 ps | 94.8 ps flat over every core register, 97.7 ps on rev B (126.1 ps before the clock trim); the plan's split not met: 94.8 ps among the top's registers and 86.6 ps inside a slice against 40 ps each, slice means within 8.1 ps of the top's against 20 ps (`make check-core-skew`, FAIL on the split); port-register skew met at both levels (slice 28.5 ps, top 21.9 ps at SS over 625 registers, sign-offs) | runs/clock_trim.rst; `signoff/pending` |
| insertion delay (specification: 300 ps, 160 top and 140 slice) | 300 ps | not met: 857.5 ps to the top's registers (860.3 ps on rev B), 652.8 ps to a slice's clock entry and 203.5 ps inside a slice (`make check-insertion-delay`) | runs/clock_trim.rst; `signoff/pending` |
| static IR drop per rail | 3% (1.5% each level) | slice 0.337% (sign-off, supplies ideal at its M5 pins); top 0.945% VDD and 0.908% VSS (sign-off, supplies ideal over the M7 pin shapes, one strap pair a gap) | sign-offs of record |
| power | none set | slice 64.03 mW at TT on the workload test; top 524.1 mW with each slice at its own figure (sign-off) | sign-offs of record |
| routing, DRC, LVS | clean | no router violation, LVS PASS and DRC PASS at both levels (sign-off) | sign-offs of record |

## Tools

The project needs the installed sign-off command `signoff` (the project's sign-off: only `SIGNOFF PASS` is signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, used where it lies. `make model` needs the Debian package `rumur`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: the checks run on every landing (see below) |
| `make slice-place`, `make top-place` | a level through synthesis, floorplan, power grid, placement and repair; outputs in `build/<level>/` |
| `make slice-cts`, `slice-groute`, `slice-route`, `slice-eco`, `slice-fix`, `slice-final` | the slice's clock tree, global route with repair, detailed route and fill, timing ECO on the routed block, the fix stage (repairs on the ECO's extracted wires and a route among the kept wires, in rounds, then at the top a touch-up of flavour swaps on the routed wires), extraction and final reports (the same targets exist for the top) |
| `make slice-abstract`, `make slice-gds`, `make top-abstract`, `make top-gds` | a routed level's LEF, Liberty (SS, FF and TT, one corner a session) and GDS; the netlist, SPEF and SDC are written by `slice-final` and `top-final` |
| `make top-revb`, `make top-revb-abstract`, `make top-revb-gds` | revision B: the I/O ECO (`eco/revb.tcl`) on the routed rev A top, then its LEF, Liberty (one corner a session) and GDS, all in `build/moire_cqe_revb/`; the ECO also writes the netlist, SPEF and SDC |
| `make signoff` | every level to GDS, rev B included, `signoff run` of each level and of rev B beside the next layout, and every own check with its bad input; outside CI; from an empty build the slice took 2 h 50 min to its views (runs/release_run.rst), and the whole run is estimated at about nine hours from the stage times of earlier top runs |
| `make check-NAME`, `make check-NAME-bad` | an own check, and the bad input that it must refuse: `slvt-share`, `slice-utilization`, `channel-widths`, `scan-shift`, `scan-false-path`, `flat-timing`, `core-skew`, `insertion-delay`; results in `build/checks/`. Make variables name other databases and folders: rev B is checked with `TOP_FINAL_ODB`, `TOP_FINAL_NETLIST`, `FLAT_TOP_NETLIST`, `FLAT_TOP_SPEF` and `FLAT_SDC_func` set to its files, and `CHECKS_OUT`, `SCAN_SHIFT_OUT`, `FLAT_OUT` and `FLAT_REPORTS` to a folder of its own, as `make signoff` does (`scripts/signoff.sh`) |
| `make check-floorplan` | holds the placed slice to the floorplan and scan targets |
| `make check-floorplan-top`, `make check-floorplan-top-bad` | holds the top (the routed one, or `TOP_FINAL_ODB`) to its chip-bus bands, lane window, pins and scan chains, and the damaged copy that it must refuse |
| `make check-floorplan-revb`, `make check-floorplan-revb-bad` | the same on rev B (`REVB_FINAL_ODB`), with the lane pins on the east edge |
| `make report-clock-trunk` | the top's clock trunk on its routed database at SS: each trunk net's layers, buffer delay and wire delay (a report, not a check) |
| `make top-picture` | the placed top drawn by unit |
| `make fourstate` | four-state Icarus run: no control output unknown after reset |
| `make model` | the two Murphi protocol models (outside CI) |
| `signoff run signoff/<level>.toml` | the sign-off of a level (`moire_cqe_revb` for rev B) |

`make ci` runs, at both levels, `signoff run --only lock,design,bench,coverage,mutants`; the slice flow through global placement; the top's synthesis, with the slices as black boxes; `signoff run --early` on the placed slice and on the top's netlist; the floorplan target check, which must also refuse a damaged copy of the slice; and the four-state run, which must also refuse a run without reset. It ends with a line `ci: N passed, N failed`. On a fresh clone of commit 225fc2f, through `.ci/run` with an empty HOME and an environment of PATH, PYTHON_EXE, FLOW_HOME and PDK_ROOT only, it took 12 minutes with the package step (10 passed, 0 failed). Each partial sign-off run in it writes to a folder of its own under `build/ci/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, and the project's models of the two memories in `rtl/macros/` |
| `tb/`, `model/` | the self-checking testbench, the reference model and the Murphi models |
| `constraints/` | SDC for `func` and `shift` at each level |
| `flow/` | the Yosys and OpenROAD scripts, one per stage, and each level's settings, floorplan, pins and power grid |
| `eco/` | the rev B ECO script, which runs on the rev A database (no RTL patch) |
| `signoff/`, `designs/` | sign-off configurations, the locked limits and the design descriptions |
| `scripts/` | the project's own checks and the CI script |
| `doc/` | the specification, the interface, the integration notes, the design review and the protocol models |
| `runs/` | the runs table and the records of the runs that decided something |

## Open items

What is not met or not yet run, each with its record. The failing sign-off items of both levels stand in `signoff/pending` with the same figures and causes.

- The slice's fix stage takes out the supply via stacks of a strap pair over the rows where the ECO route left violations beside it (296 via and landing shapes in three hotspots of the slice of record), and the rails there are fed from the neighbouring pairs 4.32 um away. Sign-off's grid and IR checks pass on it (0.337%); the drop has been analysed with ideal supplies at the slice's M5 pins only, as for every slice figure (runs/slice_route.rst, "Fix stage: via stacks taken out at the read selects"; runs/mended_rtl.rst).
- The slice's repair at global route judges long, heavily loaded nets on estimates, and the extracted detailed route of the write-stage run read 31 ps worse at SS than its global route (-66.4 against -35.4 ps). The wire capacitance matches the estimate within 13%, and resistance has not been compared. The ECO stage's 40 ps setup margin absorbed that loss on this run; it has been seen on one run only.
- Setup through the scan ports is a false path in functional mode (commit f2be460), the scan inputs are listed as static inputs of that mode for the crossings check, and `make check-scan-false-path` proves on the final netlists that every scan input reaches only SI pins with SE held low or slice scan inputs, and that every scan output is driven from one flop or one slice (PASS on the top of record). Hold stays timed there.
- The top's setup closes by a touch-up on the routed database (`flow/moire_cqe/touchup.tcl`), which works on its own extracted reading: flavour swaps on the worst paths' data cells, and, where those leave an endpoint below zero, on the launching register (commit 44312b3). On the top of record it made 54 swaps on data cells and one on a register (`u_cfg_bridge.response_valid[5]`, whose path into the echo gate's enable read -2.4 ps at sign-off without it and +13.6 ps with it). Its reading runs below sign-off's on paths from the input ports, because the port budgets count from a reference register nearest the clock's mean arrival, which the constraints pick when they are read, and the flow's sessions read them before the extracted wires (on the earlier top: `ntf_ready` into `u_notify.queued_valid` +20.7 ps there and -1.8 ps at sign-off). Such paths are therefore worked to 40 ps and the others to 20 ps. The rev B touch-up (`eco/revb_touchup.tcl`) reads the constraints after the wires, as sign-off does; the rev A fix stage and touch-up do not yet. The touch-up's buffer at a port is a BUFx2 with a hold buffer after it, because a lone buffer moved next to its port took 74 ps off the hold slack of the register behind it on a trial (runs/top_fix.rst).
- The top's slew repair runs on estimates, which put long nets under the limit that the extracted wires put over it. On the top of record, the fix stage repaired the 6 nets over the limit on the ECO stage's wires, and its route of every net left 7 pins over it; the touch-up then gave two input ports (`snp_addr[48]`, `snp_data[199]`) a buffer at the port and made one buffer a BUFx24, and sign-off finds no pin over the limit. The worst pin is 4.2 ps under it at SS (`output22733/A`, 0.3158 ns), so the margin is thin.
- The slice views of an earlier top carried no transition limit on their input pins, and `make check-flat-timing` failed on that top with 769 pins inside the slices over their limit (runs/flat_timing.rst). The views of the slice of record give every input but the clock a limit of 315 ps (specification, Slice port budgets), and the flat check passes on the top of record: setup +8.8 ps at SS, hold +8.6 ps at FF, no pin over its limit. The views' timing arcs still assume a sharp edge at the slice pins, so the top's own reading of a slice input path is optimistic by the slower first cell (about 55 ps for a BUFx2 at SS between 5 and 320 ps of input slew); only the flat check sees that, and it finds no miss.
- The core skew over every core register is 94.8 ps on the top of record and 97.7 ps on rev B, within the 100 ps of the requirements since the clock trim (runs/clock_trim.rst), which clocks seven slices 7 to 22 ps later and the echo registers 11.5 ps earlier by flavour swaps of 34 clock buffers; rev B's margin is thin, since its ECO left `u_gather.g_output[0]` 3.9 ps later than rev A. The plan's split of the budget is not met: 94.8 ps among the top's registers and 86.6 ps inside a slice, against 40 ps each. The top's clock reaches its registers at up to 857.5 ps and the slices' clock entries at up to 652.8 ps, against 300 and 160 ps, and the slice's part is 203.5 ps against 140 ps. Both checks stand in `signoff/pending`. `make report-clock-trunk` on the top before the trim (runs/flat_timing.rst, "Clock trunk") shows where the time goes: the eight BUFx16f stages from the clock pin to each slice column's node are routed almost wholly on M4, though the flow allows M4 to M7 for the clock, and each stage of about 90 um takes 24 to 46 ps in the buffer and 9 to 46 ps in its wire, so the column nodes are reached at 468 to 491 ps at SS (latest arrivals, about 0.76 ps/um, against the 0.25 ps/um that the specification's budget assumes). Below them, the taps' delay chains, the trees and the clock gates bring the top's registers to about 800 ps, and each slice's clock pin is hung behind a delay chain that matches them. Meeting the split and the insertion delay needs a trunk on the upper layers with fewer and longer stages, shallower trees below the taps and a slice tree within 140 ps and 40 ps of spread, a rework of both levels' trees and layouts. Two parts of it have been tried at global route and are not in the flow. A trunk of `BUFx24` stages 200 um apart, routed with the router's `-resistance_aware` option, lies on M6 and reaches the column nodes 91 to 121 ps sooner without more overflow, and the global-route stage with that option on that tree ends at +0.5 ps of setup at SS and +1.5 ps of hold at FF against +1.2 and -17.5 ps (runs/clock_trunk_trial.rst). A slice tree with the memory branches in two stages, two trunks and gates balanced with the leaves spreads the slice's clock over 42.4 ps instead of 95.6 ps but loses 18 ps of setup on the slot and phase loop, and no slice tree of the trials comes within 140 ps (runs/slice_tree_trial.rst, with the tree as runs/slice_tree_trial.patch). The port-register skew that sign-off judges is met (21.9 ps at SS against 47.05 ps over 625 registers), and the worst clock slew at TT is 51.5 ps against 60 ps.
- Revision B (lane pins on the east edge, snoop and lane budgets of 490 ps) is an ECO script on the rev A database (`eco/revb.tcl`, `make top-revb`) followed by a touch-up of flavour swaps on its extracted wires (`eco/revb_touchup.tcl`), with its own constraints and sign-off configuration (`signoff/moire_cqe_revb.toml`). On the trimmed rev A top of record it added 183 instances and moved 355 (limit 2,000), routed to no violation, and the touch-up swapped 17 cells of the snoop paths, leaving the worst rev B path at +2.8 ps of setup at SS on its own reading (`cpl0_ready` into lane 0's output gate enable, whose two cells are already of the fastest flavour). `signoff run signoff/moire_cqe_revb.toml -j 9 --record` on it ends **SIGNOFF PASS** with 30 checks passed: setup +1.3 ps at SS (that path, +3.9 ps on the rev B before the trim: its input budget counts from a reference clock arrival that moved 2.6 ps later with the registers' mean), hold +8.8 ps at FF, the frozen check with no change but the lane pins, 538 instances added or moved, and the worst data slew 318.9 ps at SS against 320 ps. Both margins are thin (runs/top_revb.rst, "Rev B on the trimmed top"). Its LEF, Liberty views and GDS were written. The project's own checks on rev B pass but for skew and insertion delay: flat timing +5.3 ps of setup at SS and +8.6 ps of hold at FF with no pin over its transition limit, 40 of 40 scan chains, no floorplan miss with the lane pins on the east edge (`make check-floorplan-revb`, which refuses the damaged copy of `make check-floorplan-revb-bad`), SLVT 10.64% and channels 11.872 um; the skew over every core register is 97.7 ps, 2.9 ps above the trimmed rev A because the ECO's route left `u_gather.g_output[0]`'s registers 3.9 ps later, and the insertion delay 860.3 ps.
- The top's first global route on the mended RTL had not converged after 37 rounds with the notification box of the earlier floorplan: the unit grew from 6,366 to 7,809 cells with the 14-bit counts while its box kept its size. The box now reaches 28 um into column 1 (commit 8420922), and the top of record's global route converged to zero overflow in 17 rounds (runs/mended_rtl.rst).
- The top's views (`make top-abstract`: LEF with the M7 blockage cut at the 62 chip-bus bands, and Liberty for SS, FF and TT, one corner a session) were written from the top of record, and `make check-floorplan-top` finds no miss on it (its chip-bus bands, lane window, 324 lane pins two M7 tracks apart, straps and scan chains), while `make check-floorplan-top-bad` refuses the damaged copy (a band cut short, a lane pin on a band and one outside the window, a wire and a strap on bands); the check failed the earlier layout with 162 misses.
- The top of record ran every stage from synthesis on the slice of record's views in one build folder over two sessions: the ECO stage's first try ended with its session and was run again by make, and the fix stage was run a second time by make after the touch-up gained the register swap (its repair and route gave the same result both times, 27,757 violations after the first route pass and none after the round). In a third session the fix stage gained its clock trim session, which was run by hand on the fix stage's database as the touch-up had left it, with the stage's hash written by make first, so that the stage was not run again from its repair: its repair, route and touch-up were not rerun with the trim in place (runs/clock_trim.rst).
- The slice of record's hold at FF is +1.9 ps at sign-off, 6.7 ps below the flow's own reading of the same database (+8.6 ps), at an input register (`bt_entry[110]` into `u_entry_queue.input_entry[110]`), with the slice's own input budgets. Timed flat under the top of record, the worst hold at FF is +8.6 ps inside the slices (a scan input in `u_slice_2`) and +11.3 ps across their boundary (runs/flat_timing.rst).
- A register write that is registered one edge after its request, to take the access decode off the queue state's clock gate enables, was tried on branch `config-register` (commit aa48893) and is not on the main line (runs/slice_route.rst).
- A `QSTATE` read in the cycle in which the write register updates its queue returns the state from before the entry (specification, Check stage). The Murphi pipeline model does not contain the write register, and the bench and the mutant checks are the evidence for the forwarding.
- A register read whose acknowledge had risen when a core reset began could return a mix of two responses on silicon, since the bridge performed the access again after the reset and reloaded its echo registers while the register side could still take them. The bench's `resets` run now moves a core reset over such reads, and the bridge leaves an acknowledged access standing through a core reset (runs/read_reset.rst, an RTL change after the freeze). `cfg_ack` can then rise for that access up to three `reg_clk` cycles into the reset, which the interface now allows. An assertion in the bridge catches the reload on the old bridge. On the fixed bridge the top's coverage (100% of lines, 99.1% of branches) and mutant checks (100%, 100%) pass. Gate-level simulation passes on it (24 of 24, sign-off of the bridge-fix top).
- RTL freeze is declared at commit 90315a8 (specification, RTL freeze), with the outline fixed at 738.944 by 235.98 um (174,376 um2, 3.1 to 1) from the slice of 170 by 86.4 um that places at 53%. The last two RTL changes before it are both at the top: a two-place output stage for notifications at the east end with credits to the choice registers, so that `ntf_ready` reaches only registers beside its pin, and a register of the lane report beside the notification counters, so that the lane stage's wire to them gets a whole cycle (specification, Notification choice). Since the freeze the RTL has changed three times, each time with a report or a failing test as its reason: a reset register for each unit of the slice (commit cf23b67), the bridge's standing acknowledge across a core reset (commit f45758d) and the queue state's write register (commit 584e3af, from the sign-off slack reports of the routed slice).
- The top synthesizes to far more cells than the estimate of 17,000 (doc/specification.rst, Levels and units), because of the storage that the flow-control loops need (runs/top_placement.rst). It is within the size check's 1.5 times the planned 34,000.
- The top's grid adds an M6 pair on each slice row's centre line (commit 7cd6ec3), because the analysis feeds each slice's whole current into its M5 straps on the slice's centre line (runs/top_grid.rst). With one M7 strap pair in each gap between the chip-bus bands, the top of record reads 0.945% (VDD) and 0.908% (VSS) at sign-off. The analysis feeds the M7 straps over their whole length (no `power.sources` in the configuration), while the specification assumes the chip's M8 straps every 50 um; that feed has not been analysed, so the figure is optimistic. The slice's power in the analysis (64.03 mW, most of it the memories' Liberty power) is over twice the 26 mW a slice that the specification's IR budget assumed.
- Workload seed 80 gives 1.998 completions per cycle (runs/lane_balance.rst).
- One mutant survives in the slice within the bars, a context write buffer's clock that no input reaches, and the slice's check sets one aside without a verdict; the top's check catches all its mutants on the bench of commit 5058127 (runs/mutants.rst), and the three saturating error counters of `cqe_slice_cfg` are not reached by the bench (runs/coverage.rst). The sixth place of the entry queue and one entry of the context write buffer are never used.
