Revision B ECO
==============

The rev B ECO (``eco/revb.tcl``, ``make top-revb``) was developed on a provisional top built in its own worktree: the top's flow of commit 2556e7b, run up to its detailed route on slice views that were written from the slice's tree database of the same commit (an abstract LEF and a Liberty view for each corner, on placement estimates), with the route stages on 4 threads. That top's own setup and hold were not closed, so the figures of the trials are trial figures. The last section gives the run on the signed-off rev A top of record, with the touch-up that was added for it (``eco/revb_touchup.tcl``).

Trial on the top after its tree
-------------------------------

The first half of the script (pin plan, moves and repairs, no route) ran on the provisional top's tree database, ``5_cts.odb``, with the global route left out and every net timed on placement estimates. The pin plan found 401 free M4 tracks above the spine, clear of the 82 via landings of the supply stacks in the east channel, and put the 324 lane pins on the lowest of them, from y = 144.588 to 218.652 um::

    ECO rev A wires at ss, worst setup on the rev B ports: snoop 1.1 ps, lanes -96.3 ps
    ECO: 323 lane chain buffers moved next to their pins
    ECO pins moved at ss, worst setup on the rev B ports: snoop 1.1 ps, lanes -10.0 ps
    ECO repaired at ss, worst setup on the rev B ports: snoop 49.6 ps, lanes 38.5 ps
    ECO: 81 instances added, 329 moved, 68 resized, 0 removed

The 323 moved cells were the 286 output buffers of the north pins, 36 buffers of the reserved lane bits and one repair buffer, all in the north channel and the lane window. With the rev B budgets and the north pins, the worst lane path was ``cpl0_ready`` into the lane 0 output stage's clock gate enable. The gate's clock arrived 213 ps before the reference register of the port budgets, and the gate needs 67 ps of setup at SS, so the path from the pin to the enable had 143 ps.

Hold repair with ``-allow_setup_violations``, as at rev A's global route, put two hold buffers between ``cpl0_ready`` and the fork to its registers and its clock gate, and the enable fell to -35.1 ps. Without that option the repair left the enable at +38.5 ps, and the script now repairs hold so. The hold misses came from the moves: the north pins' long wires had given the readies' registers their hold, and the pins next to the lane stage took it away (-19.5 ps at SS and -29.9 ps at FF after the moves, +18.3 and +8.4 ps after the repair).

Slew repair, with every net outside the rev B paths do-not-touch, added 42 buffers in 26 nets. Setup repair first stopped on a pin swap that would have moved a gate's other input, whose net was do-not-touch (ODB-0372), and now runs without pin swaps and clones. Marking the cells outside those paths do-not-touch as well stopped slew repair (RSZ-3006, a register input), so only nets are marked.

Trial on the provisional routed top
-----------------------------------

The provisional top's detailed route (``flow/droute.tcl`` on 4 threads, about an hour) ended with no violations. Its database and its extraction stood in for the rev A database and SPEF (``build/moire_cqe/6_final.odb`` and ``6_final.spef`` in that worktree), and ``make top-revb`` ran the script on them. On the extracted wires, that top read setup at -52.3 ps at SS and hold at -7.4 ps at FF with its rev A budgets, so the rev B figures below carry those misses too.

The first run kept the extracted wires for every net that the moves did not touch: it left the 649 moved nets out of the SPEF and read it after the global route's estimates. The read dropped those estimates, and the parasitic annotation report counted 2,043 drivers without parasitics against 1,394 at the start, which is exactly the 649. Connecting one pin of each moved net again, to have repair estimate them afresh, then stopped repair with EST-0104 (inconsistent parasitics state). The script now times every net on its global route for the repairs::

    ECO rev A wires at ss, worst setup on the rev B ports: snoop -47.7 ps, lanes -132.7 ps
    ECO: 325 lane chain buffers moved next to their pins
    ECO pins moved at ss, worst setup on the rev B ports: snoop -29.6 ps, lanes -57.0 ps
    ECO repaired at ss, worst setup on the rev B ports: snoop 29.2 ps, lanes 8.0 ps
    ECO: 43 instances added, 327 moved, 92 resized, 0 removed
    ECO: 1062 nets to route again among the kept wires

The first line is on the extracted wires and the others on global routes.

