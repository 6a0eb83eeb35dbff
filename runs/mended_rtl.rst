Layout of the mended RTL
========================

Three faults found by new bench runs were mended after the layouts of record: a second stream flush while a slice holds no completion credit was lost (slice, ``rtl/cqe_reorder.sv``), a notification count stopped at 255 and lost the completions past it (top, ``rtl/cqe_notify.sv``), and a flushed completion carried no slice in its queue field (top, ``rtl/cqe_gather.sv``). The same change set moved the lane window to the east 96 um with every chip-bus band blocked over the full height and one M7 strap pair a gap, gave the slice views a transition limit on their inputs, and made the abstract stage write the top's views. Both levels were laid out again from synthesis on a new machine, whose build folder started empty.

Slice: the flush position
-------------------------

The first mend kept a count of waiting flushed words for each stream and added it to the head, with the occupancy of the flush position looked up in every stream. It synthesized to 22,839 cells without the memories and 6,949.3 um2 with them, against 21,920 cells and 6,829.3 um2 before, and the slice placed at 53.9%, outside the 52.5% to 53.5% that ``make check-slice-utilization`` allows::

    Cell area 3690.9 um2, memory area 3932.5 um2, core 14138.2 um2, utilization 53.9%

That run was stopped in its detailed route. Each stream now keeps a tail and a waiting flag in place of the count, and the flush position is taken once, from the flush register's stream, so that only the one looked-up position goes into every stream's present-bit select (commit 321798c). A flag is needed beside the tail because a tail equal to the head means either no flushed word or all 16 positions flushed. Two other codings were synthesized in a scratch copy and not kept:

===============================================  ========  ==============
coding                                           cells     um2 with memories
===============================================  ========  ==============
before the mend                                  21,920    6,829.3
count per stream, flush position in each stream  22,839    6,949.3
count per stream, one flush position             22,563    6,915.9
tail and flag, one flush position (kept)         22,244    6,890.6
tail and flag, one shared tail increment         22,641    6,922.4
===============================================  ========  ==============

The last row has less logic than the kept one but mapped larger, so the kept coding is the smallest of those tried and not a proven minimum.

Slice run
---------

``make slice-gds slice-abstract`` on commit 321798c, with the ECO stage of commit 7105a10 (see below), 4 threads for placement, tree and global route and 8 for routing:

=============  ========  =========  ==========  ==========  ===========================
stage          WNS (ps)  TNS (ps)   hold (ps)   violations  note
=============  ========  =========  ==========  ==========  ===========================
placement      +40.1     0          +10.3       --          53.2% utilization
clock tree     +10.9     0          +9.9        --          4,580 registers, 127 to 206 ps
global route   -7.4      -8.6       -2.5        0 overflow
det. route     --        --         --          0           41 minutes
ECO            +8.6      0          +8.6        65          -49.0 ps before repair
fix            +8.6      0          +8.6        0           no repair edit, one round
=============  ========  =========  ==========  ==========  ===========================

The ECO stage stopped at its first try with signal 11 in ``sta::CheckFanouts::check``: the detailed route had ended with no violation, so the stage's test for keeping the route read the fanout violation count, which the fix stage had already been found to crash. The test no longer reads it (commit 7105a10), and fanout is left to sign-off's check. Repair then added 102 cells (33 buffers, 65 hold buffers and 4 for slew) and routed 25,814 nets again on the kept guides, which left 65 violations. The fix stage found nothing to repair, took out 296 via and landing shapes of the supply straps in three hotspots beside those violations, and its one route round among the kept wires cleared them.

The views carry a max_transition of 315 ps on the 304 inputs other than ``core_clk``. At that slew on the pins, the slice's extracted input wires bring the worst cell behind them to 316.3 ps (``hold6075/A``), under the library's 320 ps.

``signoff run signoff/cqe_slice.toml -j 6 --record`` ended **SIGNOFF PASS** with 28 checks passed:

==========================  ==================================================
figure                      value
==========================  ==================================================
setup at SS                 +8.6 ps, ``result_flush_stream[2]`` to ``sequence_error``
hold at FF                  +1.9 ps, ``bt_entry[110]`` to ``u_entry_queue.input_entry[110]``
clock slew at TT            51.3 ps
port-register skew at SS    28.5 ps over 490 registers
IR drop                     0.337% (VSS), supplies ideal at the M5 pins
power at TT                 64.03 mW on the workload test
synthesized cells           22,244
mutants                     93.3% (28 of 30), control 95% (19 of 20)
==========================  ==================================================

