Top clock tree and route
========================

The top was taken through the flow's stage scripts, called one by one outside make, in a separate worktree of the repository (``git worktree``, build folder of its own), because its make targets depend on the slice's views, which the slice's own run was rewriting at the same time. Each run below names the commit whose scripts it ran. Figures are at SS with 5% derates unless stated, on placement or global-route parasitics, and rest on the memories' typical view, so they are estimates until the final extraction.

Slice views used
----------------

The first runs used the slice views then in the build, which turned out to be written from the placed slice, before its tree: a 669.7 fF clock pin and clock tree paths of 0 to 493 ps. Hung on the top's tree, each slice clock pin then arrived 300 ps after its target, since the last buffer of each chain drove the 670 fF alone (315 ps for one BUFx12). The later runs used views written outside make, by a scratch script that is not in the repository, from the routed slice before its ECO (``6_2_route.unfilled.odb`` of commit b89953d, extracted, one corner a session, SDC without driving cells): a 7.5 fF clock pin and clock tree paths of 217 to 325 ps at SS and 131 to 204 ps at FF. The LEF was written from the same database; it differs from the placed slice's only in the height of its obstructions (86.144 against 85.343 um).

Reset copies
------------

Synthesis had merged the sixteen copies of the last top reset stage into one register, which drove the whole die and ended the worst path of the earlier tree trial in a bridge clock-gate enable. With the copies marked keep (commit b89953d) the netlist holds all sixteen, and the floorplan fixes each beside the slice or unit that it resets. No reset path has been among the worst since.

Clock gates
-----------

After placement, 13 of the top's 209 clock gates reached registers more than 100 um apart in x, up to 464 um for the notification output gate, and the tree builder balanced every branch against the deepest one. The tree stage now splits every gate whose registers spread over more than 80 um into one copy for each cluster of them, placed at the cluster's centre with the same clock, enable and test enable (``flow/moire_cqe/cts.tcl``, commit f47b261). On the tree builder alone, before repair:

===========================================  ============  ==============  =================
run                                          gates split   mean at SS      registers at SS
===========================================  ============  ==============  =================
stock builder                                none          895 ps          --
wide gates split (58 copies)                 20            703 ps          651 to 767 ps
the same, ``-balance_levels``                20            703 ps          651 to 767 ps
the same, ``-distance_between_buffers 100``  20            632 ps          572 to 713 ps
notification output gate left whole          19            889 ps          828 to 953 ps
===========================================  ============  ==============  =================

The notification output gate is the hard case. Its enable comes from ``ntf_ready`` at the east edge, and it clocks both the output registers beside the pins and the choice registers of the notification unit at the west end. Left whole, the builder clocked it 527 ps before the registers' mean to balance its long branch, and ``ntf_ready`` missed its enable by 227 ps. Split, the copy beside the choice registers missed by 130 ps on the 550 um from the pin. With the whole notification unit between columns 2 and 3 (x = 510 to 557 um) and the gate split, the miss fell to 70 ps, but the unit's wiring then overflowed the spine's busiest cut: three rounds of global route after the tree left 945 overflow, 756 of it at x = 500 to 550 um, against 103 before the tree with the unit at the west end. The unit stays at the west end with the gate split (commit 6d01953), and the ``ntf_ready`` paths are an open miss.

Spine height
------------

The specification derived the spine from 1,019 wires across its busiest cut; the placed top had 1,302 nets there. Three rounds of global route on the placed top with the 42.12 um spine left 2,377 overflow (M2 1,737, M4 452, M6 185), in the notification unit and the lane stage, with 18.7% of all tracks used. With the spine scaled by the measured count to 52.92 um (commit d8a5075), the same probe left 103 (M2 51, M4 48, M6 4).

A probe with the other global router (``global_route -use_cugr``) on the tree of one trial took 33 s but left 18,548 overflow, so it was not pursued.

Run with the committed layout
-----------------------------

The run of commit 6d01953 (notification unit at the west end, every wide gate split, 52.92 um spine, reset copies and window registers in their regions) used the routed slice's LEF and the interim timing views described above. Its stages ran one by one outside make in the worktree (``flow/floorplan.tcl`` to ``flow/groute.tcl``, ``LEVEL=moire_cqe``).