The repairs added 25 slew buffers in 16 nets, one setup buffer and 17 hold buffers, and resized 103 cells (87 of them to a faster flavour of the same size). Legalization moved two of the resized cells, so 43 instances were added and 327 moved, against the limit of 2,000. The route among the kept wires (1,062 nets, 4 threads) left 2,724 violations after its first iteration, 85, 29 and 1 after the next three, and none after its fifth, in about 23 minutes; the whole script took 33 minutes. On the extracted wires::

    ECO routed at ss: setup worst -52.1 ps, total -293.7 ps; hold worst -1.7 ps, total -1.7 ps
    ECO routed at ff: setup worst 161.9 ps, total 0.0 ps; hold worst -7.4 ps, total -60.5 ps
    ECO routed at ss, worst setup on the rev B ports: snoop -1.6 ps, lanes -0.2 ps
    ECO detailed route violations: 0, see build/moire_cqe_revb/revb.drc.rpt

The worst setup and hold of the whole top are the provisional top's own (-52.3 ps and -7.4 ps before the ECO, the hold at ``snp_data[235]`` into ``u_ingress.arriving[139]`` both times). On the rev B ports the extracted wires read 8.2 ps worse than the global routes on the lanes and 30.8 ps worse on the snoop paths, so the 25 ps setup margin, which the repairs reached on neither, left both just short.

``signoff run signoff/moire_cqe_revb.toml --only frozen,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,placement,routing,goals -j 4`` on that database was stopped after 8 minutes, during its routing check, to free the cores for the second trial. Of the checks that had ended:

==================  ======  ==============================================================================
check               result  figures
==================  ======  ==============================================================================
placement           PASS    4 of 4 items
frozen              PASS    7 of 7 items (ports, clock tree, logic, outline, pins and pin order but the
                            324 lane pins)
parasitics          PASS    3 of 3 items
corners             PASS    11 of 11 items
slack               FAIL    setup -52.1 ps at SS (``u_notify.queued_valid``, 24 endpoints, -300.1 ps in
                            all), hold -6.6 ps at FF (``snp_data[235]``, 23 endpoints), both the
                            provisional top's own
electrical          FAIL    255 pins over the slew limit at SS (284 on the provisional top before the ECO)
==================  ======  ==============================================================================

Routing, clocks, sdc, constrained, exceptions and goals did not end. Among the endpoints of the rev B ports, sign-off's timing tables read the worst setup at SS at -4.8 ps (``snp_addr[35]`` into ``u_ingress.input_addr[35]``) and -3.4 ps (``cpl0_ready`` into ``u_gather.g_output[0].u_output_gate.u_icg/ENA``), and the worst hold at FF at -6.6 ps (``snp_data[235]``). The lane outputs kept +4.5 ps of setup at SS (``cpl0_data[41]``). The script's setup margin was therefore raised to 40 ps.

Second and third trials
-----------------------

A second trial, with margins of 40 ps for setup and 20 ps for hold, was stopped before its route. Its setup repair brought every rev B endpoint to +40.0 ps on the global routes (190 cells resized, 2 buffers), but hold repair at 20 ps then put 32 hold buffers on the ports' shared stretches and left the snoop paths at +7.1 ps. That trial also counted 366 instances added where its repairs reported 59 buffers, which was not traced. Hold repair was set back to rev A's 10 ps, since the only hold miss on the rev B ports (``snp_data[235]``) was the provisional top's own.

The third trial (setup 40 ps, hold 10 ps, 35 minutes on 4 threads) read on the global routes, then on its extracted wires::

    ECO repaired at ss, worst setup on the rev B ports: snoop 40.7 ps, lanes 10.7 ps
    ECO: 44 instances added, 335 moved, 159 resized, 0 removed
    ECO: 1219 nets to route again among the kept wires
    ECO routed at ss: setup worst -48.4 ps, total -188.1 ps; hold worst -1.7 ps, total -1.7 ps
    ECO routed at ff: setup worst 166.2 ps, total 0.0 ps; hold worst -7.4 ps, total -60.7 ps
    ECO routed at ss, worst setup on the rev B ports: snoop 3.8 ps, lanes 2.9 ps
    ECO detailed route violations: 0, see build/moire_cqe_revb/revb.drc.rpt

Hold repair took the lanes from +40 ps back to +10.7 ps on the global routes, with its buffers on the readies' paths to ``ready_seen``. The route among the kept wires left 3,702, 157, 51 and then 0 violations.

