Fix stage on the top of record
==============================

The top of record (runs/top_clock_rework.rst, "Top of record on the write-stage slice") ended SIGNOFF FAIL with setup -100.7 ps at SS, hold -14.0 ps at SS and -12.0 ps at FF, 86 pins over the slew limit, one port register's skew and one clock pin's slew. Its ECO stage had repaired on the extracted wires of the detailed route and then routed every net again, so what the repairs were judged on was not what they left. This record covers the new fix stage (``flow/fix_repair.tcl``, ``flow/fix_route.tcl``, top settings in ``flow/moire_cqe/fix.tcl``) run on that top's ECO database, and a change of the functional constraints.

Scan ports in functional mode
-----------------------------

The worst setup misses were ``scan_in[27]`` into slice 6 (-100.7 ps) and ``scan_in[31]`` and ``scan_in[30]`` into slice 7. On ``scan_in[27]`` the last buffer (``place20273``, x = 433.8 um) drives 208 um of wire to the slice's pin at x = 641.8 um, 0.265 ns and 0.799 ns of slew there, and the slice's view has no slew limit on that pin. The specification times the scan ports in shift mode only. Setup from the scan inputs and to the scan outputs is now a false path in functional mode (commit f2be460), with hold still timed there on the 100 ps budgets so that the flow's hold repair keeps covering them. ``make check-scan-false-path`` proves the exception on the final netlists of both levels: with the mode's case analysis, the 36 scan inputs of the top reach 36 endpoints, 32 of them slice scan inputs and the others SI pins of scan flops whose SE is held low; the slice's 4 scan inputs reach 4 such SI pins; and every scan output is driven through buffers only from one flop's output or one slice's scan output. With the scan enable left free it fails on every slice scan input (``make check-scan-false-path-bad``). The first sign-off run with the false paths failed two more checks, both on the constraints and not on the layout: ``crossings`` took the scan inputs for asynchronous inputs, since an input with a false path is one, and asked for them to be listed (they are now, in ``signoff/moire_cqe.toml``, as static inputs of the functional mode with that reason), and ``exceptions`` asked for a comment of three words or more right above or after each of the two new lines, which they now have. Both runs were stopped once those checks had failed, and the run below was started on the corrected files.

Repair on the extracted wires
-----------------------------

The first session reads the ECO stage's SPEF and estimates only the nets that repair changes. Three settings were run on the same database; figures are the session's own, at SS, before and after repair (the repaired nets on estimates):

================================  ===================  ====================  ======================  ======================
figure                            before repair        library slew limit    90th percentile wires   30% slew margin (kept)
================================  ===================  ====================  ======================  ======================
scan ports timed in ``func``      yes                  yes                   no                      no
setup WNS / TNS (ps)              -77.1 / -563.6       -79.8 / -206.6        -104.5 / -1,960.5       -40.8 / -68.3
setup, scan paths false (ps)      -68.8 / -244.5       --                    --                      --
hold at SS / FF (ps)              -29.7 / -32.1        +16.6 / +10.0         +16.6 / +10.0           +19.0 / +10.0
pins over the slew limit          86                   76                    2                       1
slew repair                       --                   5 buffers, 54 nets    156 buffers, 135 nets   447 buffers, 210 resized
hold buffers                      --                   212                   150                     224
edits                             --                   1,214                 3,647                   5,198
================================  ===================  ====================  ======================  ======================

At the library's limit, slew repair found 54 nets over it on the extracted wires and counted them repaired with 5 buffers on its estimates. The extracted nets of two or three pins over 50 um carry 0.208 fF per um of their pins' span (median) and 0.256 fF at the 90th percentile, against the platform's 0.173 fF/um estimate, while their resistance per um (17 to 23 ohm) is below the estimate's 32 ohm. Estimating the repaired nets with the 90th percentile capacitance left 2 slew pins, but setup at -104.5 ps on those estimates (with a slew margin of 10%); the same estimates with the scan ports still timed in ``func`` and no margin had given -231.6 ps (TNS -2,933.4 ps), worst at ``scan_out[31]``. A slew margin of 30% with the platform's estimates left 1 pin and -40.8 ps, and was kept. The kept settings also size up a clock buffer that drives a clock pin over 60 ps at SS (one: ``clkbuf_4_13_0_u_gather.g_output[0].output_clk``, 78.2 ps, BUFx12 to BUFx12f), which gave 5,199 edits. A move of late port registers judged on the stage's own port-register measure was tried and dropped: that measure counts 625 port registers where sign-off counts 631, without the register that sign-off found late, and it moved five lane registers that sign-off had not found late.