=================================  ==============  ==============
figure                             placement       clock tree
=================================  ==============  ==============
WNS at SS (ps)                     +41.2           -164.8
TNS at SS (ps)                     0               -7,729.8
hold at FF (ps)                    +10.8           +9.5
cells (without taps)               52,066          59,571
utilization (slices included)      73.1%           73.7%
SLVT share                         2.3%            4.7%
=================================  ==============  ==============

The tree split 20 gates into 49 more copies, and repair added 3,576 hold buffers. The top's registers arrive at 694.5 ps mean at SS, and the eight slice clock pins were hung within 11 ps of their target of 423.3 ps (the mean less the slice's insertion delay of 271.2 ps from its view). The misses are of two kinds: ``ntf_ready`` into the enables of the notification output gate's copies (-164.8 ps, five endpoints), and the lane stage's ``shown_seen`` registers into the notification counters (-54.7 ps and less). Both are the notification unit at the west end waiting on inputs from the east.

A probe of three rounds of global route on this tree (``global_route -congestion_iterations 3 -allow_congestion``) left 261 overflow (M2 140, M4 105, M6 16), 151 of it in the lane stage at x = 650 to 675 um and 42 at x = 625 to 650 um. The flow's global route stage (``flow/groute.tcl``: 50 rounds at most, stop on overflow) converged to zero overflow after 27 extra rounds, in 64 minutes on 4 threads, with 18.8% of all tracks used, and its first repair (slew and capacitance) left zero overflow again. A second global route with every adjustment lowered to 0.05, tried beside it, was stopped after 14 rounds; on the notification-east tree that change had taken the three-round overflow from 945 to 641. On the global routes, setup stood at -290.4 ps at SS (1,187 endpoints) before the stage's repair and at -130.8 ps after it (1,102 endpoints, -54.4 ns in all), worst at the notification counters (``u_notify.count``). The hold repair that follows met 2,839 endpoints at -148.6 ps (the shift paths, with the scan enable free) and ran for about 40 minutes with the incremental global route open before it gave up (RSZ-0064). The stage then routed the changes again, still without overflow, and wrote its database at 05:45:

    Timing at ss: setup worst -131.3 ps, total -56990.6 ps; hold worst -66.6 ps, total -89.9 ps
    Timing at ff: setup worst 84.5 ps, total 0.0 ps; hold worst -59.4 ps, total -597.5 ps