``signoff run signoff/moire_cqe_revb.toml --only frozen,parasitics,slack,sdc,goals -j 4`` on the third trial's database gave frozen PASS (7 of 7 items, the 324 lane pins excepted), parasitics PASS, sdc PASS (21 of 21 items, the 490 ps budgets among them), goals FAIL only because such a run measures no bench or area figures (``revb_instances`` 379 against at most 2,000, ``cells_removed`` 0), and slack FAIL: setup -48.4 ps at SS on 13 endpoints (-188.6 ps in all) and hold -6.5 ps at FF on 23, the provisional top's own paths but one. Among the endpoints of the rev B ports, sign-off's timing tables read setup at SS:

======================================================================  ===========  ===========
rev B path (worst endpoint)                                             first trial  third trial
======================================================================  ===========  ===========
``cpl1_ready`` into ``u_gather.g_output[1].u_output_gate.u_icg/ENA``    +20.5 ps     -0.5 ps
``cpl0_ready`` into ``u_gather.g_output[0].u_output_gate.u_icg/ENA``    -3.4 ps      +2.1 ps
``snp_addr`` into ``u_ingress.input_addr``                              -4.8 ps      +0.4 ps
lane outputs (``cpl0_data[41]``)                                        +4.5 ps      +7.0 ps
``snp_data[235]``, hold at FF (the provisional top's own miss)          -6.6 ps      -6.5 ps
======================================================================  ===========  ===========

Sign-off reads the readies' gate enables about 3 ps below the script's own extracted reading, which picks another reference register for the port budgets (README, open items). The lane 1 gate enable therefore misses by 0.5 ps on this trial. The provisional top had no fix stage, so its readies reach their gate enables without the buffer of their own at the port that rev A's fix stage adds; the last section gives the run on a top that has it.

``make top-revb-abstract`` and ``make top-revb-gds`` then wrote the third trial's LEF (the 324 lane pins on M4 at the east edge), its three Liberty views and its GDS, with the slice's GDS taken from the main build and the provisional slice LEF. Not run on any trial: the routing, clocks, electrical, constrained and exceptions checks on the third trial, and the decks, equivalence, gate-level simulation and the project's own checks on rev B.

On the signed-off rev A top of record
-------------------------------------

``make top-revb top-revb-abstract top-revb-gds`` ran the ECO and its touch-up on the rev A top of record (flow of commit 44312b3), with the route on 4 threads (36 minutes). The ECO's own lines, on the rev A extraction first and then on global routes up to its route::

    ECO rev A wires at ss, worst setup on the rev B ports: snoop -48.4 ps, lanes -61.1 ps
    ECO: 324 lane pins on the east edge from 144.588 to 218.652 um
    ECO: 330 lane chain buffers moved next to their pins
    ECO pins moved at ss, worst setup on the rev B ports: snoop -40.8 ps, lanes -96.1 ps
    ECO repaired at ss, worst setup on the rev B ports: snoop 4.8 ps, lanes -0.3 ps
    ECO: 183 instances added, 354 moved, 224 resized, 0 removed
    ECO: 1473 nets to route again among the kept wires
    ECO routed at ss: setup worst -13.6 ps, total -41.9 ps; hold worst 11.0 ps, total 0.0 ps
    ECO routed at ss, worst setup on the rev B ports: snoop -13.6 ps, lanes -9.4 ps
    ECO detailed route violations: 0, see build/moire_cqe_revb/revb.drc.rpt

Slew repair on the rev B nets added 166 buffers in 86 nets and resized 17 cells, setup repair resized 260 cells (188 of them to a faster flavour), and hold repair added 12 buffers and left the hold misses of the moved pins on the global routes (-21.1 ps at SS, -26.0 ps at FF), which the routed, extracted wires no longer show (+11.0 and +7.6 ps). The route among the kept wires went from 6,733 violations after its first pass to 340, 168, 19, 6, 6 and none after its seventh.

The ECO reads the constraints before the wires, as the rev A flow does, and its extracted reading (-13.6 and -9.4 ps) came out well below the touch-up's, which reads the SPEF first and the constraints after it, as sign-off does. ``eco/revb_touchup.tcl`` read the same routed database at -1.5 ps on the snoop paths and +2.8 ps on the lanes, and swapped 18 cells of the snoop paths to the fastest flavour (17 hold buffers and one BUFx12f, each keeping at least 23.8 ps of hold through it)::

    ECO touch-up after at ss: setup worst 2.8 ps, total 0.0 ps; hold worst 11.0 ps, total 0.0 ps
    ECO touch-up after at ff: setup worst 165.8 ps, total 0.0 ps; hold worst 7.6 ps, total 0.0 ps
    ECO touch-up after at ss, worst setup on the rev B ports: snoop 20.3 ps, lanes 2.8 ps

The worst rev B path is ``cpl0_ready`` into lane 0's output gate enable (+2.8 ps): the port's net, now from the east edge, drives 33.7 fF into the port buffer of rev A's fix stage and the ready's register chain, and its two cells (a BUFx6f and an OR3x1) are already of the fastest flavour. The touch-up was first tried on a trial ECO of the same rev A top before the register swap, in a scratch folder, with the same swaps.

``signoff run signoff/moire_cqe_revb.toml -j 6 --record`` on that database (80 minutes beside other runs) ended **SIGNOFF PASS** with 30 checks passed (antenna, rebuilt, faults and record not applicable):

==========================  ==================================================
figure                      value
==========================  ==================================================
setup at SS                 +3.9 ps, ``cpl0_ready`` to lane 0's output gate enable
lane output setup at SS     +21.9 ps, ``cpl1_data[56]``
hold at FF                  +7.6 ps, ``u_slice_6/dr_data[0]`` into the doorbell merge
worst data slew at SS       318.9 ps, a lane 1 register's scan input (limit 320 ps)
frozen                      ports, clock tree, logic, outline, pins and pin order unchanged but the 324 lane pins
instances added or moved    537 (limit 2,000), none removed
IR drop                     0.945% (VDD), 0.908% (VSS)
mutants                     100% (30 of 30), control 100% (20 of 20)
==========================  ==================================================

Sign-off read the worst rev B path 1.1 ps above the touch-up's reading, which reads the constraints after the wires as sign-off does; the ECO's own reading of the same path, with the constraints read first, was -9.4 ps. The bench, mutant and gate-level checks of this run read the bench of commit 5058127 (its recorded input hash), which was committed while the run went on.

Project checks on rev B
-----------------------

The project's own checks ran on the rev B database of record with the slice of record, through the make variables that name a revision's files and folders (``FLAT_SDC_func``, ``FLAT_OUT``, ``FLAT_REPORTS``, ``SCAN_SHIFT_OUT``, ``CHECKS_OUT``, ``TOP_FINAL_ODB``, ``TOP_FINAL_NETLIST``), which the checks gained for this run, and through ``make check-floorplan-revb``, a rev B branch of the floorplan check with the lane pins on the east edge and no lane window. Flat timing read ``constraints/moire_cqe_revb.func.sdc`` in the functional mode and ``constraints/moire_cqe.shift.sdc`` in shift mode, with the rev B netlist and SPEF, two sessions side by side at four threads each::

    make -j2 check-flat-timing FLAT_TOP_NETLIST=build/moire_cqe_revb/6_final.v \
      FLAT_TOP_SPEF=build/moire_cqe_revb/6_final.spef FLAT_SDC_func=constraints/moire_cqe_revb.func.sdc \
      FLAT_OUT=build/checks/flat_revb FLAT_REPORTS=build/checks/revb FLAT_THREADS=4

==========================  ============================================================================================
check                       result on rev B
==========================  ============================================================================================
flat timing                 PASS: setup +4.9 ps at SS (``u_cfg_bridge.response_valid[5]`` into an echo gate copy's enable), hold +8.6 ps at FF (inside ``u_slice_2``, a scan input), no pin over its transition limit
core skew                   FAIL: 126.4 ps over every core register (742.6 to 869.0 ps), 106.4 ps among the top's registers, 86.6 ps inside a slice, ``u_slice_2`` 29.9 ps ahead of the top's mean
insertion delay             FAIL: 869.0 ps to the top's registers, 647.8 ps to a slice's clock entry, 203.5 ps inside a slice
scan shift                  PASS: 40 of 40 chains, the chain list of rev A matching the 15,627 scan flops of the rev B netlist
floorplan                   PASS: no miss (925 pins on their edges and layers, the 324 lane pins on the east edge, 62 chip-bus bands blocked over the full height, no pin, strap or M7 wire on a band, four chains)
SLVT share                  PASS: 10.64% of the slice's cells, 3.96% of the top's, 9.13% over the engine
plain channels              PASS: 11.872 um
==========================  ============================================================================================

The clock tree is frozen by the ECO, so skew and insertion delay stay within a few tenths of a picosecond of rev A's. ``make check-floorplan-revb-bad`` runs the damage script of the rev A top on the rev B database, and the check refused the copy with the chip-bus band cut short, ``cpl0_valid`` and ``cpl1_valid`` off the east edge, and the wire and strap on bands. The flat check's worst setup path on rev B (+4.9 ps) is one of the top's own: the sign-off of rev B reads it at +4.9 ps too (``build/signoff/moire_cqe_revb/timing/func/SS/sta.tsv``), its second worst after the +3.9 ps lane path, against +13.6 ps on rev A. What on the path the ECO changed was not looked into.


Rev B on the trimmed top
------------------------

The top's fix stage gained a clock trim (run record "Clock trim of the top"), so rev B was made again on the trimmed rev A top by ``make top-revb top-revb-abstract top-revb-gds`` (route on 4 threads, beside the top's sign-off). The ECO's reading and moves came out as before but for a few cells (183 instances added, 355 moved, 231 resized; route to no violation), and the touch-up made 17 swaps::

    ECO routed at ss, worst setup on the rev B ports: snoop -13.7 ps, lanes -9.4 ps
    ECO detailed route violations: 0, see build/moire_cqe_revb/revb.drc.rpt
    ECO touch-up after at ss: setup worst 2.8 ps, total 0.0 ps; hold worst 14.1 ps, total 0.0 ps
    ECO touch-up after at ff: setup worst 165.8 ps, total 0.0 ps; hold worst 8.8 ps, total 0.0 ps
    ECO touch-up after at ss, worst setup on the rev B ports: snoop 20.2 ps, lanes 2.8 ps

``signoff run signoff/moire_cqe_revb.toml -j 9 --record`` on it (about 65 minutes beside the project's checks on rev B) ended **SIGNOFF PASS** with 30 checks passed:

==========================  ==================================================
figure                      value
==========================  ==================================================
setup at SS                 +1.3 ps, ``cpl0_ready`` to lane 0's output gate enable (+3.9 ps on rev B before the trim); next +5.3 ps, the echo gate enable
hold at FF                  +8.8 ps, a scan input in the doorbell merge; +9.1 ps ``snp_addr[53]``
hold at SS and TT           +14.1 ps and +13.5 ps
port-register skew at SS    24.0 ps (21.9 ps on the trimmed rev A)
clock skew (sign-off)       97.7 ps over the top's registers
worst data slew at SS       318.9 ps, a lane 1 register's scan input (limit 320 ps)
frozen                      unchanged but the 324 lane pins
instances added or moved    538 (limit 2,000)
IR drop                     0.945% (VDD)
mutants                     100% (30 of 30), control 100% (20 of 20)
==========================  ==================================================

The worst rev B path lost 2.6 ps against the rev B before the trim. A session on each of the two databases, reading the SPEF and then the rev B constraints at SS as sign-off does, gave the path's own delays equal to 0.1 ps (``cpl0_ready`` in at 78.4 ps after the budget, the enable reached 79.2 ps later) and the same required time, but the input delay counted from a reference clock arrival 2.6 ps later: 857.0 ps at ``u_notify.g_vector[25].timer[3]`` before, 859.6 ps at ``u_gather.g_slice[1].entries[298]`` now (latest arrivals at SS). The constraints pick that reference nearest the mean clock arrival of the registers when they are read, and the trim and the ECO moved that mean; the port-register skew went from 21.9 to 24.0 ps with it. The touch-up read the path at +2.8 ps both times. Its two cells are already of the fastest flavour, so the touch-up cannot gain more on it, and the margin of +1.3 ps is the thinnest of the design.

The project's checks on this rev B, as in the section above:

==========================  ============================================================================================
check                       result on rev B
==========================  ============================================================================================
flat timing                 PASS: setup +5.3 ps at SS (``u_cfg_bridge.response_valid[5]`` into an echo gate copy's enable), hold +8.6 ps at FF (inside ``u_slice_3``, a scan input), no pin over its transition limit
core skew                   FAIL: 97.7 ps over every core register (762.6 ps at ``u_ingress.buffer[198]`` to 860.3 ps at ``u_gather.g_output[0]``), within the 100 ps, but 97.7 ps among the top's registers and 86.6 ps inside a slice against the plan's 40 ps each
insertion delay             FAIL: 860.3 ps to the top's registers, 652.8 ps to a slice's clock entry, 203.5 ps inside a slice
scan shift                  PASS: 40 of 40 chains
floorplan                   PASS: no miss; the damaged copy refused
SLVT share                  PASS: 10.64%
plain channels              PASS: 11.872 um
==========================  ============================================================================================

On rev B, ``u_gather.g_output[0]``'s registers arrive 3.9 ps later than on the trimmed rev A (860.3 against 856.4 ps), with the clock tree frozen, so the ECO's route near the lane output stage changed their clock wires; that leaves 2.3 ps of the 100 ps.
