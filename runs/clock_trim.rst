Clock trim of the top
=====================

The core skew through the hierarchy, the spread of the ``core_clk`` arrival over every core register of the top and the eight slices at SS (``make check-core-skew``), was 126.1 ps on the top of record (flow of commit 44312b3) against the 100 ps of the requirements. This record gives how it was brought under that figure by a session at the end of the top's fix stage, which swaps the threshold flavour of clock buffers on the routed database and keeps every wire (``flow/moire_cqe/clock_trim.tcl``, commit 0e915e2), and the runs on the result.

Where the spread came from
--------------------------

The flat arrivals of the top of record (``build/checks/flat/func_ss.arrivals.tsv``, midway between early and late at SS) were read by unit and by slice:

=========================  ===============  ===============================================================
group                      arrivals (ps)    note
=========================  ===============  ===============================================================
``u_slice_0``, ``_1``      761.3 to 851.2   clock entry at 644.5 and 647.8 ps
``u_slice_2`` to ``_7``    742.9 to 836.3   clock entry at 626.1 to 632.8 ps, the earliest registers
top, most registers        762.7 to 845     ``u_ingress.buffer`` earliest (178 registers below 775 ps)
``u_gather.g_output``      845 to 856.4     157 registers above 845 ps
echo registers             up to 869.0      clocked through four more buffers after their gate
=========================  ===============  ===============================================================

Every slice register arrives 116.8 to 203.4 ps after its slice's clock entry, and the entry 2.7 ps after the output of the last buffer of the slice's clock chain, the same in all eight slices. Each chain has five ``BUFx4`` stages between two ``BUFx12``, all LVT, 25.5 to 27.8 ps each at SS.

The echo registers cannot be moved much earlier: their worst setup path (``request_slice[2]`` into ``echo_rdata[24]``) had +20.3 ps at SS at the top's sign-off of record. Hold at the slice inputs at FF, which later slice clocks cost, was at least 11.3 ps at ``u_slice_0`` and ``u_slice_1`` and 29.9 ps at ``u_slice_2`` to ``u_slice_7`` there, and setup from the slices at SS at least 111.9 ps.

Trials
------

A probe session on the routed top, with both corners loaded in one session and then with one corner a session, applied a list of swaps and read the top's register arrivals, the slice chain ends and the worst slacks (scratch scripts, not kept). In the session with both corners loaded, the arrivals that it read were not the flat check's, since the early arrival came from the fast corner; with SS alone they matched the flat check to 0.1 ps (762.7 and 869.0 ps at the ends). Per swap at SS, a chain ``BUFx4`` from LVT to RVT added 7.4 ps (2.2 ps at FF), and an echo delay ``BUFx4`` from LVT to SLVT took 3.9 ps (1.0 ps at FF).

=======================================================  ========  ==========  ============  ==========
swaps                                                    spread    setup SS    hold SS       hold FF
=======================================================  ========  ==========  ============  ==========
none                                                     126.0 ps  +13.6 ps    +11.5 ps      +9.2 ps
two chain stages in slices 2 to 7, two echo stages       103.5 ps  +13.2 ps    +13.9 ps      +9.5 ps
one in slice 0, three in slices 2 to 4, two in 5 to 7,   94.8 ps   +9.8 ps     +13.9 ps      +9.5 ps
three echo stages
=======================================================  ========  ==========  ============  ==========

The spread of the trials is estimated from the top's registers and each slice's chain end with the offsets above. The second list is the one in the script: 16 chain stages to RVT and 18 echo delay stages to SLVT, 34 swaps.

The stage on the top of record
------------------------------

