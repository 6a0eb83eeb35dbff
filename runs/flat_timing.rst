Flat timing, core skew and insertion delay
==========================================

Sign-off times the top with the slice's Liberty view and each slice on its own. Three checks of the project time the whole engine flat instead, with the slice netlist linked under each of ``u_slice_0`` to ``u_slice_7``:

=========================  ============================================================  =====================================
make target                what it judges                                                limit
=========================  ============================================================  =====================================
``check-flat-timing``      setup and hold in ``func`` and ``shift``, at SS and FF        no negative slack
``check-core-skew``        ``core_clk`` arrival at every register and memory clock pin   100 ps (top 40, slice 40, between 20)
``check-insertion-delay``  ``core_clk`` arrival from the top's pin, split at the slices  300 ps (top 160, slice 140)
=========================  ============================================================  =====================================

Each writes ``build/checks/NAME.txt`` and prints one ``CHECK`` line, and fails on a miss and on any input that it cannot read. Each has a ``-bad`` target that passes only if the check refuses a damaged input with the expected message:

- ``check-flat-timing-bad`` times the slice with its first logic-driving register (by name) clocked through 60 buffers, more than a period at SS, and expects the worst failing setup path inside the slices to start at that register. A setup failure inside the slices alone is not enough, because the real slices can fail setup too.
- ``check-core-skew-bad`` and ``check-insertion-delay-bad`` move one register of ``u_slice_3`` to 1 ns after the latest arrival in a copy of the real arrivals, and expect the slice's spread and the slice's part of the insertion delay to name that register.

Sessions
--------

``scripts/check_flat_timing.tcl`` runs in ``sta``, one session for each mode and corner (``build/checks/flat/MODE_CORNER.txt``). It reads the corner's Liberty and the memories' typical view, both netlists, the parasitics, and then the mode's SDC of the top as the flow reads it after the tree (``::clock_tree_built`` set, clocks propagated). The SDC's own 5% derate holds for every cell and net. Its 10% derate on ``u_slice_*`` does not reach the cells of a linked netlist, because OpenSTA applies an instance derate to leaf instances only, so the session derates the two memory masters by 10% instead. The top's SPEF is read a second time after the SDC, since the SDC sets loads on the top's ports.

By default the sessions read ``build/moire_cqe/6_final.v``, ``build/cqe_slice/6_final.v`` and ``6_final.spef`` of both levels. Each name is a make variable (``FLAT_TOP_NETLIST``, ``FLAT_SLICE_NETLIST``, ``FLAT_TOP_SPEF`` and ``FLAT_SLICE_SPEF``, with ``%`` for the corner). A check never makes these files, so it never starts a stage of the flow, and a missing file fails the session and the check. The sessions rerun when the content or the names of their inputs change.

OpenSTA takes the parasitics of a net from the SPEF of the level that drives it. A net that crosses a slice pin therefore loses the wire on the far side of the pin and the delay up to it: in a small case with 100 fF before the pin and 50 fF after it, the slice's part was dropped and the load inside the slice saw no wire delay. ``scripts/check_flat_timing_stitch.tcl`` joins each such net at its pin into one net in the top's scope, and writes the slice's other nets into a file that the session reads under each instance with ``read_spef -path``. On the present checkpoints it joins 3,848 slice pins (481 for each slice). A further 19 pins of each slice have no net inside it and stay as they are. The join runs once for each corner (``build/checks/flat/stitched_CORNER_top.spef`` and ``_slice.spef``), and both modes and the damaged slice read the result. It fails on a SPEF line that it cannot place and on a net without ``*END``.