Route among the kept wires
--------------------------

The second session made the 5,199 edits on the ECO database (2,121 nets touched) and routed them among the kept wires. The router's first iteration left 16,486 violations, its second 1,024, and it stopped 50 minutes in, during its third, on a pin without access point (DRT-1231): the SI pin of ``u_notify.g_vector[26].timer[1]``, whose cell and net no edit had touched, about 6 um from the nearest new cell. The route now calls the router again after such a stop with that pin's net routed from the start, up to five times, as the sign-off command's closing notes advise, and as a precaution the nets of every cell within 0.3 um of an edited cell are routed from the start as well (5,278 cells, 10,237 nets in all).

In that route (``FIX_ROUND=1``, 8 threads) the router's first call stopped again on the same pin without access point, 25 minutes in, during its second iteration. With that pin's net routed from the start as well, its second call took 32 minutes and ended at its 16th iteration with 1,943 violations (795 end-of-line keep-out, 437 shorts, 247 cut spacing, 164 recheck, 150 end-of-line spacing, 144 metal spacing, 6 cut shorts). After the first three iterations (37,741, then 4,746, then 3,556) they fell by fewer than 40 in each of the last ten. On its extracted wires:

    Fix after at ss: setup worst -77.4 ps, total -162.7 ps; hold worst -9.0 ps, total -9.1 ps
    Fix after at ff: setup worst 186.9 ps, total 0.0 ps; hold worst -19.7 ps, total -74.6 ps
    Fix after: 2 slew and 0 load violations

Slew was repaired (86 pins to 2), but setup and hold at FF came out no better than on the ECO database (-68.8 ps and -32.1 ps with the scan paths false), and the route is far from clean. Further rounds were not run. The top's fix stage therefore makes no edits for now (``fix_edits 0`` in ``flow/moire_cqe/fix.tcl``, commit da95217): without edits, and with a clean ECO route, the stage keeps the ECO database as it is, so the top of record is unchanged. The settings above stay in the file for the next trial. What the route among kept wires needs at the top (fewer touched nets, a global route that sees the kept wires, or a route of every net on the repaired netlist) has not been worked out.

Sign-off of the top of record
-----------------------------