The same command ran again on the same slice database with the bench of commit 5058127 (the flush tests of every slice with its head empty), 65 minutes with six jobs beside other runs, and ended **SIGNOFF PASS** with 28 checks passed and the same timing, power and IR figures; mutants 96.7% (29 of 30, the survivor a context write buffer's clock that no input reaches), control 100% (20 of 20), lines 100% and branches 97.8%.

The worst setup path is the new one from the flush register's stream through the tail select into the present bits. Hold at FF is 6.7 ps below the flow's own reading of the same database (+8.6 ps), and flat timing has read hold inside a slice 4 to 6 ps worse than the slice alone; it has not been run on this slice. ``make check-slice-utilization`` passes at 53.24% and ``make check-floorplan`` with 0 misses.

The mutant check drew a new survivor in the tail logic (``u_reorder.g_stream[2].stored_tail[2]`` inverted at the input of the tail's increment), which puts the tail of stream 2 out of step with its head after a retire, so that a later flush of that stream lands on the wrong position. The bench's flush tests flush streams that have retired little. The other survivor is the one of earlier rounds, a clock gate input of a context bank.

Top
---

The top was synthesized on the mended RTL (49,093 cells in the flow's count, against 48,015 at the sign-off of the earlier top; the 14-bit notification counts account for most of the rise) and started from its floorplan on the new slice views. Placement read +42.3 ps at SS and the tree +10.5 ps at SS and +9.6 ps of hold at FF. No slice pin was over the views' 315 ps at placement.

Its first global route (``flow/groute.tcl``, up to 50 congestion rounds) was still in its congestion rounds after 30 rounds and 100 minutes, slowing to about 5 minutes a round. A provisional top of the mended RTL on the earlier floorplan, built in a worktree for the revision B trials on views of the slice's tree database, had converged in 14 rounds and 32 minutes (runs/top_revb.rst). A probe of three rounds on the same tree database (``global_route -congestion_iterations 3 -allow_congestion``) left 362 overflow:

=====  ========  =====
layer  overflow  note
=====  ========  =====
M2     126
M4     163
M6     71
M5     2
total  362       269 of it at x = 150 to 200 um, 28 at 300 to 350, 46 at 550 to 600, 14 in the lane window
=====  ========  =====

The earlier top's probe of three rounds had left 261, 151 of it in the lane stage at x = 650 to 675 um (runs/top_route.rst). The overflow has moved to the notification unit's box between slice columns 0 and 1 (x = 151.7 to 201.5 um over the spine's height), where the reports name the vector gates and counts (``u_notify.g_vector[27].u_vector_gate.gated_clk`` and others) on horizontal layers. The mended counts grew the unit from 6,366 to 7,809 cells (its own synthesis, without wires), and the box did not grow with it. The lane window, with its bands now blocked over the full height, holds 14 of the 362.

The first global route was stopped after 37 rounds. A trial from the floorplan in a scratch build, with the notification box reaching 28 um into column 1 instead of 8 um and column 1's broadcast copy box moved 20 um east to make room, placed at +42.9 ps and built its tree at +8.6 ps at SS (+10.0 ps of hold at FF), and the same probe of three rounds on it left 117 overflow:

================  ===========  =======
x (um)            narrow box   wider box
================  ===========  =======
150 to 200        269          21
300 to 350        28           45
550 to 600        46           26
650 to 700        14           17
others            5            8
total             362          117
================  ===========  =======

By layer the wider box left 36 on M2, 63 on M4 and 18 on M6. The change is in ``flow/moire_cqe/regions.tcl`` (commit 8420922), and the top was started again from its floorplan on it. Its first global route converged to zero overflow after 17 congestion rounds (about 25 minutes). On the global routes, setup stood at -100.3 ps at SS (364 endpoints, worst ``cpl0_data[68]``, a lane output register) before the stage's repair and at +1.2 ps after it (25 buffers, 131 cells resized), and hold repair put 472 buffers on 617 endpoints. The stage's closing route again had no overflow, and the stage ended at:

    Timing at ss: setup worst 1.2 ps, total 0.0 ps; hold worst -2.0 ps, total -2.0 ps
    Timing at ff: setup worst 222.4 ps, total 0.0 ps; hold worst -17.5 ps, total -17.5 ps

The hold misses left at FF go to the ECO stage, which repairs hold on the extracted wires. The detailed route (8 threads) converged to zero violations in 7 iterations and 38 minutes (27,495 after the first). On its extracted wires, the ECO stage read at its start:

    ECO before at ss: setup worst -67.8 ps, total -1516.9 ps; hold worst 1.6 ps, total 0.0 ps
    ECO before at ff: setup worst 228.6 ps, total 0.0 ps; hold worst -6.4 ps, total -6.6 ps

The earlier top's detailed route had read -182.9 ps at SS and -46.0 ps of hold at FF at the same point (runs/top_route.rst).

Top: ECO, fix stage and touch-up
--------------------------------

The first try of the ECO stage ended with the session that ran it, during its route. ``make -j3 top-gds top-abstract`` was started again on the same build folder and ran from the ECO stage on; the stages before it were current. Route sessions ran on 8 threads (ECO) and 10 (fix and touch-up routes).

==============================  ========  =========  ==========  ==========  ==========================================
step                            WNS (ps)  TNS (ps)   hold (ps)   violations  note
==============================  ========  =========  ==========  ==========  ==========================================
ECO, extracted, before repair   -67.8     -1,516.9   -6.4 (FF)   --          93 setup endpoints
ECO, after repair (estimates)   +0.1      0          -48.2 (FF)  --          36 slew buffers, 101 cells resized
ECO, extracted after its route  -26.1     -101.2     +2.5 (FF)   0           208 hold buffers; 245 cells added; 37 minutes
fix, after repair (estimates)   +7.1      0          +10.0 (FF)  --          696 edits (24 setup, 8 slew and 54 hold buffers)
fix, route among kept wires     --        --         --          0           one round, 30 minutes (27,757 after the first pass)
touch-up, before its swaps      -15.9     -19.5      +9.2 (FF)   --          7 pins over the slew limit
touch-up, after its swaps       -2.4      -2.4       +9.2 (FF)   --          54 flavour swaps, 6 pins over the slew limit
final, extracted                -2.4      -2.4       +8.8 (FF)   0           touch-up route of 8 nets among the kept wires
==============================  ========  =========  ==========  ==========  ==========================================

The ECO stage brought every port register within the 47.0 ps band of the mean arrival (625 registers; worst offset -21.2 ps at SS). The fix stage gave each ready's clock gate enable its buffer at the port (``port_tap_0`` to ``port_tap_3``), and the touch-up gave ``snp_addr[48]`` and ``snp_data[199]``, whose nets were over the slew limit, a buffer at the port and a hold buffer beside their lone buffer, and made ``place19225`` a BUFx24 for the slew of its net (328.0 to 299.9 ps on the extracted wires). The four register pins over the limit in ``u_gather.g_output[0].g_queue[1]`` were on that net.

``signoff run signoff/moire_cqe.toml --only slack,electrical,clocks -j 8`` on that final database passed electrical (13 of 13 items) and clocks (16 of 16), and failed slack on one endpoint: setup -2.4 ps at SS from ``u_cfg_bridge.response_valid[5]`` to the clock gate enable of ``u_cfg_bridge_u_echo_gate_u_icg_split_5``, the same figure as the flow's. Hold was +8.5 ps. Every cell of the data part of that path was already of the fastest flavour, and the touch-up left registers and clock gates alone. It now also gives the launching register of an endpoint that the data part's swaps leave below zero the fastest flavour of the same shapes, with the hold slack at the register's own data and scan inputs judged beside its outputs (commit 44312b3). Run again on that route's database in a scratch folder, it made the swap (SDFHx1 from L to SL: -2.4 to +13.6 ps, hold through the register 24.2 ps). The fix stage was then run again by make, since its inputs had changed. Its repair and route repeated the first run's (696 edits; 27,757 violations after the route's first pass, none after the round), and the touch-up made the same 54 swaps on data cells and the register swap, then the same port buffers and BUFx24, and routed 8 nets among the kept wires to no violation. The final stage read setup at +13.6 ps at SS and hold at +8.8 ps at FF.

Top sign-off
------------

``signoff run signoff/moire_cqe.toml -j 10 --record`` on that database (flow of commit 44312b3, 46 minutes) ended **SIGNOFF PASS** with 29 checks passed (frozen, antenna, rebuilt, faults and record not applicable):

==========================  ==================================================
figure                      value
==========================  ==================================================
setup at SS                 +13.6 ps, ``u_cfg_bridge.response_valid[5]`` to the echo gate's enable
hold at FF                  +8.5 ps, ``snp_addr[24]`` to ``u_ingress.input_addr[24]``
hold at SS and TT           +11.5 ps and +13.0 ps, slice pins into the gather and doorbell merge
clock slew at TT            51.5 ps over 15,627 clock pins
port-register skew at SS    21.9 ps over 625 registers (core_clk), 9.7 ps over 84 (reg_clk)
worst data slew at SS       315.8 ps (``output22733/A``), limit 320 ps
IR drop                     0.945% (VDD), 0.908% (VSS), supplies ideal over the M7 pin shapes
power at TT                 524.1 mW on the workload test, each slice at its own 64.03 mW
cells                       45,970 routed, buffers and ties aside; 49,093 at synthesis
mutants                     93.3% (28 of 30), control 95% (19 of 20)
==========================  ==================================================

The mutant check drew three survivors in the slices' new tail logic, each in a slice other than 6: ``flush_set`` of ``u_slice_3`` stream 10 and of ``u_slice_7`` stream 12 stuck at 1, and the update of ``stored_waiting`` of ``u_slice_1`` stream 3 inverted. The bench flushed every stream after runs of results in slice 6 only. It now runs the first round of that test in every other slice as well (commit 4a19d30, reorder run 2.2 to 5.5 s).

``signoff run --only power,ir`` on the ECO stage's database had read the same drop before (0.945% and 0.908%), so the ECO, fix and touch-up edits left it unchanged to three figures.

``signoff run`` with ``--only power,ir`` on the ECO stage's database (a copy of the configuration naming ``6_3_eco.odb``) read 524.1 mW at TT and a static drop of 0.945% on VDD and 0.908% on VSS, with ideal supplies over the 61 M7 pin shapes of each rail, on the grid of one M7 strap pair a gap. The drop had last been analysed with two pairs a gap (0.86% and 0.87%, runs/top_grid.rst).