The verdict fails when the SPEF reader warned in a session, since a node that the reader cannot find is dropped with a warning only, and a resistor on that node would cut its net. It also fails on a driver with loads but without parasitics, on a partly annotated driver, and on a summary line or figure that it cannot read. Drivers without loads need no parasitics: on the routed top these are 3,480 (the tree's dummy loads, the unread inputs and the unused memory outputs), listed in ``build/checks/flat/SESSION.annotation.rpt``.

The four sessions can run side by side at one thread each, which keeps within four threads. On the routed top that took 490 s for all four, against 405 s for the ``func`` session at SS alone on four threads (run record "Top clock tree and route")::

    make -j4 FLAT_THREADS=1 check-flat-timing
    make check-core-skew check-insertion-delay

Each session then needs about 5.5 GB. Note that ``sta`` reads its script while it runs, so a session stops with ``Error 341`` if you edit ``scripts/check_flat_timing.tcl`` under it.

Skew and insertion delay
------------------------

The ``func`` session at SS writes the arrival of the rising ``core_clk`` edge at every register and memory clock pin, and at the pin where the clock enters each slice (``build/checks/flat/func_ss.arrivals.tsv``). Each arrival is taken midway between its early and late time, which removes the derate, as sign-off does for clock latency. Clock gates are not sinks. The entry of a slice is the earliest cell input on the net behind its ``core_clk`` pin, which is the slice's first tree buffer, so the top's part includes the few micrometres of slice wire in front of it.

Skew is the global spread, the latest minus the earliest arrival over every ``core_clk`` register of the top and all eight slices, and must stay within 100 ps. The specification's parts are judged too: the spread among the top's registers (40 ps), the largest spread inside one slice (40 ps), and the largest difference between a slice's mean arrival and the top's mean (20 ps). The global spread is the figure because the chip sees the block as one clock domain, and a pair of registers that shares no path today can share one after an ECO. The report also gives the largest skew on a path for top, slice and crossing pairs, from the latest arrival at every register input. The limits don't bind that figure.

Insertion delay splits each slice register's arrival at its slice's entry. The top's part (entry arrival, at most 160 ps), the slice's part (register arrival minus entry, at most 140 ps) and the whole (at most 300 ps, for the slices' registers and the top's registers alike) are reported as mean and maximum, and the check fails on a maximum over its limit.

Running on an earlier checkpoint
--------------------------------

Before the routed files exist, you can point the variables at the latest checkpoints and at placement estimates, which ``scripts/check_flat_timing_estimate.tcl`` writes from a checkpoint's database (``estimate_parasitics -placement``, clock nets on M5). The estimate is marked in its first line, and the checks then say that their figures are estimates::

    make check-flat-timing check-core-skew check-insertion-delay \
      FLAT_TOP_NETLIST=build/moire_cqe/4_place.v FLAT_SLICE_NETLIST=build/cqe_slice/5_cts.v \
      FLAT_TOP_SPEF=build/checks/estimate/moire_cqe/4_place.spef \
      FLAT_SLICE_SPEF=build/checks/estimate/cqe_slice/5_cts.spef

The estimate is written once. Delete it to write it again from a newer database. The writer escapes the underscores around a number in some buffer names (``bank\_0\__u``), which OpenSTA's SPEF reader refuses, so the estimate drops those escapes. Empty SPEF names time pin loads only.

Run on the placed top and the slice after its tree
--------------------------------------------------

The checks were run on the placed top (``4_place.v``, no clock tree yet) and the slice after its tree (``5_cts.v``), with placement estimates of both, in the ``func`` session at SS only. The slice checkpoint was rewritten by the flow while these runs went on, so the second run read a slice estimate that no longer matched its netlist (4,800 drivers without parasitics, against 2,216 in the first).

=================================================  ============  ============
figure (func, SS, estimated parasitics)            first run     second run
=================================================  ============  ============
setup WNS                                          -17,723.7 ps  -21,536.5 ps
setup endpoints failing                            48,890        22,128
hold WNS                                           -20,096.9 ps  -21,398.3 ps
global spread of ``core_clk`` arrival              not measured  18,789.4 ps
largest spread inside one slice (``u_slice_6``)    not measured  18,400.7 ps
slice mean against the top's mean (``u_slice_1``)  not measured  10,428.5 ps
top's part of the insertion delay                  not measured  157.0 ps
slice's part of the insertion delay, max           not measured  18,706.2 ps
insertion delay to any core register, max          not measured  19,091.6 ps
=================================================  ============  ============

Every figure is dominated by the top's ``core_clk`` net, which is still one placed net from the west pin to about 1,100 pins and the eight slices. Its estimated wire delay reaches about 19 ns at the east end, so all three checks fail by far, as they must until the top's tree is built. The numbers say nothing yet about the design's skew or boundary paths.

Note that the arrival at each slice's entry read the same 157 ps at all eight slices, while their registers spread with the slice's distance from the pin. The wire delay up to the entry pin is therefore not applied on this joined net, and the top's part is understated. This must be looked at again once the top's tree drives each slice pin from a nearby buffer.

A session took 618 to 1,164 s and 6.0 to 8.6 GB with four threads, most of it in reading the SDC (its mean-arrival references time the whole design three times) and in the first full timing.

The bad targets were seen to fail as required. The damaged slice timed flat gave ``CHECK flat-timing FAIL -21499.8 ps`` with ``setup fails inside the slices in func_ss`` and 285 more failing setup endpoints than the real slice, but on this data the late register is not the worst path and is not named. With ``u_slice_3/bt_credit$_SDFF_PP0_/CLK`` moved 1 ns late, the skew check reported the spread of ``u_slice_3`` with that pin as its latest (``CHECK core-skew FAIL 22898.5 ps``) and the insertion check reported that pin for the slice's part (``CHECK insertion-delay FAIL 23200.7 ps``). These two ran on the arrivals of the damaged session, because the real session's arrivals were removed when the slice netlist changed again.

What was not run
----------------

The ``func`` session at FF and both ``shift`` sessions were not run to the end, so ``check-flat-timing`` has not yet been seen with all four sessions. No routed database exists yet, so nothing here rests on extracted parasitics. The top's clock tree has not been built, so its ``core_clk`` net is a single placed net to about 1,100 pins and every figure that includes it is far from what the tree will give. The ``shift`` sessions time the scan ports and the bridge with the shift constraints only. The typical corner is not timed. The memories' timing rests on their typical view, so every slack through them is an estimate.

On the top of record of the mended RTL
--------------------------------------

``make check-flat-timing``, ``check-core-skew`` and ``check-insertion-delay``, each with its ``-bad`` target, ran on the final databases of record (slice: flow of commit 7105a10; top: flow of commit 44312b3), with their extracted SPEFs, four threads, one session after another (30 minutes for the four sessions with both joins, beside other runs). The join found 3,848 slice pins with a net inside the slice and 152 without.

===============  ==========  =========  ==============================================  =========  ==============================================
session          setup (ps)  failing    worst setup endpoint                            hold (ps)  worst hold endpoint
===============  ==========  =========  ==============================================  =========  ==============================================
func, SS         +8.8        0          ``u_slice_0/sequence_error``                    +12.3      ``u_gather.g_slice[2].entries[747]``
func, FF         +216.6      0          ``u_notify.u_queue_gate.u_icg/ENA``             +8.6       ``u_slice_2/doorbell_head[5]`` (scan input)
shift, SS        +6,506.2    0          --                                              +18.7      --
shift, FF        +6,702.3    0          --                                              +9.9       --
===============  ==========  =========  ==============================================  =========  ==============================================

No pin is over its transition limit in any session, and ``CHECK flat-timing PASS 8.6 ps``. The earlier top had failed this check on 769 pins inside the slices, behind slice inputs whose views had no limit; the views of the slice of record give those inputs 315 ps. The worst setup path flat is the slice's own worst path (``result_flush_stream[2]`` to ``sequence_error``, +8.6 ps in the slice's sign-off). The slice's hold inside it reads +8.6 ps flat at FF, above the +1.9 ps of the slice's own sign-off at its input ``bt_entry[110]``.