The top of record was taken through the fix stage in the main build (no edits: ``Fix: the level's settings make no edits``, then ``Fix: no edits and no violations in the ECO stage's route, which is kept as it is``, so ``6_4_fix.odb`` is the ECO stage's database byte for byte), its GDS was merged again with the slice of record's GDS, and ``signoff run signoff/moire_cqe.toml -j 8 --record`` (40 minutes) ended SIGNOFF OPEN with 25 checks passed and slack, clocks, electrical and levels open under their rows in ``signoff/pending``.

==============================  ==========================================  ==========================================
figure (sign-off)               scan ports timed in ``func`` (old run)      scan setup false in ``func``
==============================  ==========================================  ==========================================
setup at SS (ps)                -100.7, 30 endpoints, ``scan_in[27]``       -71.4, 27 endpoints, -0.275 ns in all
worst setup paths               scan inputs into slices 6 and 7             ``cpl1_ready`` into lane 1's output gate
                                                                            enable; ``request_slice[2]`` into
                                                                            ``u_cfg_bridge.echo_rdata[4]`` (-68.8)
hold at SS / FF (ps)            -14.0 / -12.0                               -14.0 / -12.0 (snoop input registers)
port-register skew, ``func``    58.5 ps at 1 of 631 (fail)                  40.6 ps, 0 of 625 over (pass)
clock slew at TT                71.8 ps at 1 pin (fail)                     71.8 ps at 1 pin (open)
slew at SS                      86 pins over                                86 pins over
crossings, exceptions           pass                                        pass (scan inputs listed as static)
DRC, LVS, routing, IR drop      pass; 0.86% / 0.88%                         pass; 0.86% / 0.88%
power at TT (mW)                525.0                                       525.0 (workload test)
exceptions (covered endpoints)  18 (376)                                    20 (448)
verdict                         FAIL, 25 passed                             OPEN, 25 passed
==============================  ==========================================  ==========================================

The register of the doorbell merge that had broken the port-register skew (``u_doorbell_merge.g_half[1].held[0]``, 58.5 ps after the mean at SS) counted as a port register through a scan output: with setup to the scan outputs false in functional mode, sign-off counts 625 port registers there, as the flow's own measure does, and the latest is 40.6 ps after the mean. In shift mode it is still counted, at 58.5 ps against the mode's 500 ps.

The project's checks on the same databases: ``make check-flat-timing`` FAIL at -68.8 ps of setup at SS (26 endpoints, worst the same bridge path as sign-off) and -26.1 ps of hold at SS, and -19.7 ps of hold at SS in shift mode; ``check-core-skew`` FAIL at 159.1 ps; ``check-insertion-delay`` FAIL at 891.3 ps; ``check-slvt-share`` (9.96%), ``check-slice-utilization`` (53.09%), ``check-channel-widths`` (11.872 um), ``check-scan-shift`` (40 of 40 chains) and ``check-scan-false-path`` (both levels) PASS.

Route of every net on the repaired netlist
------------------------------------------

A trial then made the same 5,199 edits on the ECO database and routed every net again on the global routes, as the ECO stage does (``fix_route_every_net 1``, 4 threads, while the sign-off above ran on 8). Its first iteration left 28,768 violations; it took 75 minutes in all and ended its 16th iteration at 3, all on M7 at the south edge of a slice at x = 696.7 to 698.7 um (two shorts and a spacing marker between a signal and an obstruction). On its extracted wires:

    Fix after at ss: setup worst -67.5 ps, total -206.1 ps; hold worst -12.6 ps, total -16.9 ps
    Fix after at ff: setup worst 185.3 ps, total 0.0 ps; hold worst -22.6 ps, total -76.4 ps
    Fix after: 3 slew and 0 load violations

Against the ECO database on the same measure (-68.8 ps, -29.7 and -32.1 ps of hold, 86 slew pins), slew is repaired and hold is better but not met, and setup is unchanged: the repair's estimates of the new nets held this time, where the route among kept wires had not converged.

A second round, a session of its own on that database (4 threads, 40 minutes, most of it in the router's first three iterations over the whole top), left the same 3 violations and was not kept, which ends the stage there. The three nets cross the M7 edge of a slice's obstruction at y = 144.44 um, the slices' south edge; whether the slice's current LEF obstructs more there than the master stored in the top's database, which the ECO stage blocks for its own route and this route does not, has not been checked. This trial has not been taken through the final stage or sign-off.

Repairs limited to what the extracted wires show, and the readies' hold chains
-------------------------------------------------------------------------------

The first trial's slew repair, with its 30% margin, had buffered every net near the limit on the placement estimates, not only the 54 nets over it on the extracted wires, and each change of threshold flavour had sent its cell's nets and neighbours to be routed again. The repair session can now mark every other signal net do-not-touch for slew and load repair (``fix_repair_design_violators_only``), and the route session keeps the wires of a cell whose new master has the same outline, pins and routing obstructions, such as another flavour of the same cell. With those, the same margins gave 1,666 edits (258 new cells: 14 slew, 31 setup and 213 hold buffers; 240 masters changed, 154 of them keeping their wires; 35 cells moved) and setup at -40.8 ps at SS on the stage's estimates.

Their route among the kept wires (2,882 nets) did not converge: 12,490, 860, 13,150, 1,520 and 13,810 violations in its first five iterations, when it was stopped. The top's fix stage now routes every net again on the global routes after its edits (``fix_route_every_net``), as the trial of the previous section did, on 10 threads, and a later round routes the nets named by the last round's violations again from the start (``fix_route_violating_nets_again``), since the second round of that trial, among the kept wires, left the same 3.

The worst setup endpoints that the repair left, on its own estimates at SS, were clock gate enables behind the output streams' readies: ``ntf_ready`` into the notification unit's queue and output gates and ``cplN_ready`` into the lanes' output gates. Each ready reaches its output stage's gate enable through one gate and the registers beside it through buffers only, and hold repair had put its buffers on the shared stretch ahead of the fork, one to five BUFx2 with a buffer after them. A level edit of the top (``fix_level_edits`` in ``flow/moire_cqe/fix.tcl``) moves the gate's input to the net nearest the port, along that chain, on which the enable keeps at least a floor of hold slack on the stage's own reading, which runs 20 ps below sign-off's at FF on these ports; the hold buffers stay on the registers' branch, and hold repair adds its own after the fork where the enable is then under its margin.

=========================================  =========  ==========================================================
trial (repair session, estimates at SS)    floor      result
=========================================  =========  ==========================================================
no move                                    --         -40.8 ps, worst ``ntf_ready`` into the queue gate enable
every pair to the port's net (a unit       --         -30.2 ps: the enables at 1.5 to 8.0 ps of hold, and
error let the floor pass every tap)                   ``u_notify.u_output_gate`` left, at -30.2 ps
floor 25 ps                                25 ps      only ``cpl1_ready`` moved (hold 52.0 ps); -40.8, -14.7 and
                                                      -12.8 ps at the other three enables
floor 0 ps                                 0 ps       three enables moved, ``cpl1_ready``'s onto the port's own
                                                      net; -30.2 ps, worst ``u_notify.u_output_gate``
floor 0 ps, the port's net no tap (kept)   0 ps       two enables moved (``cpl1_ready``'s, hold 23.4 ps, and
                                                      ``ntf_ready``'s queue gate, 19.7 ps); -30.2 ps
=========================================  =========  ==========================================================

The trial with the floor at 0 ps (1,656 edits) was routed with every net again: 27,618 violations after the first iteration, 3,541, 2,341, 168 and then 0 by the end of the route (about 45 minutes on 10 threads). On its extracted wires, setup was -13.2 ps at SS (echo_rdata[15] of the bridge) and hold -1.4 ps at SS and -16.9 ps at FF on the stage's own two-corner reading, with 16 pins over the slew limit. It was taken through final and GDS in the main build, and sign-off of it with ``--only slack,electrical,clocks,levels`` found hold met in every mode and corner, setup at -22.9 ps at SS (``ntf_ready`` into ``u_notify.u_output_gate.u_icg/ENA``, 12 endpoints, -89.1 ps in all), 16 pins over the slew limit at SS and 1 at TT and FF (worst 0.409 ns at ``u_doorbell_merge.g_half[1].held[0]``), the clock pin behind the resized buffer at 72.1 ps at TT (71.8 ps before: its slew comes from the wire, not the driver), the levels check passing on the slice of record, and one new failure: ``port_buffers``, since the move had put ``cpl1_ready`` straight onto the gate's input. A full sign-off of the same database, run beside the next trial on 6 cores, passed DRC, routing, LVS, IR drop, gate-level simulation and every other group but the three above and two of bookkeeping (the table of the next section).

The kept settings exclude the port's own net from the taps, and cut every net over the slew limit on the extracted wires to 80 um (``-max_wire_length 80`` in the fix stage's repair options, applied to those nets only): held[0]'s BUFx16f stands 127 um from it, and its estimated wire had met the limit with the margin. Their repair made 2,309 edits (394 new cells: 156 slew buffers in the 54 nets, 26 setup and 212 hold buffers; 218 masters changed; 38 cells moved).

