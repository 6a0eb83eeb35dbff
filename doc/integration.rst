Moire-CQE integration notes
===========================

Moire-CQE is a hardened block of 738.944 um by 235.98 um that you place once for each downstream PCIe port group of the chip. It takes the posted writes snooped on that port group and returns checked completions, doorbell requests and notifications to the processor complex. Its ports and registers are given in the Moire-CQE interface document, and its construction in the Moire-CQE specification. This note gives what you need to place, clock, power and time the block in the chip. Two revisions are delivered, which differ only in where the completion lanes leave the block and in two port budgets. The outline is fixed since RTL freeze.

Views
-----

``make signoff`` builds every view from a clean checkout and the installed tools, and fails if it cannot. Once the top is routed, ``make top-abstract top-gds`` builds its LEF, Liberty and GDS alone. The views of rev A are under ``build/moire_cqe/``, and the SDC files are the committed ``constraints/moire_cqe.func.sdc`` and ``constraints/moire_cqe.shift.sdc``. The views of rev B come from the ECO on the signed-off rev A database, in a build folder of their own.

==========  ===============================================================  ==============================================
view        contents                                                         file
==========  ===============================================================  ==============================================
GDS         the full layout, slices included                                 ``6_final.gds``
LEF         pins on M4 and M7, supply pins on M7, M7 open on the bands       ``moire_cqe.lef``
Liberty     one view for each of SS, FF and TT                               ``moire_cqe_ss.lib``, ``_ff.lib``, ``_tt.lib``
netlist     the final Verilog of the top, with the slices as instances       ``6_final.v``
SPEF        parasitics of the top, one file for every corner                 ``6_final.spef``
SDC         the ``func`` and ``shift`` constraints                           in ``constraints/``
==========  ===============================================================  ==============================================

The Liberty views are written without a driving cell on any port, so that their arcs do not carry the clock driver twice. Time the chip's hold paths into the block against the FF view. The LEF blocks every layer that the block uses over the whole outline, except the chip-bus bands on M7 (see Chip buses over the block).

Clocks
------

============  ==========  ===================================  =========
clock         frequency   ports                                ``shift``
============  ==========  ===================================  =========
``core_clk``  1.0625 GHz  all but the register port            100 MHz
``reg_clk``   250 MHz     register port, asynchronous to core  100 MHz
============  ==========  ===================================  =========

Balance your tree to the block's insertion delay on ``core_clk``, from the pin to the block's registers. It is at most 300 ps at SS. The measured value is in the block's sign-off run record, and it is the same in both revisions, because the rev B ECO does not touch the clock tree. The port budgets below count from the mean clock arrival at the block's port registers, so that insertion delay is not part of them.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and may be asserted asynchronously. Each is synchronized inside the block, so hold it low for at least four cycles of its own clock. The two resets may be applied in either order, or alone. A core reset clears the whole configuration, so after one you must write the window base, the queues and the notification vectors again. A sequence after power-up is as follows.

1. Assert both resets with both clocks running.
2. Release them, in either order.
3. Configure the block through the register port. A request made while the core domain is still in reset waits and is then performed.
4. Start the snoop sender and the submission engine.

While the core domain is in reset, no port takes or offers a transfer. The snoop sender and the context writer must treat every core reset as a restart of their own flow control, as below.

Snoop credits
-------------

The snoop port is credit based. The sender holds one credit for each beat that it may send. After each core reset, the block returns 8 credits as 8 single-cycle pulses on ``snp_credit``, and afterwards one pulse for each beat that it has taken out of its input buffer. A beat sent without a credit is lost, and the block's behaviour after it is undefined. Ignore the pulses on ``snp_credit`` that you sample on the first six ``core_clk`` edges after ``core_rst_n`` falls, and hold no credits from then until the 8 credits that follow the reset. Those pulses return credits for beats taken before the reset, and a sender that counted them would hold more credits than the input buffer has places. The six edges are counted at the block's pins, so add one for each pipeline register on the way from ``snp_credit`` to your counter.

The credit loop holds two registers in the block (the snoop input register and the ``snp_credit`` register) and at least three in the sender (its output register, its credit input register and its counter), so 5 of the 8 credits sustain one beat per cycle. You may therefore place up to three pipeline registers, counted over both directions, between the sender and the block without losing throughput.

Context port
------------

``ctx_ready`` is registered, and ``ctx_`` is a plain valid and ready port. The port carries one context per cycle, and every command needs a fresh context. With a context written for every command the block therefore cannot sustain more than one completion per cycle. Two completions per cycle are reached only for completions whose contexts were written ahead. Write a context early enough for its completion to see it, as the interface document states in its section on the context write.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk`` with 1.6 ns budgets on every ``cfg_`` pin in both directions. An access takes about 12 ``reg_clk`` cycles. An access that the block's core side has acknowledged when a core reset reaches it keeps that acknowledge, and ``cfg_ack`` can still rise for it up to three ``reg_clk`` cycles after the reset has reached the core domain. From then until the reset ends ``cfg_ack`` stays low, and a request held then is performed after the reset (interface document, section Resets). After a register reset the first request waits until the block has cleared any access that was under way.

Ports and budgets
-----------------