with 63,177 cells (SLVT 5.6%). The hold misses in functional mode are new at this stage and were not traced. The detailed route (``flow/droute.tcl``, 8 threads) was started on this database at 05:45. Its first iteration left 28,966 violations after 12.5 minutes (the slice's first left 21,977 and converged to 5), and it was stopped at 06:04 during its second iteration to land this record, so it wrote no database.

Not run
-------

The top's detailed route to its end, ECO stage, final stage, GDS and sign-off, and the own checks that need the top's final database (SLVT share over the engine, channel widths, scan shift through all 40 chains, flat timing, skew and insertion delay through the hierarchy). The next run of the top needs the notification unit nearer its east-side inputs without crowding the spine's busiest cut, which may call for a registered copy of the ready handshake in the RTL, and less congestion in the lane stage, so that the global route converges in fewer rounds.

First routed top
----------------

The top was run again from global placement, stage by stage in the same worktree, on the scripts of commit 6843244 (scan stitch without the placeholder drivers, hold repair at global route allowed to cost setup) and the RTL before the freeze. Up to the detailed route it used the interim slice views described above; the ECO, final stage and GDS used the views and GDS of the sixth slice run (runs/slice_route.rst).

=================================  ==============  ==============  ==============  ==============  ==============
figure                             placement       clock tree      global route    detailed route  ECO and final
=================================  ==============  ==============  ==============  ==============  ==============
WNS at SS (ps)                     +39.9           -139.1          -122.2          -182.9          -179.5
TNS at SS (ps)                     0               -627.2          -872.0          -1,944.0        -1,768.3
hold at SS / FF (ps)               +30.1 / +9.5    +11.9 / +9.9    -3.3 / +5.1     -23.2 / -46.0   +12.2 / +0.6
overflow / router violations       --              --              0               0               0
cells (without taps)               54,580          59,894          61,596          61,596          63,241
=================================  ==============  ==============  ==============  ==============  ==============

The detailed-route and final figures are on extracted wires. The global route again needed 27 extra rounds (89 minutes). With hold repair allowed to cost setup it added 677 hold buffers, and the stage ended at -0.87 ns of TNS against -57.0 ns in the third-session run. The detailed route converged to zero violations in 12 iterations and 49 minutes on 8 threads (28,551 after the first). On the extracted wires, with the final slice views, hold at FF failed by 46 ps on 2,035 endpoints, mostly slice outputs into the gather buffers: each slice's clock chain and its clock-to-output are shorter at FF, relative to the top's tree, than at SS, where the chains were sized.

The ECO stage of the top (``flow/moire_cqe/eco.tcl``, commit 84beee3) repairs hold only, on the extracted wires, with the global route opened incrementally, and adds 1,645 buffers. Routing only the nets that the buffers split failed: the router rerouted every net over the old wires and had 3.4 million violations after its first iteration, so the stage destroys every wire and routes again on the kept guides (zero violations, about 40 minutes on 8 threads). The written netlist then named 54 slice clock chain buffers and their output nets alike, which Yosys and Verilator refuse. The tree stage now names those nets apart, and the ECO stage renames any such net before it writes its database. On this top that last step was run alone on the ECO database, which had been written before the step existed.

The setup misses are all on ``ntf_ready`` (to ``u_notify.ready_seen`` and the enables of the notification output gate's copies, 76 endpoints at SS) and six lane output bits against their output budget. The frozen RTL removes the first kind (see below). The register arrivals spread from about 380 to 870 ps at SS after the tree in every run: the builder balances the clock gates as macros against the free registers with chains of delay buffers, and the mean insertion of about 700 ps costs about 60 ps of derate on every path between branches. That is the top's main open point after the notification paths.

Sign-off of the routed top
--------------------------

``signoff run signoff/moire_cqe.toml --record`` on this top, in the worktree (21 minutes), gave SIGNOFF FAIL with 18 checks passed, among them equivalence, design, bench, coverage, mutants, placement, grid, power, LVS (traced to the cells' and slices' pins) and DRC on 356 of 1,776 windows. Every failing item now stands in ``signoff/pending``:

==============  ==========================================================================================
check           result
==============  ==========================================================================================
structure       36 constant outputs (unused lane bits) and 104 unread inputs not listed under [[allow]]
crossings       92 crossings between ``core_clk`` and ``reg_clk`` in the bridge without a [[crossing]] entry
macros          the slice LEF differs from the one that the layout was made with (obstruction heights)
gatesim         the synthesized netlist fails every test at an assertion of ``cqe_entry_queue`` (line 202) in ``u_slice_7``, traced since to the testbench (run record "Gate-level simulation of the top")
routing         8 shorts of the top's VSS rails on M2 with the slice obstructions at the slices' spine edges, from the same obstruction change (86.027 to 86.063 um)
ir              6.30% on VSS at the slice clock chain buffers at a slice edge, over 1.5%, not traced
slack           setup -152.5 ps at SS (``ntf_ready``), output budget -75.3 ps at ``cpl0_data[85]``; hold -7.2 ps at FF at 19 context inputs
clocks          port-register skew 86.8 ps at SS against 47.05 ps; clock slew 247 ps at TT at 10 pins
electrical      192 pins over the slew limit at SS, worst 0.57 ns at a gated clock net in the doorbell merge
levels          the slice GDS beside this top was not judged by a slice run of its own in the same build
==============  ==========================================================================================

The own checks on this top: ``make check-slvt-share`` PASS (slice 9.70%, top 3.63%, the engine 8.28%), ``make check-channel-widths`` PASS (11.872 um), and ``make check-scan-shift`` PASS on all 40 chains after the renaming (the first final netlist could not be read by Verilator). Flat timing, core skew and insertion delay through the hierarchy were not run on the routed netlists, and the bad-input targets were not run again.

Frozen RTL through global route
-------------------------------

The frozen RTL (commit 90315a8: the notification output stage with credits, and the lane report registered beside the counters) was taken through placement, the tree and global route in a third worktree, on the sixth slice run's views. ``ntf_ready`` no longer appears among the worst paths.

=================================  ==============  ==============  ==============
figure                             placement       clock tree      global route
=================================  ==============  ==============  ==============
WNS at SS (ps)                     +42.4           +2.6            -60.4
TNS at SS (ps)                     0               0               -123.7
hold at SS / FF (ps)               +29.8 / +9.4    +10.4 / +9.3    +11.1 / -0.6
=================================  ==============  ==============  ==============

Setup met after the tree for the first time at the top. The global route took 27 extra rounds again. This run has not been detail-routed.