Their route of every net (10 threads, 30 minutes of detailed routing) went from 27,286 violations after its first iteration through 3,748, 2,579, 210, 67, 47 and 16 to 0 at its tenth. On the stage's own extracted reading, setup was -50.2 ps at SS (lane 0's output gate enable), hold +19.6 ps at SS and -4.5 ps at FF, with 30 pins over the slew limit: without a tap for ``cpl0_ready``, whose chain is one hold buffer and one BUFx12f behind the port, its gate enable kept the hold buffer, and the extra slew buffers did not bring the slew misses down after every net was routed again. This database is the fix stage of the top of record: it was copied into the main build as the stage's output, the top's earlier stages were marked current for the slice of record's views (the LEF is the same file; the Liberty changed by the slice's fix stage, see runs/slice_route.rst), not run again, and ``make top-final top-gds`` made the final database and the GDS with the slice of record's GDS merged in.

Sign-off of the top of record after the fix stage
--------------------------------------------------

``signoff run signoff/moire_cqe.toml -j 8 --only slack,electrical`` on it gave the figures for the pending rows, and ``signoff run signoff/moire_cqe.toml -j 14 --record`` then ran in full (28 minutes) and ended SIGNOFF OPEN with 26 checks passed: hold is met (+9.0 ps), port-register skew passes (38.5 ps at SS against 47.05 ps over 625 registers), power is 525.0 mW at TT, and setup, slew and one clock pin's slew stand under their rows in ``signoff/pending``. The first trial's database (floor 0 ps, the port's own net allowed) was run through the full sign-off as well, without ``--record``, on 6 cores beside the second trial's route.

==============================  ==========================  ==============================  ==============================
figure (sign-off)               before the fix stage        trial, floor 0 ps (not kept)    top of record
==============================  ==========================  ==============================  ==============================
setup at SS (ps)                -71.4, 27 endpoints,        -22.9, 12 endpoints,            -73.0, 7 endpoints,
                                -0.275 ns in all            -0.089 ns in all                -0.207 ns in all
worst setup endpoint            lane 1's output gate        ``u_notify.u_output_gate``      lane 0's output gate
                                enable                      enable (``ntf_ready``)          enable (``cpl0_ready``)
hold                            -14.0 SS, -12.0 FF          met                             met
pins over the slew limit        86 SS, 35 TT, 33 FF         16 SS, 1 TT, 1 FF               16 SS, 1 TT, 14 FF
port_buffers                    pass                        fail (``cpl1_ready``)           pass
clock slew at TT (ps)           71.8                        72.1                            69.0
levels                          open (slice open)           pass                            pass
DRC, LVS, routing, IR drop      pass                        pass                            pass; 0.86% / 0.88%
verdict                         OPEN, 25 passed             FAIL, 25 passed (stale          OPEN, 26 passed
                                                            pending rows, no record)
==============================  ==========================  ==============================  ==============================

The project's checks on the slice and top of record, run after that sign-off: ``make check-flat-timing`` FAIL at -55.7 ps of setup at SS in functional mode (6 endpoints, TNS -147.8 ps, worst lane 0's output gate enable, as at sign-off), with hold met in both modes at both corners (+18.3 ps at SS and +7.5 ps at FF in functional mode); ``check-core-skew`` FAIL at 158.8 ps; ``check-insertion-delay`` FAIL at 892.0 ps; ``check-slvt-share`` (9.96%), ``check-slice-utilization`` (53.09%), ``check-channel-widths`` (11.872 um), ``check-scan-shift`` (40 of 40 chains) and ``check-scan-false-path`` (both levels) PASS.

