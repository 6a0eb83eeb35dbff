Top clock trunk at global route
===============================

The top's trunk (``flow/moire_cqe/cts.tcl``) runs from the ``core_clk`` pin on the west edge along the spine as a balanced binary tree: a root, four repeaters to the middle of the spine, two to the middle of each half and one to each slice column's node, every stage a ``BUFx16f`` (LVT) about 90 um from the next. On the routed top of record it lies on M4 and reaches the column nodes at 468 to 491 ps at SS (run record "Flat timing, core skew and insertion delay", section "Clock trunk"), about 0.76 ps/um against the 0.25 ps/um of the specification's budget. This record compares that trunk with one of fewer, stronger stages on the upper layers, at global route only.

How the trials were run
-----------------------

All trials start from the placed top of the release run (``4_place.odb`` on commit e7f6460, run record "Release run from an empty build"). The baseline tree is that run's own tree stage database. The trial tree was built by the tree stage script in a worktree, on the same placed top, with two settings changed in ``flow/moire_cqe/settings.tcl``: ``clock_trunk_buffer`` ``BUFx24_ASAP7_75t_L`` and ``clock_trunk_repeater_distance`` 200 um. Its trunk has 9 buffers against 13, and 5 stages from the pin to each column node against 8.

A short script outside the repository then loaded each tree database, routed it with the top's layers, layer adjustments and regions, 5 congestion rounds and ``-allow_congestion``, without the global-route stage's repair, estimated parasitics from the global routes, and printed the latest rising arrivals at SS in functional mode with the 5% derate. The router allows one layer range for every clock net, so the trial trunk was routed once with the whole clock on M6 and M7 and once with the router's ``-resistance_aware`` option and the flow's range.

On the baseline the estimate agrees with the extracted figures of the top of record within 11 ps: the column nodes at 478 to 502 ps against 468 to 491 ps.

Results
-------

=====  ===================  ==========================  =====  ==============  ==============  ======================  =========  ========
trial  trunk                clock layers                cells  column nodes    slice clock     top's registers         setup WNS  overflow
                                                                                pins            1% / mean / max
=====  ===================  ==========================  =====  ==============  ==============  ======================  =========  ========
t0     BUFx16f, 100 um      M4 to M7                    13     478.0 to 502.3  677.1 to 704.3  834.5 / 866.6 / 970.6   -73.3      66
t1     BUFx24, 200 um       M6 to M7                    9      345.9 to 384.6  544.0 to 558.4  697.8 / 725.1 / 805.9   -75.8      4,301
t2     BUFx24, 200 um       M4 to M7, resistance-aware  9      357.3 to 410.7  553.6 to 585.3  705.2 / 739.9 / 833.1   -92.1      64
=====  ===================  ==========================  =====  ==============  ==============  ======================  =========  ========

Arrivals are in ps at SS, latest rising, with the derate. Setup is the worst slack at SS on the unrepaired global route. The top's registers are the 15,627 register clock pins of the top, of which a few on ``reg_clk`` arrive far earlier; the 1% column leaves them out.

On M6 and M7 (t1) every stage of the trial trunk lies on that layer for 95 to 191 um of its guides, and each ``BUFx24`` stage takes 36 to 41 ps in the buffer. The column nodes come 120 ps earlier than on the baseline, and the top's registers and slice clock pins about 140 ps earlier, since the delay chains that align them start from earlier nodes. With placement estimates (M5's resistance on every clock net) the trial trunk gave 376 to 402 ps against 394 to 398 ps, so the gain is the layer's lower resistance with the longer stages that it allows, not the stage count alone.

The west half is late on both trunks: its column nodes arrive 24 ps (baseline) and 38 ps (trial) after the east half's, from the wire between the middle repeater and the west half node. The tap and slice chains absorb that today and add it to the insertion delay.

With every clock net on M6 and M7 (t1) the global route left 4,301 overflow after 5 rounds, against 66 for the baseline. Every leaf net of the top's 15,627 registers then climbs to M6 as well, beside the grid's strap pair on each slice row's centre line, but where the overflow lay was not read. The same route with 15 rounds left 4,481, so more rounds do not clear it.

The router's ``-resistance_aware`` option, with the flow's range of M4 to M7 for the clock (t2), put every trunk stage on M6 for 88 to 199 um of its guides and left 64 overflow, as the baseline does. Its column nodes came 91 to 121 ps earlier than the baseline's and the top's registers 127 ps earlier on average and 138 ps at the latest. The unrepaired setup was 19 ps worse than the baseline's, on data paths that the stage's repair has not yet seen, and the option also changes the layers of the signal nets, which was not examined. Its route took 12.7 minutes against 10.7 for the baseline.

Trial t2 through the global-route stage
---------------------------------------

Trial t2's tree database was then taken through the global-route stage itself (``flow/groute.tcl``, 50 congestion rounds, repair inside one incremental route), with ``-resistance_aware`` added to both of the stage's routes in the worktree. The first route reached no overflow after 16 rounds, against 17 for the release run's top, and the stage's closing route again had none. Before repair, setup read -16.5 ps at SS on 68 endpoints, against -100.3 ps on 364 for the release run's top, the same as the top of record. The stage ended at::

    Timing at ss: setup worst 0.5 ps, total 0.0 ps; hold worst 10.9 ps, total 0.0 ps
    Timing at ff: setup worst 241.9 ps, total 0.0 ps; hold worst 1.5 ps, total 0.0 ps

=========================  ==========================  ==========================
global-route stage         release run (t0's tree)     trial t2
=========================  ==========================  ==========================
congestion rounds          17                          16
setup before repair, SS    -100.3 ps                   -16.5 ps
setup after, SS            +1.2 ps                     +0.5 ps
hold after, SS / FF        -2.0 / -17.5 ps             +10.9 / +1.5 ps
setup buffers, resized     25, 131                     9, 22
hold buffers               472                         156
=========================  ==========================  ==========================

The clock arrivals were not read on this stage's routes.

A detailed route of that stage's database (6 threads, beside the release run) was stopped after its second iteration (27,007 and then 4,090 violations) to leave the cores to the release run, so the trial trunk has no extracted figures. The release run's own detailed route, extracted the same way, gives the column nodes at 468.6 to 490.8 ps, as the top of record.

What was not checked
--------------------

Only trial t2 was taken through the global-route stage, and no trial through a whole detailed route, extraction or sign-off. No own check was run on them. Hold, slew and the clock slew at TT were not read. The insertion delay that the trial would give after the flow's trims is not known, and the trees below the taps and the slices' own trees, which take the rest of the 857.5 ps of the top of record, were not changed. What the ``-resistance_aware`` route does to the signal nets' layers was not read.