Each budget is the delay outside the block, counted from the mean clock arrival at the block's port registers, with a ``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each output. It applies to every pin of its interface, the ready or credit that runs against the data included.

==============================  ============  ============  ==============  ==============
interface                       rev A edge    rev B edge    rev A budget    rev B budget
==============================  ============  ============  ==============  ==============
``snp_``                        south         south         400 ps          490 ps
``ctx_``                        south         south         425 ps          425 ps
``cpl0_``, ``cpl1_``            north         east          375 ps          490 ps
``db_``, ``ntf_``               east          east          425 ps          425 ps
``cfg_``                        west          west          1.6 ns          1.6 ns
clocks and resets               west          west          none            none
``scan_`` (``shift`` only)      west          west          3.0 ns          3.0 ns
==============================  ============  ============  ==============  ==============

In ``shift`` mode every port is timed, the functional ports on the 3.0 ns scan budget. In ``func`` mode the scan ports carry nothing: setup from ``scan_in`` and to ``scan_out`` is a false path there, since ``scan_en`` is low and every scan flop that a scan input reaches then takes its functional input, while hold stays timed on a 100 ps budget. ``make check-scan-false-path`` proves this on the final netlists of both levels (every endpoint of a scan input is a scan flop's SI pin with SE held low, or a slice's scan input, and every scan output is driven only from one flop or one slice's scan output).

Every input goes to a register through buffers only, and every output comes from a register through buffers only. The readies of the output streams (``cplN_ready``, ``db_ready``, ``ntf_ready``) are the exception, since each also drives the load enable of its output register through one level of logic. The rev A lane pins are on the east 96 um of the north edge, the lane window from x = 642.944 um, on M7 two tracks (0.128 um) apart between the chip-bus bands, from x = 652.752 to 729.168 um. In rev B they are on the east edge above the spine, and every other pin stays where it is. The snoop and context pins are on the south edge below the middle of the block, and the other pins are beside the spine on the west and east edges. The exact positions are in the LEF of each revision.

A beat on the ``snp_`` pins reaches the lane pins in at most 13 cycles without contention.

Chip buses over the block
-------------------------

A third of the M7 tracks across the block are left to your buses from north to south. The block keeps M7 bands 4 um wide every 12 um free over its full height, band k covering x = 12k to 12k + 4 um from the block's west edge, 62 bands in all. This holds in the lane window too, where the lane pins stand between the bands. Route your buses inside these bands only. Above M7 the block has no wiring.

Supply
------

The block's supply pins are its M7 straps, one VDD and VSS pair in the middle of each gap between the bus bands, VSS at x = 12k + 7.342 to 12k + 7.886 um and VDD at x = 12k + 8.110 to 12k + 8.654 um. Feed them from M8 straps at most 50 um apart that cross them. The block keeps its static drop within 3% of the supply on each rail, measured from its M7 straps, which the block's IR analysis feeds over their whole length. The drop along the M7 straps between your M8 crossings has not been analysed, and your grid's drop comes on top. The block's power is estimated at about 0.28 W at TT, most of it in its 64 memories. The figure from the sign-off run with the workload activity replaces that estimate.

Revision B
----------

Rev B moves the 324 lane pins to the east edge and raises the snoop and lane budgets to 490 ps. The slices, the clock tree, the outline, every other pin and the latency bound are unchanged. Each revision has its own sign-off against the same limits, with its own constraints and views.

The lane pins are on M4, 0.4 um long, on every fourth M4 track (0.192 um apart) upward from the top edge of the spine at y = 144.45 um. A track is skipped where the pin, or its way west across the east channel to the north-east slice, would come within 0.1 um of the block's supply vias there, which stand under each M6 strap pair. The pins take the lowest free tracks in this order: ``cpl0_ready``, ``cpl1_ready``, ``cpl0_valid``, ``cpl0_data[0]`` to ``cpl0_data[159]``, ``cpl1_valid``, ``cpl1_data[0]`` to ``cpl1_data[159]``. The readies come first because each drives its output stage's clock gate enable. The exact positions are in the rev B LEF.

``make top-revb`` runs the ECO script ``eco/revb.tcl`` on the rev A database, and ``make top-revb-abstract`` and ``make top-revb-gds`` write the views. They are under ``build/moire_cqe_revb/``.

==========  ==============================================================  ==================================================
view        contents                                                        file
==========  ==============================================================  ==================================================
GDS         the full layout, slices included                                ``6_final.gds``
LEF         abstract with signal pins on M4 and M7, supply pins on M7       ``moire_cqe.lef``
Liberty     one view for each of SS, FF and TT                              ``moire_cqe_ss.lib``, ``_ff.lib``, ``_tt.lib``
netlist     the final Verilog of the top, with the slices as instances      ``6_final.v``
SPEF        parasitics of the top for SS and FF                             ``moire_cqe_ss.spef``, ``_ff.spef``
SDC         the ``func`` and ``shift`` constraints                          ``constraints/moire_cqe_revb.func.sdc`` and
                                                                            ``constraints/moire_cqe.shift.sdc``
==========  ==============================================================  ==================================================

The kit has one set of extraction rules, so both SPEF files hold the same extraction.