What the readies' gate enables still need: a tap on the port's own net kept 1.5 to 8.0 ps of hold on the stage's reading and gave the best setup, but sign-off wants a buffer between an input and any logic. A buffer of its own at the port for the gate's input, after which the hold buffers' branch forks off, has not been tried. Nor has the clock pin's slew been repaired by a buffer near it, or the slew repair been judged on the extracted wires of the route it causes.

A buffer of its own at the port
-------------------------------

A trial (``runs/trials/port_buffer_tap.tcl`` at commit 24b067c, given to both sessions of the fix stage in ``FIX_SETTINGS``; the flow's settings took its edit over afterwards and the file was removed) makes the flow's moves and then gives the gate of each of the four pairs a BUFx4 of its own on the port's net, placed at the gate, so that the port meets a buffer first and the gate does not wait for the hold buffers of the registers' branch. On the stage's own reading the enables then had 23.4, 16.9, 23.3 and -20.5 ps of hold (``cpl0_ready``'s, ``cpl1_ready``'s, and ``ntf_ready``'s queue and output gates; the last one takes its hold buffers from repair after the fork). Its repair made 2,323 edits (397 new cells: 156 slew, 26 setup and 193 hold buffers and the 4 port buffers; 218 masters changed; 39 cells moved) and read setup at -0.0 ps at SS on its estimates, every other endpoint within the 25 ps margin, and hold at +16.6 ps at SS and +10.0 ps at FF, against -30.2 ps of setup for the flow's settings. Its route of every net (10 threads, in the trial's build folder) went from 27,442 violations after its first iteration through 3,728, 2,702, 200 and 73 to 0 at its 17th. On the stage's own extracted reading, setup was -10.3 ps at SS (worst ``u_cfg_bridge.echo_rdata[4]``, then lane 0's merge registers within 4.2 ps; no gate enable among them), hold +16.9 ps at SS and -1.7 ps at FF (this reading runs about 20 ps below sign-off's at FF on the port paths), with 23 pins over the slew limit and no router violation. It was not taken through final, GDS or sign-off in the session that ran it; the next section does so.

Sign-off reading of the port buffer trial
-----------------------------------------

The flow's settings then took over the trial's edit (``fix_level_edits`` in ``flow/moire_cqe/fix.tcl`` gives each gate its own BUFx4 on the port's net, in place of the search for a tap along the chain). The trial's database, copied into the main build as the fix stage's result, was taken through final and GDS, and ``signoff run signoff/moire_cqe.toml -j 14 --only slack,electrical,clocks --out build/signoff_partial/moire_cqe`` read it:

* setup -19.2 ps at SS, 13 of 33,414 endpoints, -0.060 ns in all: ``ntf_ready`` into ``u_notify.queued_valid`` (-19.2 ps, through five hold buffers and a BUFx16f ahead of the fork to ``u_notify.taken`` and then one more hold buffer, ``hold22983``, a BUFx2 of the regular flavour driving 14.4 fF), ``u_cfg_bridge.echo_rdata[4]`` (-10.3 ps) and ``[15]`` (-4.9 ps), and lane 0's merge registers (``u_gather.g_half[0].g_lane[0].held[72]`` -4.2 ps and others); no gate enable among them. The stage's own reading had put ``queued_valid`` at -4.4 ps at SS and ``echo_rdata[4]`` at -10.3 ps, so it runs 15 ps above sign-off on the port's path and equal to it inside the core;
* hold met (+9.5 ps), and ``port_buffers`` passed;
* 23 pins over the slew limit at SS, 7 at TT and 1 at FF, worst ``_76343_/A`` at 0.357 ns, each on a long net behind a BUFx3 to BUFx5, an inverter or a register of a slower flavour, and one on the net from the input port ``snp_data[241]`` to its only load, a BUFx16f 180 um from the port;
* one clock pin at 72.9 ps of slew at TT (``u_gather.g_output[0].output_entry[143]``).

The clock pin's register is one of the lane region's anchor registers, which the floorplan spreads over the region and leaves FIRM: it stands at x = 679.5 um, 45 um from its leaf buffer, whose other sinks and every other leaf buffer of that gated clock lie within 6 um of x = 635 um; its data input comes from a gate 1.7 um from the buffer, and its output runs back west. Sizing the buffer had moved the slew by 2.8 ps. The fix stage now moves a register over the clock slew bound that stands more than 20 um from its clock buffer next to the buffer, with the buffers within 5 um of it that its outputs drive, and legalizes it with the new cells; the route session makes such a register PLACED before its move, since a FIRM cell keeps its origin.

In the stage's own reading on the trial's routed database, one hold buffer of the regular flavour changed to the fastest flavour gave ``queued_valid`` 28.1 ps of setup and took 5.7 ps of its hold (37.3 to 31.6 ps at FF), with the wires unchanged. The fix stage's route therefore ends with a touch-up session (``flow/moire_cqe/touchup.tcl``, run by the Makefile after the route rounds of any level that has one): on the routed database and its extracted wires, cells on the worst path of each endpoint under 20 ps of setup slack, and drivers of nets over the slew limit, change to a faster flavour of the same outline and pin shapes where that gains setup or slew, keeps the hold slack through the cell at 5 ps or more (or no lower than it was) and puts no input net over the slew limit. Such swaps keep every wire. A net that swaps leave over the limit gets a larger driver (the smallest size that brings it to 300 ps on the extracted wires, or the one with the least slew under 320 ps), a register driver its fastest flavour, and an input port's lone buffer moves next to the port; those cells are legalized with every other cell locked and their nets routed again among the kept wires.

The touch-up was run three times on copies of the trial's routed database (scratch folders, 10 threads for its route). Each found 66 endpoints under 20 ps and made the same 96 swaps in two passes, which read setup at +7.9 ps at SS (from -10.3 ps), hold unchanged (+16.9 ps at SS, -1.7 ps at FF) and 14 pins over the slew limit (from 23): four nets whose driver was already of the fastest flavour, and the port's net. For those, the first version moved the port's lone BUFx16f next to the port and resized three drivers; its route of 11 nets among the kept wires ended at 0 violations, but on the wires extracted again the register behind that buffer, ``u_ingress.arriving[145]``, fell from above +16.9 ps to -57.9 ps of hold at SS, since its hold had come from the port's BUFx4 driving the 180 um wire. A new BUFx6f at the port in its place still read -20.6 ps at SS and -25.6 ps at FF. On that route's extracted wires, the new buffer as a BUFx2 read 191.6 ps of slew at the BUFx16f and -9.3 ps of hold (as a BUFx4, 123.5 ps and -15.1 ps). The version in the flow puts a BUFx2 at the port and a hold buffer (BUFx2) beside the BUFx16f, gives ``place19410`` the size with the least slew under the limit where none reaches 300 ps (a BUFx24, 303.6 ps), and its third run read, on the wires extracted again after a route of 14 nets to 0 violations: setup +7.9 ps at SS, hold +16.9 ps at SS and -1.7 ps at FF (as before it), and no pin over the slew limit.

Top of record after the touch-up
--------------------------------

The fix stage was then run in the main build with ``make top-fix`` on the same ECO database (flow of commit e026f78). A first start stopped in its repair session on its clock edit: the register to be moved is one of the lane region's anchor registers, which the floorplan leaves FIRM, and its origin could not change (ODB-0359). A second stopped at the stage's legalization (DPL-0033), since a cell left SUGGESTED for the legalizer is not one that it places. The stage now makes the moved cells PLACED, legalizes them at once with every other cell locked, and has the route session make them PLACED before it replays their moves.

The third start ran through. Its repair session gave each of the four gate inputs its own BUFx4 on its port's net, moved ``u_gather.g_output[0].output_entry[143]`` and the BUFx2 beside it that it alone drives 45 um west, next to their clock buffer (legalized at x = 634.93 and 633.64 um), and made 2,324 edits in all (slew: 43 cells resized and 156 buffers in the 54 nets; setup: 26 buffers, 213 cells resized, 157 of them to another flavour, pins swapped on 8; hold: 193 buffers), reading setup -0.0 ps at SS and hold +16.6 ps at SS and +10.0 ps at FF on its estimates. Its route of every net (59,430 nets, 10 threads, 33 minutes) went from 27,476 violations after the first iteration through 3,716, 2,680, 154, 69 and 41 to 0 at the 17th, and read setup -13.1 ps at SS (TNS -27.4 ps), hold +16.3 ps at SS and -1.9 ps at FF, with 14 pins over the slew limit.

The touch-up's first version on that route made 52 swaps, gave ``place16590`` a BUFx6f and ``u_cfg_bridge.g_response[2].word[8]`` the fastest flavour for slew, and put a BUFx2 at ``snp_data[241]`` and another beside its BUFx16f, routing 10 nets again among the kept wires to 0 violations. It read setup +6.4 ps at SS, hold as before, and no pin over the slew limit. After final and GDS, ``signoff run ... --only slack,electrical,clocks`` passed electrical and clocks (their pending rows were removed) and read setup at -1.8 ps at SS at one endpoint, ``ntf_ready`` into ``u_notify.queued_valid``, where the touch-up had stopped at +20 ps on its own reading with the hold buffer ``hold22983`` still of the regular flavour. The touch-up now works paths from an input port up to 40 ps. It was run again on the route's saved database (``6_4_fix.route.odb``), as the Makefile runs it, and made 58 swaps (51 for setup, 7 for slew), ``hold22983`` among them (``queued_valid`` from 20.7 to 49.2 ps on its reading, hold through it 26.4 ps), and the same four route edits; its route of 10 nets ended at 0 violations, and it read setup +6.4 ps at SS, hold +16.3 ps at SS and -1.9 ps at FF, and no pin over the slew limit. ``signoff run ... --only slack`` then passed, and the slack row was removed.

The fix stage's hash was stamped again (``make -s build/moire_cqe/6_4_fix.hash``) after each touch-up, since ``flow/moire_cqe/touchup.tcl`` changed after make had stamped the stage: its port buffers were changed while the repair and route sessions ran, and the port margin was added afterwards. The touch-up of record ran the file of commit 7af32db, by the Makefile's command, on the route that the repair and route scripts of that commit made.

After final and GDS, ``signoff run signoff/moire_cqe.toml -j 14 --record`` (26 minutes) ended **SIGNOFF PASS** with 29 checks passed (frozen, antenna, rebuilt, faults and record not applicable), on the slice of record's views and its own sign-off:

::

    PASS  electrical   13 of 13 items passed, 307 s
    PASS  slack        30 of 30 items passed, 309 s
    PASS  clocks       16 of 16 items passed, 776 s
    PASS  drc          3 of 3 items passed, 1297 s
    SIGNOFF PASS moire_cqe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ==========================================  ==========================================
check                           top of record before (commit a0d19e6)       top of record (commit 7af32db)
==============================  ==========================================  ==========================================
setup at SS                     -73.0 ps, 7 endpoints, -0.207 ns            +6.4 ps (``u_cfg_bridge`` echo gate enable)
hold at FF                      +9.0 ps                                     +9.5 ps (``cfg_addr[2]`` into ``held_addr[2]``)
pins over the slew limit        16 at SS, 1 at TT, 14 at FF                 none (worst 0.3197 ns at SS)
clock slew at TT                69.0 ps at one pin                          47.1 ps, none over 60 ps
port-register skew at SS        38.5 ps over 625 registers                  38.6 ps over 625 registers (47.05 allowed)
IR drop, VDD and VSS            0.86% and 0.88%                             0.86% and 0.87%
DRC, LVS, routing               pass                                        pass
power at TT (workload)          525.0 mW                                    525.0 mW
verdict                         SIGNOFF OPEN, 26 passed                     SIGNOFF PASS, 29 passed
==============================  ==========================================  ==========================================

The project's checks on the same databases: ``make check-flat-timing`` read +3.2 ps of setup at SS in functional mode (+7.9 ps inside the slices, +3.2 ps through their ports at ``u_slice_1/u_doorbell.credit_in``) and hold met in both modes at both corners (+7.1 ps at FF in functional mode), and passed; it has since been given a count of the pins over their transition limit in each flat session, and fails on it (769 at SS, 466 at FF, all inside the slices behind their input pins, worst 1.87 ns at ``u_slice_7/hold6596/A``), since the slices' views carry no limit on their input pins and the top's repair never saw them. Its pending row now gives that figure. With the slew lines taken out of a session's summary, its verdict fails on the missing keys; ``check-core-skew`` FAIL at 163.9 ps and ``check-insertion-delay`` FAIL at 895.6 ps, both from the clock trunk along the spine, with their rows updated; ``check-slvt-share`` (9.96% in the slice, 3.47% at the top), ``check-slice-utilization`` (53.09%), ``check-channel-widths`` (11.872 um), ``check-scan-shift`` (40 of 40 chains) and ``check-scan-false-path`` (both levels) PASS. The first time these were started together, the flat timing, core skew and insertion delay checks raced on their shared inputs' hash, their sessions were not run, and the verdicts read the summaries of the run before (-55.7, 158.8 and 892.0 ps). Those checks now remove the summaries when their sessions cannot be brought up to date (``mk/checks.mk``), and each was run again on its own.

The top's databases before the fix stage were not built again for this record (see README, Open items), so this is not yet a ``make signoff`` run from a clean checkout. The two readings of the stage and sign-off differ on the port paths: the touch-up's own reading put the worst setup at +6.4 ps at the bridge's echo gate enable, which sign-off confirms, but put ``queued_valid`` 20 ps above sign-off. A probe on the final database at SS (one corner) found why. The port budgets count from the register nearest the clock's mean arrival, which the constraints pick when they are read (``at_mean_arrival`` of the sign-off command's SDC helpers). The flow's sessions read them before the SPEF and pick ``u_ingress.buffer[1068]``, and sign-off picks ``u_gather.g_slice[5].entries[756]``:

::

    reference chosen at load: {core_clk,u_ingress.buffer[1068]$_DFF_P_/CLK} ... {reg_clk,cfg_rdata[11]$_SDFF_PN0_/CLK}
    as the flow reads: queued_valid setup 39.4, held_addr[2] hold 23.4
    reference chosen after the SPEF: {reg_clk,u_cfg_bridge.reg_state[1]$_DFF_P_/CLK} {core_clk,u_gather.g_slice[5].entries[756]$_DFF_P_/CLK}
    SDC read again after the SPEF: queued_valid setup 26.7, held_addr[2] hold 18.9

Reading the constraints again after the SPEF in the fix and touch-up sessions would give them sign-off's reference registers, and the touch-up's port margin could then come down to the core's. That change has not been made or run.

![Routed top of record, drawn by the final stage](pictures/moire_cqe_final.png)
