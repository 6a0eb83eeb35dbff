Slice clock tree at global route
================================

The slice builds its own clock tree (``flow/cqe_slice/cts.tcl``). On the routed slice of record the registers and memory clock pins of one slice spread over 86.6 ps, with the reorder memories' pins the latest, and the slice's part of the insertion delay reaches 203.5 ps. The specification allows 40 ps and 140 ps (Clocking). This record covers a series of changes to the tree, each judged at global route.

How the trials were run
-----------------------

Every trial starts from the same placed slice, ``4_place.odb`` of the main build on commit e7f6460. The tree stage (``flow/cts.tcl``, with the trial's ``flow/cqe_slice/cts.tcl``) was run on it unchanged, repair included, in a worktree. A short script outside the repository then loaded the stage's database, routed it with the slice's layers, layer adjustments and read-select regions (``flow/cqe_slice/route.tcl`` and ``route_regions.tcl``), without the repair of the global-route stage, and estimated parasitics from the global routes.

The figures are taken at SS in functional mode (``scan_en`` held at 0) with propagated clocks. An arrival is the ``core_clk`` arrival at a clock pin, midway between its early and late times, as the skew and insertion delay scripts take it, counted from the port. It includes the port's driving cell and wire, which bring the clock to the root's input at 15 to 17 ps. There are 4,584 sinks: 4,572 register clock pins and 12 memory clock pins (``clk`` of the four context banks, ``rclk`` and ``wclk`` of the four reorder memories). A level is a cell between the port and a sink. Setup and hold in the trial table are those of the unrepaired global route, so they show a tree that breaks timing but are not the stage's results. Those are in the last section for the baseline and the kept tree.

Cause
-----

On the baseline (trial 0, the tree of main) the four stages of a gated register take 53, 38, 32 and 32 ps on average: root to middle inputs, middle to leaf inputs, leaf to gate inputs and gate to register. The memory branch takes 78 ps from the same point. Each memory clock pin loads 25 fF, so the reorder memories put 50 fF on their ``BUFx12`` at the channel mouth, at the far end of 34 um of wire:

::

    Trial trial_0 memory 236.3 ps u_reorder.u_pair_b_low.u_ram/rclk < u_reorder_u_pair_b_low_u_ram_clock (BUFx12_SL, 152.0) < clock_leaf_63 (BUFx16f_SL, 120.9) < clock_middle_7 (BUFx16f_SL, 77.5) < clock_root (BUFx24_SL, 15.6)
    Trial trial_0 earliest 140.7 ps u_queue_state.write_count[7]$_SDFF_PP0_/CLK (gated) < u_queue_state_u_write_gate_u_icg_split_3 (ICGx2_SL, 123.6) < clock_leaf_41 (BUFx12_SL, 91.2) < clock_middle_5 (BUFx16f_SL, 60.1) < clock_root (BUFx24_SL, 15.6)

The registers alone spread over 58 ps. Their early end lies under the four inner middles, whose inputs the root reaches at 58 to 62 ps, with leaves that the balance step has already cut to ``BUFx8``, its smallest size. Their late end lies under the four outer middles, reached at 69 to 78 ps, with leaves at ``BUFx24``, its largest. The root drives the eight middles over 125 um, 41 fF of wire, with 105 ps of slew at the farthest middle. The balance step resizes leaves on placement estimates, so it cannot correct what the global route adds to these long wires.

Trials
------

Each trial follows from the reading of the one before.

1. *Memory branch in two stages, on a middle.* A ``BUFx16f`` beside the pins drives the 25 or 50 fF, and the ``BUFx12`` at the channel mouth now drives only that buffer's input and hangs on a middle in a leaf's place, so the branch keeps the same depth as a register. The memory pins moved from 173 to 236 ps to 176 to 211 ps, inside the registers' range. The spread among middles stayed (middle inputs 75 to 96 ps), and the root stage took 70 ps.
2. *Three levels.* The middles were dropped and the root drove 32 leaves of up to 20 gates within 45 um. The root net then carried 101 fF of wire and 49 to 64 fF of pins, with up to 606 ps of slew, and the registers arrived at up to 346 ps. The tree is wire-bound at the top, and fewer levels only make that worse.
3. *Trunks.* Two ``BUFx24`` trunks, one at the centre of each half, now stand between the root and the middles (trial 1 otherwise). The root net shrank to 22 fF with 52 ps of slew, and the middle inputs came within 6 ps of each other (95 to 102 ps). The spread fell to 44.6 ps at one more level, with a mean only 3 ps later. The late end became the free registers behind a ``BUFx4`` (42 ps against 31 ps for a gate), and the registers behind the heaviest leaves, which already stood at ``BUFx24``.
4. *Gate clusters of 16 and free registers on* ``BUFx8``. Smaller gate clusters gave 386 gate copies against 293, and every leaf drove more gates. The mean rose by 10 ps and the spread to 48.2 ps. The ``BUFx8`` brought the free registers into line and was kept, while the clusters of 16 were not.
5. *Gates balanced as well* (trial 4 otherwise). Each round also resizes every gate whose registers' mean is more than 6 ps from its leaf's mean, between ``ICGx1`` and ``ICGx5``. The 1% to 99% spread fell from 37.1 to 31.1 ps.
6. *Trial 3 with the free registers on* ``BUFx8`` *and the gates balanced.* The 1% to 99% spread was the lowest yet (29.9 ps), but an ``ICGx1`` set each end (177.6 and 226.2 ps). A gate that small is judged on placement estimates far from what its wire costs after global route.
7. *Balance on global-route parasitics* (trial 6 otherwise). The stage routed every net after building the tree, balanced on ``estimate_parasitics -global_routing`` and routed the changed nets again in each round. The spread fell to 36.4 ps, and the stage took 8 minutes against about 2.
8. *Trial 6 with the gates stopped at* ``ICGx2``. The spread was 42.4 ps, and the latest sink arrived earlier than in any other trial (213.3 ps).
9. *Trial 7 with the gates stopped at* ``ICGx2``. The spread rose to 43.7 ps. The stage's global route had been balanced against a root wire to the east trunk that the later global route laid differently. The east trunk's input came at 72.1 ps against 59.5 ps for the west trunk, and in trial 7 at 61.3 against 58.0 ps.

In the report of trial 9's latest path, the east trunk and the wire before it take 68.0 ps on the launch clock (late derate), and the west trunk and its wire 42.9 ps on the capture clock (early derate):

::

     2   28.6   20.3   30.4   48.2 ^ clock_root/Y (BUFx24_ASAP7_75t_SL)
     4   27.1   30.2   68.0  116.2 ^ clock_trunk_1/Y (BUFx24_ASAP7_75t_SL)
     ...
     2   27.5   20.0   27.0  983.0 ^ clock_root/Y (BUFx24_ASAP7_75t_SL)
     4   26.2   26.2   42.9 1025.9 ^ clock_trunk_0/Y (BUFx24_ASAP7_75t_SL)

Because the top of the tree moves by this much from one global route to the next, the balance on the stage's own global route is not kept. Trial 7's 36.4 ps is one route's result and was not repeated.

Trial 8 is kept: memory branches in two stages on the middles, two trunks, free registers on ``BUFx8``, and leaves and gates balanced on placement estimates with gates from ``ICGx2`` to ``ICGx5``. Its script is ``runs/slice_tree_trial.patch``, a change of ``flow/cqe_slice/cts.tcl`` against commit e7f6460 with the optional levels of the trials removed, which gives the same netlist as trial 8 on the same placed slice. The flow does not use it yet: the slice of record keeps the tree of main until the kept tree has been taken through detailed route and the slot and phase loop has been checked.

=====  =====  =====  =====  =====  =====  ======  ======  =========  =========  ========
trial  min    1%     mean   99%    max    spread  levels  setup WNS  setup TNS  hold WNS
=====  =====  =====  =====  =====  =====  ======  ======  =========  =========  ========
0      140.7  147.0  170.1  195.0  236.3  95.6    4       -168.4     -4.47      -14.5
1      161.7  169.6  192.8  215.1  219.9  58.2    4       -109.2     -4.82      -14.0
2      166.6  168.5  250.3  333.5  346.4  179.8   3       -207.6     -16.92     -143.0
3      173.5  180.4  195.9  213.2  218.1  44.6    5       -89.6      -4.36      -11.3
4      188.6  193.7  206.3  230.8  236.8  48.2    5       -80.8      -3.98      -8.5
5      179.2  186.7  198.4  217.8  224.9  45.7    5       -124.8     -4.55      -2.7
6      177.6  186.0  200.4  215.9  226.2  48.6    5       -121.6     -4.56      -5.4
7      180.7  187.2  199.5  213.0  217.1  36.4    5       -193.0     -6.93      -5.0
8      170.9  179.4  194.7  211.3  213.3  42.4    5       -112.2     -4.20      -7.7
9      184.1  191.2  206.9  225.2  227.8  43.7    5       -105.1     -2.44      -7.0
=====  =====  =====  =====  =====  =====  ======  ======  =========  =========  ========

Arrivals are in ps from the ``core_clk`` port over all 4,584 sinks, and the spread is the latest minus the earliest. Setup (WNS in ps, TNS in ns) is at SS and hold (ps) at FF, both on the unrepaired global route. On every tree the worst setup path of the unrepaired route is a data path, mostly ``config_queue[2]`` to ``rs_rdata[2]``, and its slack moves by up to 103 ps between trials, so these columns compare the trees only roughly.

================  ===========================================================  ===========================================================
trial             earliest sink and branch                                     latest sink and branch
================  ===========================================================  ===========================================================
0                 ``u_queue_state.write_count[7]``, ``ICGx2`` split 3 of the   ``u_reorder.u_pair_b_low.u_ram/rclk``, ``BUFx12`` at the
                  write gate, ``clock_leaf_41`` (``BUFx12``),                  channel mouth, ``clock_leaf_63``, ``clock_middle_7``
                  ``clock_middle_5``
1                 ``u_queue_state.write_queue[0]``, ``ICGx2``,                 ``g_queue[0].stored_threshold[7]``, ``ICGx4``,
                  ``clock_leaf_18`` (``BUFx8``), ``clock_middle_2``            ``clock_leaf_51`` (``BUFx24``), ``clock_middle_6``
3                 ``u_context.read_bank[0]``, the unsplit read gate            ``u_entry_queue.count[2]``, ``clock_free_0`` (``BUFx4``),
                  (``ICGx2``), ``clock_leaf_15``, ``clock_middle_1``           ``clock_leaf_9`` (``BUFx24``), ``clock_middle_1``
6                 ``g_queue[13].stored_last_slot[3]``, ``ICGx1``,              ``g_queue[17].stored_last_slot[1]``, ``ICGx1``,
                  ``clock_leaf_37``, ``clock_middle_4``                        ``clock_leaf_34``, ``clock_middle_4``
7                 ``g_queue[17].stored_last_slot[2]``, ``ICGx1``,              ``u_queue_state.expected_slot[335]``, ``ICGx5``,
                  ``clock_leaf_19`` (``BUFx8``), ``clock_middle_2``            ``clock_leaf_6`` (``BUFx24``), ``clock_middle_1``
8                 ``g_queue[13].stored_last_slot[3]``, ``ICGx2``,              ``lookup_payload[3]``, ``ICGx5`` split 2 of the lookup
                  ``clock_leaf_37``, ``clock_middle_4``, ``clock_trunk_1``     gate, ``clock_leaf_11``, ``clock_middle_1``, ``clock_trunk_0``
9                 ``g_queue[17].stored_last_slot[2]``, ``ICGx2``,              ``g_queue[17].stored_last_slot[4]``, ``ICGx4``,
                  ``clock_leaf_19`` (``BUFx8``), ``clock_middle_2``            ``clock_leaf_57`` (``BUFx24``), ``clock_middle_6``,
                                                                               ``clock_trunk_1``
================  ===========================================================  ===========================================================

The ``g_queue`` registers belong to ``u_queue_state``. The rows of trials 2, 4 and 5 are left out. Trial 2's latest registers sat behind ``clock_leaf_30`` at 346.4 ps, and trials 4 and 5 ended, like trials 1 and 9, on the queue-state configuration gates under ``clock_middle_6`` and ``clock_middle_7``.

Kept tree against the baseline
------------------------------

The baseline and trial 8 were also taken through the global-route stage itself (``flow/groute.tcl``, repair inside one incremental route), each from its own tree stage database. The repair did not touch the clock nets, and the arrivals after it equal those of the unrepaired route to the tenth of a picosecond. Neither route left overflow.

==================================  ======================  ======================
figure, global-route stage at SS    baseline (trial 0)      trial 8
==================================  ======================  ======================
arrivals, min to max (ps)           140.7 to 236.3          170.9 to 213.3
arrivals, 1% to 99% (ps)            147.0 to 195.0          179.4 to 211.3
mean arrival (ps)                   170.1                   194.7
spread over all sinks (ps)          95.6                    42.4
memory clock pins (ps)              172.9 to 236.3          192.4 to 203.0
root input (ps)                     15.6                    16.4
levels                              4                       5
setup WNS, TNS (ps)                 -7.4, -8.6              -25.3, -168.6
hold WNS at FF (ps)                 -2.5                    +9.6
cells, utilization                  26,260, 55.8%           25,782, 55.6%
SLVT share                          9.6%                    9.7%
==================================  ======================  ======================

Setup is worse on the kept tree. Its worst path is the slot and phase loop, from ``u_entry_queue.head_present``, a free register, to ``u_queue_state.write_count[1]``, whose gate hangs on one of the early leaves in the middle of the slice:

::

                30.6    3.8  216.8 ^ u_entry_queue.head_present$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                            1086.9   data arrival time
     6    3.6   17.6   21.6 1106.3 ^ u_queue_state_u_write_gate_u_icg_split_4/GCLK (ICGx3_ASAP7_75t_SL)
                17.6    0.3 1106.6 ^ u_queue_state.write_count[1]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                             -25.3   slack (VIOLATED)

The capture clock comes about 50 ps before the launch clock with the derates, which is skew that the tighter spread alone does not remove. On the baseline the worst path was ``config_queue[4]`` to ``rs_rdata[2]`` at -7.4 ps. Hold at FF met only on trial 8.

Insertion delay
---------------

The insertion delay stays far from its budget on every tree. On trial 8 the slice's part of an arrival, counted from the root's input, is 178 ps on average and up to 197 ps at global route, against 140 ps. At SS a lightly loaded SLVT buffer takes 18 to 25 ps and a gate about 30 ps, so four buffers and a gate cost about 110 ps before any wire. Each of the three upper stages still takes 34 to 42 ps, because its wires run 35 to 70 um. With one level fewer (trial 2) the delay grew, because the root's wire became the largest part. The farthest memory clock pins lie 84 um north and up to 75 um east or west of the clock pin. At the 0.76 ps/um of the top's trunk, those 160 um of wire alone take about 120 ps.

Sizing and clustering alone therefore cannot reach 140 ps. That would take a clock pin nearer the middle of the slice (the pin's place is set by the floorplan), upper levels on wider wires of lower resistance that the global route lays the same way each time, or a larger share of the block's 300 ps for the slice. The 40 ps spread looks reachable. Trial 7 met it once, and trials 3 and 8 came within 5 ps. To hold it, the top of the tree must route the same way from one run to the next, or be balanced again in the global-route stage on its own routes. The slot and phase loop must then be checked, since on trial 8 it loses its setup to the new skew.

What was not checked
--------------------

These are global-route trials only. Nothing was detailed-routed or extracted, and no sign-off, flat timing, skew or insertion delay script was run. The port's driving cell is the constraint's ``BUFx4``, not the top's chain. The arrivals of trials 0 to 9 come from an unrepaired global route. Only the baseline and trial 8 went through the global-route stage with its repair. Slew at TT, which sign-off limits to 60 ps on clock pins, was not measured. The memories have a typical view only, so every figure that passes through them is an estimate. The specification's Clocking section still describes the tree of main.