Skew and insertion delay fail, as on the earlier top, because the top's clock trunk runs the length of the spine:

===============================================  ============  ==============  =======
figure (func, SS)                                earlier top   top of record   limit
===============================================  ============  ==============  =======
spread over every core register                  163.9 ps      126.1 ps        100 ps
spread among the top's registers                 146.9 ps      106.3 ps        40 ps
largest spread inside one slice                  107.1 ps      86.6 ps         40 ps
slice mean against the top's mean                32.4 ps       29.0 ps         20 ps
core_clk pin to the top's registers, max         895.6 ps      869.0 ps        300 ps
core_clk pin to a slice's clock entry, max       610.1 ps      647.8 ps        160 ps
slice entry to its registers, max                252.4 ps      203.5 ps        140 ps
===============================================  ============  ==============  =======

Each ``-bad`` target passed: the damaged slice's late register was named as the start of the failing setup paths, and the register of ``u_slice_3`` moved 1 ns late was named by the skew and insertion checks.

Rev B
-----

The same three checks ran on rev B with its own netlist, SPEF and functional constraints (run record "Revision B ECO", "Project checks on rev B"): flat timing PASS at +4.9 ps of setup at SS and +8.6 ps of hold at FF, skew 126.4 ps and insertion delay 869.0 ps, both still over their limits, since the ECO keeps the clock tree.