The clock trim session ran on the fix stage's database of record (``build/moire_cqe/6_4_fix.odb`` as its touch-up had left it, with its SPEF); the fix stage's earlier sessions were not run again, their inputs being unchanged. Its own reading::

    Clock trim before: spread over every core register about 126.0 ps
    Clock trim before at ss: setup worst 13.6 ps, hold worst 11.5 ps
    Clock trim before at ff: setup worst 222.3 ps, hold worst 8.8 ps
    Clock trim: 34 flavour swaps
    Clock trim after: top registers at SS from 762.7 (u_ingress.buffer[198]) to 857.5 ps (u_cfg_bridge.echo_rdata[26])
    Clock trim after: spread over every core register about 94.8 ps
    Clock trim after at ss: setup worst 9.8 ps, hold worst 13.9 ps
    Clock trim after at ff: setup worst 222.3 ps, hold worst 8.8 ps

``make top-final top-abstract top-gds`` then wrote the final database, its SPEF, views and GDS.

Sign-off and own checks of the trimmed top
------------------------------------------

``signoff run signoff/moire_cqe.toml -j 8 --record`` on the trimmed top (about 50 minutes beside the rev B ECO) ended **SIGNOFF PASS** with 29 checks passed:

==========================  ==================================================
figure                      value
==========================  ==================================================
setup at SS                 +9.8 ps, ``request_slice[2]`` to ``u_cfg_bridge.echo_rdata[24]`` (+20.3 ps before the trim); next +13.6 ps, the echo gate enable as before
hold at FF                  +8.6 ps, ``snp_addr[24]`` to ``u_ingress.input_addr[24]`` (+8.5 ps before)
hold at SS and TT           +13.9 ps and +14.5 ps
clock skew (sign-off)       94.8 ps over the top's registers
port-register skew at SS    21.9 ps (core_clk)
clock slew at TT            51.5 ps
worst data slew at SS       315.8 ps (``output22733/A``), limit 320 ps
IR drop                     0.945% (VDD)
power at TT                 524.1 mW
mutants                     100% (30 of 30), control 100% (20 of 20), bench of commit 5058127
coverage                    lines 100%, branches 99.1%
==========================  ==================================================

The project's checks on the trimmed top and the slice of record (``make check-...``, flat sessions at three threads one after another, about 40 minutes):

==========================  ============================================================================================
check                       result
==========================  ============================================================================================
core skew                   FAIL: 94.8 ps over every core register (762.7 ps at ``u_ingress.buffer[198]`` to 857.5 ps at the echo registers), within the 100 ps; among the top's registers 94.8 ps (part limit 40 ps) and inside a slice 86.6 ps (part limit 40 ps) still over; slice means within 8.1 ps of the top's (part limit 20 ps)
insertion delay             FAIL: 857.5 ps to the top's registers, 652.8 ps to a slice's clock entry, 203.5 ps inside a slice
flat timing                 PASS: setup +8.8 ps at SS (inside ``u_slice_0``), hold +8.6 ps at FF (inside ``u_slice_3``, a scan input), no pin over its transition limit; through the slice ports +54.4 ps of setup at SS and +12.5 ps of hold at FF
scan shift                  PASS: 40 of 40 chains
scan false path             PASS at both levels
floorplan of the top        PASS: no miss
SLVT share                  PASS: 10.64% of the slice's cells, 3.69% of the top's (3.66% before), 9.07% over the engine
plain channels              PASS: 11.872 um
bad inputs                  ``check-flat-timing-bad``, ``check-core-skew-bad`` and ``check-insertion-delay-bad`` refused their damaged inputs, on the checks as changed for rev B's files
==========================  ============================================================================================

The core-skew check fails on the plan's split of the budget, which the trim does not reach: the top's own registers spread from the ingress buffers at 762.7 ps to the echo registers, and every slice spreads 86.6 ps from its queue state counters to its reorder memory clocks. The trim moves whole slices and one group of the top's registers; it does not change the trees below the taps or inside the slices.

Rev B was made again on the trimmed top and signed off (run record "Revision B ECO", section "Rev B on the trimmed top"): skew 97.7 ps over every core register, setup +1.3 ps at SS on ``cpl0_ready``, hold +8.8 ps at FF.

What was not run: the fix stage's repair, route and touch-up with the trim in place (the trim ran on their database of record), the trim on a rev A built from a clean checkout, and any trim of the trees below the top's taps or inside the slices.