After the clock trim
--------------------

The top's fix stage now ends with a clock trim (run record "Clock trim of the top"). On the trimmed top the skew over every core register reads 94.8 ps, and 97.7 ps on the rev B built on it, within 100 ps; the check still fails on the split (94.8 ps among the top's registers and 86.6 ps inside a slice, against 40 ps each), and the insertion delay reads 857.5 ps (860.3 ps on rev B). Flat timing passes on both.

Clock trunk
-----------

``make report-clock-trunk`` (``scripts/report_clock_trunk.tcl``) read the top of record's final database (flow of commit 44312b3) and its SPEF at SS and listed every trunk net with its routed length by layer, the delay of the buffer that drives it and the wire delay to each load. Arrivals are the latest, with the 5% derate. Excerpt, one path from the pin to column 0 and the other column nodes::

    net                       driver             arrival  stage  routed um by layer                 wire delay
    clock_trunk_root_net      clock_trunk_root      28.9   23.9  M3 0.2, M4 90.5                    9.1
    clock_trunk_middle_1_net  clock_trunk_middle_1  65.7   27.7  M4 91.4, M5 4.5                    23.2
    clock_trunk_middle_2_net  clock_trunk_middle_2 123.6   34.7  M4 91.1                            31.3
    clock_trunk_middle_3_net  clock_trunk_middle_3 193.3   38.4  M4 92.3, M5 32.8                   33.9
    clock_trunk_middle_4_net  clock_trunk_middle_4 270.6   43.4  M4 183.3, M5 8.4                   25.2, 25.6
    clock_trunk_half_0_1_net  clock_trunk_half_0_1 333.3   37.1  M4 91.0                            24.5
    clock_trunk_half_0_2_net  clock_trunk_half_0_2 398.5   40.8  M4 169.5, M5 50.8, M7 20.3, M6 11.9  27.7, 46.1
    clock_trunk_column_0_1    (node of column 0)   491.0   46.4  M4 95.1, M5 7.1
    clock_trunk_column_1_1    (node of column 1)   468.5   42.4
    clock_trunk_column_2_1    (node of column 2)   471.1   42.8
    clock_trunk_column_3_1    (node of column 3)   472.7   42.2
    slice clock pins                               662.3 to 685.6
    taps of the top's registers                    510.5 to 681.2

Every trunk stage is a BUFx16f, and the trunk's nets lie on M4 but for a few short pieces, although the route allows M4 to M7 for clock nets and the trunk has a double-width rule on M4 to M7. A stage of about 90 um takes 24 to 46 ps in its buffer and 9 to 46 ps in its wire, so the column nodes, about 610 um of trunk from the pin, are reached at 468 to 491 ps, about 0.76 ps/um. The specification's budget of 160 ps for the top's part assumes about 0.25 ps/um. The taps are reached at 510.5 to 681.2 ps after their delay chains, and the top's registers at 803.4 ps mean and 869.0 ps at most (the insertion delay check, midway between early and late), so the builder's trees, the clock gates and the trees below the gates take most of the rest. Each slice clock pin is hung behind a delay chain that brings the slice's registers to the top's.

This report was read, not acted on: no trunk on other layers, with other buffers or with longer stages has been tried, and the figures for such a trunk are not known.

