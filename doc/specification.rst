Moire-CQE specification
=======================

Moire-CQE checks the NVMe completion entries that SSDs write into host memory and hands them to the processor complex in submission order per stream. It is built in ASAP7 for a 941 ps clock (1.0625 GHz) as eight identical hardened slices under one top level. The top decodes each snooped write and sends its entries to the slice that owns the queue. The slice checks each entry against its queue, looks up the command's context and restores the order of each stream. The top then merges the slices' completions onto two lanes and their doorbell requests onto one stream, and it coalesces notifications.

The ports, registers and their behaviour are given in the Moire-CQE interface document. This document gives how the engine is built and derives its sizes and margins. Treat a figure marked "to be confirmed by" a run as a planning figure until that run has been made.

Levels and units
----------------

=====  ==============  =================================  =============  ==================  ==========
level  module          instances                          planned cells  synthesized cells   routes on
=====  ==============  =================================  =============  ==================  ==========
top    ``moire_cqe``   1                                  17,000         49,093              M1 to M7
slice  ``cqe_slice``   8, ``u_slice_0`` to ``u_slice_7``  22,000 each    22,244 each         M1 to M5
=====  ==============  =================================  =============  ==================  ==========

The synthesized counts are all cells of the mapped netlist at SS, without the memories. Both are from the sign-offs of record on the mended RTL (run record "Layout of the mended RTL"): the slice's from the sign-off of the slice of record and the top's from the sign-off of the top of record. The top is well above its plan, mostly because of the buffers that its flow-control loops need (run record "Top placement").

``QUEUES_PER_SLICE`` is the only parameter of ``cqe_slice``. Its default of 42 is set in the slice RTL, and the top never overrides it. The value was chosen after the trial synthesis, as the one that brings the slice nearest 22,000 cells (21,858, run record "Queues per slice"). The timing changes since then have moved the slice to the count in the table above. Any value from 24 to 48 changes the slice's flop count and leaves throughput unchanged. Widths, depths and field positions are in the package ``cqe_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - unit
     - level
     - contains
   * - ``cqe_ingress``
     - top
     - snoop input register, snoop credit buffer, window decode, per-slice beat credit counters
   * - ``cqe_broadcast``
     - top
     - beat, context and register request registers, one copy for each half of the spine, context input register and skid buffer, per-slice context credit counters
   * - ``cqe_gather``
     - top
     - a completion buffer beside each slice, a 4-to-2 merge for each spine half, the lane stage (its queues, the final merge and the lane output registers)
   * - ``cqe_doorbell_merge``
     - top
     - a doorbell buffer beside each slice, a merge for each spine half, the output stage onto ``db_``
   * - ``cqe_notify``
     - top
     - 32 notification vectors with count and timer coalescing, a choice register for the next due vector, a two-place output stage onto ``ntf_``
   * - ``cqe_cfg_bridge``
     - top
     - register port, clock crossing, top registers, the slices' response registers
   * - ``cqe_reset_sync``
     - top
     - reset synchronizers and the core reset pipeline
   * - ``cqe_entry_queue``
     - slice
     - beats in, one entry per cycle out
   * - ``cqe_queue_state``
     - slice
     - per-queue configuration and state in flops, slot and phase check
   * - ``cqe_context``
     - slice
     - four context banks, bank ``cid[1:0]``, index ``cid[9:2]``
   * - ``cqe_reorder``
     - slice
     - 16 streams of 16 positions, valid bits in flops, retire arbiter
   * - ``cqe_doorbell``
     - slice
     - the check stage's doorbell requests, one waiting request per queue
   * - ``cqe_slice_cfg``
     - slice
     - slice registers and counters

The memories, clock gates and synchronizers are used only through wrappers: ``cqe_ctx_ram`` (one ``fakeram_256x64``), ``cqe_rob_ram`` (one ``fakeregfile_128x64``), ``cqe_clock_gate`` (one ``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``) and ``cqe_sync`` (two flops). The project has its own Verilog models of both memories, because the kit's models are missing or have other ports.

Clocks, modes and resets
------------------------

==========  ============  ====================================  ===========
clock       port          ``func``                              ``shift``
==========  ============  ====================================  ===========
core        ``core_clk``  941 ps                                10 ns
register    ``reg_clk``   4.0 ns, asynchronous to ``core_clk``  10 ns
==========  ============  ====================================  ===========

Only the register port and the register side of ``cqe_cfg_bridge`` are on ``reg_clk``. The bridge crosses to the core domain with a four-phase request and acknowledge handshake on levels, whose access is held stable from the request's rise until its acknowledge has fallen. Each request carries a tag that toggles from one access to the next, and each level goes through ``cqe_sync``. The constraints bound every crossing path to one ``core_clk`` period and drop its hold check. In ``shift`` mode ``scan_en`` is high and both clocks run at 100 MHz.

Each reset pin goes to a ``cqe_sync`` on its own clock. The synchronizer flops have no asynchronous pins, because no ASAP7 scan flop has one, so assertion is synchronized as well as release. The core reset then runs as a synchronous reset through a pipeline of ``RESET_PIPE_STAGES`` (3) registers to every unit. The first two stages are in the top, the second of them beside each slice, and the third is a set of input registers on ``core_rst_n`` in the slice (below). Each top unit has its third stage beside it. A change on the pin therefore reaches the reset of every core unit five ``core_clk`` edges later (two synchronizer stages and three pipeline stages), on the same edge for all units. The top and the slices rely on this, because each side starts its credit counts from the initial value without a handshake. The register reset goes only to the register side of the bridge.

A register group that holds a reset value has its clock gate enabled by the reset as well, because a synchronous reset behind a closed gate never reaches its flops.

The slice loads ``core_rst_n`` into 14 registers on the same edge, one beside each unit and one for every six queues of the queue state. A single register would drive the whole slice through a deep buffer tree, and its latest loads are the enables of the queue state's clock gates, which are clocked ahead of the registers. Every copy is marked ``keep``, so that synthesis does not merge them, and each is an ordinary scan flop.

============================  ===============================================================================
register                      resets
============================  ===============================================================================
``entry_reset``               slice input register, entry queue and ``bt_credit``
``check_reset``               queue state's error flags and doorbell request
``g_queue_reset[g].stage``    configuration and state of queues 6g to 6g + 5 (g = 0 to 6), and their gates
``context_reset``             context input register, write buffer, ``cw_credit`` and read valid
``pipeline_reset``            lookup and result stage registers
``reorder_reset``             reorder positions, retire arbiter, completion credits and ``cp_valid``
``doorbell_reset``            waiting flags, doorbell arbiter, doorbell credits and ``dr_valid``
``config_reset``              register request, error counters, stream flush and ``rs_valid``
============================  ===============================================================================

A reset of one domain alone has the following effect. The port view, cycle by cycle, is in the interface document, section Resets.

- A core reset returns every core register to its reset value, the configuration included. Entries, results, completions, doorbells and notifications in flight are lost. While it lasts, no port takes or offers a transfer. After it, the top returns the sender's ``SNOOP_CREDITS`` (8) credits, and every credit loop inside the engine starts full. The register side is untouched, and a register request held during the reset is performed on the reset state afterwards. An access that the core side has already acknowledged keeps its acknowledge through the reset until its request falls, so it is not performed a second time while the register side can still take the echo registers.
- A register reset returns the register side of the bridge to idle and leaves the core domain and its configuration untouched. Before the bridge takes the next request, it completes a clear handshake with the core side, which lets an access still under way there finish and discards its acknowledge.

Pipeline
--------

A beat is on the ``snp_`` pins in cycle 0. Edge n is the clock edge at the end of cycle n - 1, and the table lists the register that each edge loads.

====  ===============================================  ==============================================================  =============================
edge  register loaded                                  logic in front of it                                            where
====  ===============================================  ==============================================================  =============================
1     snoop input register                             buffers                                                         top, spine centre
2     beat register, one copy per spine half           window decode, credit check (credit buffer bypassed if empty)   top, inner column of the half
3     slice input register                             buffers                                                         slice, spine edge
4     queue state write register, context macro        entry select (entry queue bypassed if empty), slot and phase    slice
      address                                          check
5     result register                                  context read data, bank select                                  slice
6     reorder macro write, valid bit                   stream and sequence from the context                            slice
7     reorder macro read address                       retire arbiter                                                  slice
8     slice output register                            reorder read data                                               slice, spine edge
9     gather buffer                                    spine wire                                                      top, beside the slice
10    half merge register                              4-to-2 merge of one spine half                                  top, see Spine
11    lane output register                             final merge of both halves                                      top, east end of the spine
====  ===============================================  ==============================================================  =============================

The first entry of a beat is on the lane pins in cycle 11. The slice checks one entry per cycle, so the second entry follows in cycle 12. Counted to the later entry, the latency is 12 cycles against the bound of 13.

The one spare cycle is kept for revision B and is not used in revision A. If the rerouted lane wires of revision B cannot meet their budget with buffers alone, the ECO may add one register stage between the lane output registers and the east-edge pins, which puts the second entry on the pins in cycle 13 (see Revision B). If you add a register anywhere on the path from ``snp_`` to the lanes in revision A, that reserve is gone.

Check stage
~~~~~~~~~~~

The slot and phase check reads the queue's state in one cycle and writes it back one edge later. In the cycle after edge 3, the entry is taken straight from the slice input register, or from the head of the entry queue when that holds an entry. Every queue compares the entry's slot and phase with its own expected slot and phase, and enables its own update from its decode and that compare, so the accept and the error flags need no select of the state in front of them. The state of the entry's queue is selected only for the new values. The stage advances the expected slot (with the wrap and the phase inversion), counts the entry, compares the count with the threshold and forms the doorbell request. At edge 4 it loads the new state, with the queue index, into one write register, and that register writes the queue's state at edge 5.

The write register is the source of the broadcast to the 42 queues, so the broadcast no longer ends the loop. An entry of the same queue in the next cycle finds the old state in its queue, so the stage forwards the write register. The compare of that queue takes the written slot and phase, and the select takes the written slot, phase and count. Back-to-back entries therefore need no stall. A reset of the queue's group or a ``QCFG`` set-up in the check cycle cancels the write, and one in the write cycle takes precedence over it, as the interface document states for a ``QCFG`` write in the same cycle. A ``QSTATE`` read in the write cycle returns the state from before the entry, which a read-modify-write in one cycle would already have replaced. Register reads cross from ``reg_clk`` and are not ordered with the entries to the core cycle, so that difference is not visible on the register port. The context macro address is formed from the same entry's ``cid`` in the check cycle.

The loop reads its queue index from the slice input register, not from a register of its own. A register of its own would move the check to edge 5 and use the spare cycle. The loop holds the slot and phase compare of each queue with the forwarded compare, the select of the entry's queue state with the forwarding, an 8-bit increment with wrap and the threshold compare, within the 913 ps that the setup uncertainty leaves, and it ends at the write register. Until the write register was added, the loop also held the broadcast of the new state to every queue. That version met setup at placement, but in the routed slice of the run at half the slew limit it missed setup at SS by 60.0 ps at 219 count and 77 expected slot endpoints, all from the entry queue head through the select and two broadcast nets of 17 and 21 loads (run record "Slice clock tree and routing", section "Write stage of the queue state"). The pipeline model, described in the Moire-CQE protocol models document, models the state of one queue as written at edge 4. That is the state which the forwarding shows to the next entry, but the model does not contain the write register.

Slice boundary
--------------

Every slice is an identical hardened block, ``cqe_slice``, with ``QUEUES_PER_SLICE`` as its only parameter. All its signal ports are on ``core_clk``, registered inside the slice, and registered again on the top's side. The top adds the slice number where it is needed, so the slice never knows its own index.

=================  =====  ======  ==========================================================
port               dir    width   description
=================  =====  ======  ==========================================================
``core_clk``       in     1       core clock
``core_rst_n``     in     1       core reset, active low, synchronous to ``core_clk``
``scan_en``        in     1       scan shift enable
``scan_in``        in     4       scan chain inputs
``scan_out``       out    4       scan chain outputs
``bt_valid``       in     1       a beat for this slice
``bt_queue``       in     6       local queue
``bt_pair``        in     7       slot pair, ``snp_addr[11:5]``
``bt_mask``        in     2       entry valid bits
``bt_entry``       in     160     two stripped entries, entry 0 in bits 79:0
``bt_credit``      out    1       one pulse returns one beat credit to the top
``cw_valid``       in     1       a context write for this slice
``cw_cid``         in     10      command identifier
``cw_context``     in     64      context word
``cw_credit``      out    1       one pulse returns one context write credit
``cp_valid``       out    1       a completion
``cp_data``        out    139     completion word
``cp_credit``      in     1       one pulse returns one gather buffer place
``dr_valid``       out    1       a doorbell request
``dr_data``        out    14      bits 7:0 head, 13:8 local queue
``dr_credit``      in     1       one pulse returns one doorbell buffer place
``rq_valid``       in     1       a register access for this slice, one cycle
``rq_write``       in     1       1 for a write
``rq_addr``        in     11      byte offset within the slice
``rq_wdata``       in     32      write data
``rs_valid``       out    1       response, one cycle
``rs_rdata``       out    32      read data
``rs_error``       out    1       the access was refused
=================  =====  ======  ==========================================================

A stripped entry is ``{status[14:0], phase, cid[15:0], sq_head[15:0], dw0[31:0]}``, 80 bits, taken from the NVMe entry by dropping DW1 and the SQ identifier.

The completion word is bits 127:0 of the lane word, with the local queue in bits 133:128 and the vector in bits 138:134. The top forms the lane word as ``{18'b0, vector, local queue, slice, bits 127:0}``, since the queue number is ``local queue * 8 + slice``.

The top starts each reset with ``BEAT_CREDITS`` (6) beat credits, ``CONTEXT_CREDITS`` (4) context write credits for each slice, and the slice starts with ``GATHER_DEPTH`` (6) completion credits and ``DOORBELL_DEPTH`` (4) doorbell credits. Both sides leave reset in the same cycle, because the core reset reaches them through pipelines of equal depth. A register access has at most one request in flight in the whole engine, so the register path has no flow control. A slice answers every request with exactly one response, at most 4 cycles after it.

The slice takes transfers on its inputs from the cycle after the first ``core_clk`` edge that samples ``core_rst_n`` high. At the slice pins, as at the top's, a beat on ``bt_`` 16 or more cycles after a context write on ``cw_`` reads the new context, and one that comes sooner may read either.

Flow control
------------

Each stream that crosses between the top and a slice is flow-controlled by credits, and so are the long links inside the top from the half merges to the output stages and from the notification unit to its output stage. A credit is spent on the edge that loads the first register of its loop. It comes back through the loop's registers to the spender's counter, and it can be spent again in the cycle after the counter has taken it. Where the spender also takes a credit straight from its return register, as the context and output-stage loops do, that register ends the loop instead of the counter. A loop of L registers therefore needs L credits to carry one transfer per cycle, and with D credits it carries at most D / L per cycle. The receiving buffer has one place for each credit, so it never overflows. If you add a register to a loop, recount it and deepen its buffer to match.

.. list-table::
   :header-rows: 1
   :widths: 12 22 40 6 12 8

   * - loop
     - spender and receiver
     - registers around the loop
     - L
     - credits
     - rate per cycle
   * - snoop
     - outside sender, snoop credit buffer
     - sender's output register, snoop input register, ``snp_credit`` register, sender's credit input register, sender's counter
     - 5
     - ``SNOOP_CREDITS`` = 8
     - 1 beat, with up to 3 more registers on the chip
   * - beat
     - ingress, entry queue of one slice
     - beat register, slice input register, entry queue (when it holds an entry), ``bt_credit`` register, top's credit input register, counter
     - 6
     - ``BEAT_CREDITS`` = 6
     - 1 beat per slice
   * - context
     - ingress, context banks of one slice
     - context register of the half, slice input register, ``cw_credit`` register, top's credit input register
     - 4
     - ``CONTEXT_CREDITS`` = 4
     - 1 write per slice
   * - completion
     - retire arbiter, gather buffer of its slice
     - reorder read address, slice output register, gather buffer, pop credit register, slice's credit input register, counter
     - 6
     - ``GATHER_DEPTH`` = 6
     - 1 completion per slice
   * - doorbell
     - slice doorbell unit, its doorbell buffer beside the slice
     - ``dr_`` output register, doorbell buffer, pop credit register, slice's credit input register, counter
     - 5
     - ``DOORBELL_DEPTH`` = 4
     - 0.8 requests per slice
   * - output stage
     - half merge, queue at the lane or doorbell output stage
     - half merge register, output stage queue, return register, its copy in the half
     - 4
     - 4 for each lane (or the doorbell stream) and half
     - 1 completion per lane and half
   * - notification
     - notification choice, output stage of ``ntf_``
     - output register or queued place, ``taken``, ``credit_return``
     - 3
     - 2
     - 0.67 notifications

Snoop credits
~~~~~~~~~~~~~

The sender spends a credit when it loads its output register, at edge 0 for a beat that is on the pins in cycle 0. The beat enters the snoop input register at edge 1. When the credit buffer is empty, the beat leaves it at edge 2 into the beat register, and the ``snp_credit`` register is loaded on the same edge. The sender registers the pulse at edge 3 and counts it at edge 4, and it can spend the credit again at edge 5. Five credits keep one beat per cycle flowing. The other three let the chip place up to three pipeline registers, in either direction, between the sender and the block. The credit buffer holds 8 beats, and it fills only while a slice has no beat credit.

Beat credits
~~~~~~~~~~~~

The ingress spends a slice's credit when it loads the beat register of that slice's spine half (edge 2). The beat is in the slice input register from edge 3. If the entry queue is empty and the beat has one entry, the entry is checked straight from the slice input register and ``bt_credit`` is registered at edge 4. Otherwise the beat also passes through the entry queue, and its credit is registered when its last entry leaves the queue, at edge 5 at the earliest. The top registers the pulse beside the slice and counts it at the next edge. The loop thus has 5 registers with the bypass and 6 without. Once the queue holds an entry (after a beat with two entries, or a cycle lost to a context write), the slice stays on the longer path until the queue drains, and ``BEAT_CREDITS`` = 6 keeps one beat per cycle on that path too. Beats with two entries are limited to one every two cycles by the check stage, not by the credits.

Context credits and the skid buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``ctx_`` pins are registered, and a write then waits in the two-entry skid buffer, bypassed when empty, until its slice has a credit. The credit is spent when the context register of the slice's spine half is loaded, beside the beat register. The write is in the slice input register at the next edge. The slice writes the bank on the edge after and registers ``cw_credit`` with it, unless a lookup on the same bank holds the write for one cycle. The top registers the pulse and can spend the credit again on the next edge, because its credit check also takes the credit input register. The loop has 4 registers, so ``CONTEXT_CREDITS`` = 4 carries one write per cycle to a single slice, and a write held by a bank conflict costs that slice one cycle. Without that bypass the loop would have 5 registers, and a single slice would take at most 0.8 writes per cycle.

``ctx_ready`` is a register, and its next value is formed without the ``ctx_valid`` of the same cycle, so that the 425 ps input path ends on the input register alone. Ready is set for the next cycle only while two places are left, one for a write that may be on the pins now and one for the next. With the head leaving every cycle, ready stays high and the port runs at one write per cycle.

Completion credits
~~~~~~~~~~~~~~~~~~

The retire arbiter spends a credit when it issues a retire, which loads the reorder read address at edge 7. The completion is in the slice output register at edge 8 and in its gather buffer beside the slice at edge 9. The half merge can pop it in the next cycle, and the pop loads the pop credit register at edge 10. The pulse on ``cp_credit`` enters the slice's credit input register at edge 11 and the counter at edge 12, so the arbiter can spend the credit again at edge 13. The loop has 6 registers, and ``GATHER_DEPTH`` = 6 lets a slice alone retire one completion per cycle. With 4, the least depth of a loop registered at both ends, one slice would stop at 4 / 6 = 0.67 per cycle and two slices could not reach two per cycle.

Doorbell credits
~~~~~~~~~~~~~~~~

The slice's doorbell unit spends a credit when it loads its ``dr_`` output register. The request enters the slice's doorbell buffer, which ``cqe_doorbell_merge`` keeps beside the slice, at the next edge, and it can be popped in the cycle after. The pop credit register, the slice's credit input register and the counter follow, which makes a loop of 5 registers. ``DOORBELL_DEPTH`` = 4 therefore gives at most 0.8 requests per cycle per slice. That is enough, because ``db_`` carries one request per cycle for all eight slices together. A slice also holds at most one waiting request per queue and merges a newer head into it, so back-pressure delays a doorbell and never loses one. From the buffers, the doorbells take the same path as the completions, through a merge for each half and a queue at the output stage on the east end (see Output stages).

Output stages
~~~~~~~~~~~~~

The lane output registers at the east end load under ``cplN_ready``, and the half merge registers are up to 430 um away, too far to see that ready within the cycle. The lane stage therefore has a queue of 4 entries for each lane and each half, bypassed into the lane output register when it is empty, and each half merge holds 4 credits for each lane. A credit is spent when the half merge register is loaded (edge 10). The entry goes to the lane output register or to the queue at edge 11, and a return register at the lane stage is loaded as the entry leaves the queue. A copy of that register in the half brings the credit back, and the half merge can spend it in the same cycle. The loop has 4 registers, so 4 credits carry one completion per cycle on each lane from each half. The doorbell output stage is built the same way, with one queue for each half. The notification output stage has two places and its own loop (see Notification choice).

The half merge also applies the lane rule of the interface document (section Lane assignment). It keeps, for each of its slices, the bound lane, the lane of its last grant, the number of completions between the gather buffer and a lane port, and a 16-cycle activity timer. A slice requests its bound lane when its gather buffer holds a completion and either nothing of it is in flight or its last grant was on the bound lane. The request is formed from these registers alone, with no count from the other half in front of it, so the lane rule adds no register between the gather buffer and the half merge register, and the latency stays at 11 and 12 cycles. The lane stage reports every transfer with its lane and slice, and ``cqe_notify`` counts notifications from the same report.

Each half registers the number of its active slices on each lane and sends that count to the other half, where it is registered again. The other half's count therefore arrives a cycle later than the own one, so each half delays its own count by one more register. Both halves then add the same two counts in the same cycle and take the same decision. When one lane leads by two or more, the west half moves its lowest-numbered active slice on that lane if its count on the lane is not zero, and otherwise the east half moves its own. A move reaches the totals two cycles later, which is why a move blocks the next one for two cycles. A move lowers the lead by two, so it never gives the other lane a lead of two, and no single move undoes another. The decision ends on the bound lane registers and is not on the latency path. At reset the even slices are bound to lane 0 and the odd slices to lane 1.

Register path
~~~~~~~~~~~~~

The register path has no flow control. At most one access is in flight in the whole engine, and a slice answers each request with exactly one response. The request goes through a register of each spine half, beside the beat and context registers, with a valid for each slice. The bridge registers every slice's response and takes the one of the addressed slice.

A top register read takes two cycles on the core side. The addressed notification vector is read into a register beside the vector registers, and the top's read data is selected from it in the cycle after the decode. A vector write is made in the cycle after the decode from a registered strobe, so only the index crosses the spine in front of the vector clock gates. The core side finishes a top register access in the cycle after its decode, and a slice access on the slice's response. The extra ``core_clk`` cycle of a top access keeps the spine round trip from the address to the read data out of a single cycle, and it stays well inside the roughly 12 ``reg_clk`` cycles of an access.

Notification choice
~~~~~~~~~~~~~~~~~~~

``cqe_notify`` chooses the next due vector a cycle ahead. A round robin of logarithmic depth (a prefix OR over two copies of the due flags) loads the chosen vector into a choice register. The choice is handed to the output stage while the unit holds a credit, and the count of its vector is selected on the way. From the edge of the handover, the vector's count keeps what the notification leaves above 255 and counts on from there, as the interface document states. The counts have 14 bits, and each is capped at 255 ahead of the select, so the select and the path to the output stage stay 8 bits wide. The choice register loads again after every handover and whenever its vector is no longer due, and it leaves out the vector just handed over, so a vector is never offered twice. A notification leaves one cycle later after its vector becomes due, because the choice and the count select do not share a cycle.

The counters, the due flags, the choice register and the credit count are placed between slice columns 0 and 1, beside the bridge that writes the vector settings. The output stage is placed at the east end beside the ``ntf_`` pins, 450 to 700 um away, too far for ``ntf_ready`` to reach the choice within the cycle. The stage therefore holds two notifications, the output register and one queued place, and the unit holds 2 credits. ``ntf_ready`` drives only the clock gate enables of the output register and the queued place and the ``taken`` register. Every other signal between the two ends goes from a register to a register, except the handover itself, which loads the output stage straight from the choice and the counters.

The lane stage's report of each taken completion (``counted_valid``, ``counted_vector``) crosses about 500 um of spine to reach the counters, and its buffered wire takes about 500 ps. The report is therefore registered beside the counters (``counted_valid_seen``, ``counted_vector_seen``), and the increments, the count restart and the vector clock gate enables are formed from that register. When the counters took the report straight from the lane stage, the placed top missed setup on them by 108 ps at SS. The register puts each completion into its vector's count one cycle later, at the cycle that the interface document gives (section Notifications).

=====================================================  =====  ============================================================
register                                               end    loads
=====================================================  =====  ============================================================
``counted_valid_seen``, ``counted_vector_seen``        west   every cycle
``g_vector[*].total``, ``g_vector[*].timer``           west   with a count, restarting in the cycle after a handover
``due_seen``                                           west   every cycle
``choice_valid``, ``choice_vector``, ``last_vector``   west   with a credit, or while the choice is not due
``credits``                                            west   every cycle, 2 after reset
``credit_return``                                      west   from ``taken``
``handover_vectors``, ``offer_full_seen``              west   every cycle
``ntf_valid``, ``ntf_vector``, ``ntf_count``           east   while ``ntf_ready`` is high or ``ntf_valid`` is low
``queued_vector``, ``queued_count``                    east   while ``ntf_ready`` is high or the place is empty
``queued_valid``                                       east   every cycle
``taken``                                              east   every cycle, with ``ntf_valid`` and ``ntf_ready``
=====================================================  =====  ============================================================

A handover goes to the output register when it is empty or taken in that cycle, and otherwise to the queued place, which moves into the output register when that is taken. A credit is spent on the handover edge. The transfer loads ``taken`` on the next edge at the earliest, ``credit_return`` follows a cycle later, and the unit can spend that credit on the edge after. The loop has 3 registers, so the 2 credits carry 0.67 notifications per cycle. A vector that waits for a credit keeps counting, so a slower stream of notifications loses no completion. The notifications in the stage, the credits in ``credits`` and ``credit_return`` and a transfer in ``taken`` always add up to 2, so a handover never meets a full stage.

Context port and throughput
---------------------------

The lanes carry two completions per cycle, and each slice can retire one per cycle, so two slices with work are enough for two per cycle once the lane rule has put them on different lanes. The context port, however, carries one 64-bit context per transfer, and every command needs a fresh context. With a context written for every command, the engine cannot sustain more than one completion per cycle end to end. Two per cycle hold for completions whose contexts were written ahead, which is the requirement's case without bank conflicts. A context write that meets a lookup on the same bank goes first and holds that slice's next entry for one cycle.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 18 8 8 14 10 12

   * - use
     - macro
     - per slice
     - total
     - size (um)
     - inputs
     - power for IR
   * - context banks, single port, 256 x 64
     - ``fakeram_256x64``
     - 4
     - 32
     - 16.72 x 42.0
     - 74
     - 3.5 mW each
   * - reorder storage, 1R1W, two macros for one 128-bit word, two pairs for 256 positions
     - ``fakeregfile_128x64``
     - 4
     - 32
     - 8.36 x 33.6
     - 144
     - 3.0 mW each

Both macros have a typical timing view only. Timing through them therefore carries a 10% derate in place of the 5% on cells and nets, and every figure that rests on them is an estimate. Their pins are on one side edge in M4, and their obstructions cover M1 to M4. Each macro input needs about 50 ps of hold at every corner, which costs up to five buffers an input, so the 872 macro inputs of a slice may take up to about 4,400 hold buffers (about 320 um2 of ``BUFx2``). The pin channels are sized to leave room for them.

Floorplan
---------

Outline
~~~~~~~

The outline is about 739 um by 236 um. Four slice columns, numbered 0 to 3 from west to east, sit between five plain channels of at most 12 um (4 x 170 + 5 x 12 = 740 um). The columns are 181.872 um apart, the slice and a channel rounded down to the 0.432 um step that the sites and the M5 tracks share, so the channels are 11.87 um between columns and 11.66 um at the west and east edges, and the width is 738.944 um. The north row is placed at R0 and the south row at MX, so every slice faces the spine with its pin edge. The height is two rows and the spine, with a narrow channel at the north and south edges: 5.13 + 86.4 + 52.92 + 86.4 + 5.13 = 235.98 um. The width follows the slice, which was widened from 160 um after its placement (see Slice below), and the spine was raised from 42.12 um after the first global routes of the top (see Spine height below), so the outline is 738.944 x 235.98 um (174,376 um2), 3.1 to 1. This outline is fixed at RTL freeze (see RTL freeze below).

The rows of the spine and of the edge channels that abut a slice are cut over the slice and its 0.54 um halo. A row that abuts a slice has its outer rail on the slice's edge, so half of that rail would lie in the slice's M1 and M2 obstruction. The grid generator draws no rail where no row is, so the cut also removes the rail.

Slice
~~~~~

The slice is sized from its cell estimate.

=============================================================  ===========
item                                                           um2
=============================================================  ===========
22,000 cells at about 0.13 um2                                 2,860
grown by 16% for scan, repair and the clock tree               3,318
taps, 320 rows with one every 25 um and end caps (0.029 each)  about 78
4 x 16.72 x 42.0 + 4 x 8.36 x 33.6 of macros                   3,933
total                                                          7,328
at 53% utilization                                             13,827
=============================================================  ===========

A slice of 160 um by 86.4 um (320 rows, 13,824 um2) would hold this at 53.0%. Utilization here is standard cells and macros over the slice core, measured on the placed slice before the clock tree.

The placed slice at 42 queues, after its timing fixes, came to 56.3% at 160 um (run record "Slice placement"). Because the cells and the macros both keep their area, 53% needs 160 x 56.3 / 53 = 170 um. The slice is therefore 170 um by 86.4 um, and it places at 52.9% (same record). The slice RTL did not change after that, and the placed slice of the frozen RTL came to 53.08% (``make check-slice-utilization``, run record "Slice clock tree and routing").

The eight macros sit against the far edge in four facing pairs. Each pair turns its pin edges into one shared channel (``MY`` on the west, ``R0`` on the east). The two context pairs are at the west end, nearest the lookup logic, and the two reorder pairs at the east end. The channel widths are shared out by the pins that face each channel, and soft blockages keep placement out of them for the hold buffers. The logic fills the band between the macros and the spine edge, about 43 um deep under the context banks and 51 um under the reorder macros.

The queue state reads one queue's configuration and state out of 42 in two places, and the first level of those selects is a set of OA222 and OA22 cells with five to seven M1 pins each. Placed side by side, they leave the detailed router too few M2 tracks to reach every pin, and every slice run up to the seventh left its router violations among them. Each of these cells is therefore padded by one site on each side at every legalization, though not in global placement, so that they stay where their wiring puts them (run record "Slice clock tree and routing", section "Eighth run").

All slice signal pins are on M5 on the spine edge and avoid the M5 straps. Inputs take the west half in data-flow order (context writes, beats, register requests, returned credits), outputs the east half (issued credits, register responses, doorbells, completions). The clock pin is on the M5 track nearest the middle of the edge, with the reset and scan pins beside it. The slice has 304 input pins and 195 output pins besides the clock.

The slice's repair keeps every net's slew within half the library's 320 ps and its load within 80% of each pin's limit, and at global route it repairs inside one incremental route. A trace of the own-tree run found the extracted data wires 54 to 90 ps slower than the global route's estimate on its worst paths, most of it on long, heavily loaded nets within the library's limit (run record "Slice clock tree and routing", section "Global route against detailed route on the own tree"). The slice's LEF blocks every layer that it uses over the whole die, M1 to M5 and the implant layers, with its pins on M5, so that the view changes only when the floorplan does (``flow/abstract.tcl``).

Spine
~~~~~

The spine runs along the middle from the west edge to the east edge and holds all top logic. Column c holds ``u_slice_2c`` in the north row and ``u_slice_2c+1`` in the south row, so the west half of the spine serves slices 0 to 3 and the east half slices 4 to 7. The top's units are placed along the spine by the data flow. Distances below are from the west edge, with the column centres at about 92, 264, 436 and 608 um.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - where
     - what
   * - west end
     - ``cqe_cfg_bridge``, ``cqe_reset_sync``, the clock root, beside the west pins
   * - between columns 0 and 1
     - the counters, due flags, choice and credit registers of ``cqe_notify``, near the bridge that writes the vector settings
   * - centre, about 350 um
     - ``cqe_ingress`` and the context input of ``cqe_broadcast``: snoop and context input registers, credit buffer, skid buffer, decode and credit counters, above the south pins
   * - columns 1 and 2
     - the beat, context and register request registers of the west and east half
   * - beside each slice
     - its gather buffer, its doorbell buffer and the top's last reset stage for it
   * - columns 1 and 3
     - the completion and doorbell half merges of the west and east half
   * - east end
     - lane stage, ``cqe_doorbell_merge``, the output stage of ``cqe_notify``, beside the east pins

Each half merge sits at the column of its half that is nearer the east end. A merge in the middle of the east half would send column 3's completions back west across the busiest cut, which would then carry about 1,300 wires instead of 1,019.

The top's register for a slice's completions, doorbells and their credits is beside the slice. The beat, context and register request registers of a half serve its four slices from its inner column, at most about 190 um from a pin. The beat and context credits return to the ingress at the centre (at most about 350 um), and the register responses to the bridge at the west end (at most about 620 um). All are held to the same slice port budget (see Slice port budgets). Of the top's register-to-register paths that carry logic, the longest wire is the 430 um from the west half merge to the lane stage. At about 0.5 ps/um it takes some 215 ps, which leaves more than 500 ps of the cycle for the clock-to-output, the final merge and the setup. The placed top meets setup at SS with 42.0 ps to spare and hold at FF with 10.1 ps (run record "Top placement").

Spine height
~~~~~~~~~~~~

The spine's height is set by the wires that cross its busiest cut, which lies between columns 2 and 3, just west of the east column, where the west half's merged completions run to the lane stage. The counts come from the slice boundary widths.

.. list-table::
   :header-rows: 1
   :widths: 60 28 12

   * - wires crossing the cut
     - count
     - wires
   * - west half merge to the lane stage: two completions, with the slice number and a valid, two credits, two transfer reports
     - 2 x 143 + 2 + 2 x 4
     - 296
   * - column 2's gather buffers to the east half merge, with the pops
     - 2 x (140 + 1)
     - 282
   * - east beat register to column 3: beat fields and a valid each
     - 175 + 2
     - 177
   * - column 3's beat credits to the ingress
     - 2
     - 2
   * - context bus to column 3: context and CID, a valid and a credit each
     - 74 + 2 + 2
     - 78
   * - west doorbell half merge to the output stage, with its return, and column 2's doorbell buffers to the east doorbell merge, with the pops
     - 18 + 1 + 2 x (15 + 1)
     - 51
   * - register request fields and valids of column 3, responses of column 3
     - 44 + 2 + 2 x 34
     - 114
   * - scan chains and reset of column 3, scan enable
     - 2 x 9 + 1
     - 19
   * - total
     -
     - 1,019

The next busiest cuts carry about 880 wires (between columns 0 and 1, where the register responses gather towards the bridge) and about 800 (either side of the centre). Long spine wires run on the horizontal layers M4 and M6. M2 is left to the spine's own logic, because it is more than twice as resistive as M4. The vertical layers M3, M5 and M7 carry no wire across this cut.

================================================  ================
layer                                             tracks per um
================================================  ================
M4, 48 nm pitch                                   20.8
M6, 64 nm pitch, less the top's straps (7%)       14.5
both                                              35.3
70% of them for through wires                     24.7
================================================  ================

The other 30% is left for the spine's own nets, the drops to the slice pins and detours. The spine then needs 1,019 / 24.7 = 41.3 um, and it was first 42.12 um high (156 rows).

In the placed top, 1,302 nets cross the busiest cut, against the 1,019 wires derived above. A global route of three rounds on the placed top with the 42.12 um spine left 2,377 overflow, on M2 (1,737), M4 (452) and M6 (185), in the notification unit (x = 150 to 175 um) and the lane stage (x = 575 to 675 um), with 18.7% of all tracks used: the spine's horizontal tracks are short where its logic is dense, not on average. The spine is therefore scaled by the measured count, 41.3 x 1,302 / 1,019 = 52.8 um, and rounded up to 196 rows, 52.92 um (``flow/moire_cqe/settings.tcl``).

Pins
~~~~

=====  ==========================================  =====  =====================  ==================================================
edge   interface                                   pins   layer                  position
=====  ==========================================  =====  =====================  ==================================================
south  ``snp_``, ``ctx_``                          406    M7, two tracks apart   about 100 um, centred below the ingress
north  ``cpl0_``, ``cpl1_`` (rev A)                324    M7, two tracks apart   the lane window, the east 96 um of the edge
east   ``db_``, ``ntf_``                           34     M4, four tracks apart  beside the spine
east   ``cpl0_``, ``cpl1_`` (rev B)                324    M4, four tracks apart  about 74 um upward from the spine's top edge
west   ``cfg_``, clocks, resets, ``scan_``         161    M4, four tracks apart  beside the spine, ``core_clk`` at its middle
=====  ==========================================  =====  =====================  ==================================================

The port budgets of each edge are listed in the Moire-CQE integration notes, section Ports and budgets. The snoop and context wires cross the south row on M7 to the ingress. The lane output stage sits at the east end of the spine for both revisions, and its wires reach the north edge (rev A) or the east edge (rev B) through the lane window.

Chip buses and the lane window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A third of the M7 tracks across the outline belong to chip buses that cross the block from north to south. They are modelled as M7 routing blockages 4 um wide every 12 um over the full height of the outline, band k covering x = 12k to 12k + 4 um, 62 bands in all. The top puts no pin, strap, via or wire of its own on a band. Its M7 straps are one pair in the middle of each 8 um gap between the bands, 61 pairs in all: two 0.544 um straps 0.224 um apart, 1.312 um in all, with VSS at x = 12k + 7.342 to 12k + 7.886 um and VDD at x = 12k + 8.110 to 12k + 8.654 um. Over the slices the top therefore has two thirds of M7, less its straps:

    15.6 tracks per um x (8 - 1.312) / 12 = 8.7 tracks per um, or 6.1 at 70%

The M7 tracks are 0.064 um apart. A pin is centred on a track at least 0.1 um from a band or a strap, which leaves two stretches of 3.144 um in each gap, or 50 pin positions two tracks (0.128 um) apart. The 406 south pins therefore take 8.1 periods (x = 321.168 to 417.808 um in the layout), and their wires about 67 um of width over the south row.

The lane window is the east 96 um of the outline, x = 642.944 to 738.944 um, over the east channel and the east end of the north-east slice. It holds bands 54 to 61, which are blocked over the full height like every other band, and eight strap pairs. The rev A lane pins stand between them on the north edge, and the rev B ECO takes its lane wires to the east edge through the same window. The window has 400 pin positions two tracks apart, and the 324 lane pins take the positions nearest its middle, x = 652.752 to 729.168 um. The pin pitch is two tracks because a pitch of three would leave only 272 positions. Two strap pairs in each gap would leave 312 positions two tracks apart, fewer than the lane pins, so each gap has one pair. The window holds 96 x 6.1 = 586 usable M7 tracks for the 324 lane wires.

Slice port budgets
------------------

Every slice port is registered on both sides. The slice's constraints give each port 550 ps outside the slice, as input and output delay, counted from the mean clock arrival at the slice's port registers. That leaves 941 - 28 - 550 = 363 ps inside. The worst top-side wire is the 620 um of the register responses from column 3 to the bridge. Buffered M4 and M6 at SS take about 0.5 ps/um (an estimate from the kit's buffer tables and the platform's wire resistance and capacitance).

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - direction
     - outside the slice, 550 ps
     - inside the slice, 363 ps
   * - into the slice
     - top register clock-to-output 120 ps (``SDFHx1``, RVT, SS), wire and buffers 310 ps, skew between the top's register and the slice's mean arrival 60 ps: 490 ps, 515 ps with the 5% derate
     - input buffer, wire to the input register, setup and the slice's 40 ps of skew: about 150 ps
   * - out of the slice
     - wire and buffers 310 ps, setup 30 ps, skew 60 ps: 400 ps
     - clock-to-output 120 ps, buffers to the pin 60 ps, skew 40 ps: 220 ps

The beat, context and completion paths have far shorter wires than the worst case. Sign-off times the top with the slice's Liberty view and does not judge whether the two levels' budgets match, so the flat timing script times both levels' netlists with their parasitics and checks these paths across the boundary.

The slice's Liberty views give every input pin but ``core_clk`` a ``max_transition`` of 315 ps, so that the top's repair and sign-off hold the slew of the top's wires at the slice pins. Every input pin that is read drives one buffer a few microns inside the slice, placed by the port buffering or the hold repair, and every input of the kit's cells has a limit of 320 ps. On the slice of commit 2556e7b after detailed routing, on its extracted wires, the slice's own input wires add at most 1.2 ps of slew between a pin and the buffer behind it (0.3 ps on half the inputs), at any slew on the pin up to 320 ps and at both SS and FF (0.5 ps on the placement estimates of the slice of commit 45cac9f after its clock tree stage). The limit is 320 ps less that, rounded down to 315 ps, which keeps 3.8 ps in hand for later slice runs. Before it writes each Liberty view, the abstract stage puts 315 ps on the inputs of the routed slice and stops if a cell behind them then sees more than 320 ps on the extracted wires. The views' setup and hold values are written for a sharp edge at the pin, so the top's timing of a slice input leaves out the extra delay of the input buffer at a slow edge (a ``BUFx2`` at SS is about 55 ps slower with 320 ps than with 5 ps at its input), which flat timing includes.

Clocking
--------

``core_clk`` enters on the west edge beside the spine. The top builds one tree along the spine to its own registers and to the eight slice clock pins, which are at the middle of each slice's spine edge. Each slice builds its own tree from its clock pin. ``reg_clk`` clocks only the register side of the bridge at the west end. Clock gates come from ``cqe_clock_gate`` on every register group with an enable, such as each queue's state, each pipeline stage and each reorder stream.

The slice builds its tree by its own script (``flow/cqe_slice/cts.tcl``), since the tree builder took its 170 clock gates as macro sinks, balanced them and the free registers with chains of delay buffers and gave each gate a tree of its own, which put the routed eighth run's registers at 153 to 424 ps at SS. In the slice's tree every register is exactly one gate below three buffer levels:

* Each clock gate is split into one copy for each cluster of at most 24 of its registers within 32 um, placed at the cluster's centre, with the same clock, enable and test enable, and sized to the cluster (``ICGx2`` to ``ICGx5``). The 170 gates become 369.
* The free registers get a ``BUFx4`` for each cluster in the gate's place. Each memory gets a ``BUFx12`` at the mouth of the channel beside it, which drives the clock pin at the channel's far end.
* Leaves (``BUFx16f``, at most 10 gates within 30 um), eight middles (``BUFx16f``) and a root (``BUFx24``) stand at the centres of what they drive. The tree buffers and gates are SLVT, which took the mean arrival after the tree from 193 to 166 ps at SS.
* The leaves are then resized, between ``BUFx8`` and ``BUFx24``, where their registers' mean arrival is more than 6 ps from the mean over all registers.

After global route the slice's registers arrive at 142 to 201 ps at SS (1% to 99%), 181 ps mean, including the clock port's 17 ps (run record "Slice clock tree and routing", section "Own tree").

The tree builder treats hardened blocks as macro sinks and balances them against their Liberty's longest clock tree path, on the same early tree as the clock gates. That does not suit the top, so the flow takes the slice clock pins off before the tree is built and hangs them on the finished tree:

* At the top, each slice is hung on a tree buffer that is early by the slice's insertion delay, read from its Liberty as the midpoint of its shortest and longest clock tree path, with a chain of buffers at its pin that is trimmed one buffer at a time against the measured arrival (``flow/moire_cqe/cts.tcl``, run record "Top clock tree and global route trial"). The chain's inner stages are ``BUFx4`` spread over several rows into the spine, with ``BUFx12`` only at its ends and as repeaters every 80 um from a far source, since 13 ``BUFx12`` in one row beside a slice pin gave 6.8% of VSS drop there. Where no tree buffer is early enough, the earliest is taken and the slice is clocked late.
* The bridge's echo registers are clocked through four more buffers at the centre of their registers (``clock_gate_delays`` in the top's settings). They capture a slice's register response, whose path runs from ``request_slice`` out to the slice and back, and they launch only into ``reg_clk`` on paths whose limit ignores clock latency, so their late clock costs no other path. A split clock gate also moves to the centre of the cluster that it keeps, unless the floorplan has fixed it.
* The top's clock gates are clustered by the builder in groups of at most eight within 40 um. Its default of four within 340 um gave leaf wires across half the spine.
* Sign-off holds every register on a port path within 5% of the period (47.05 ps) of the mean arrival of all registers at every corner. The routed tree clocks the free input registers up to 75 ps early and some output registers behind long gated nets up to 87 ps late, so the top's ECO stage trims them on the extracted wires. Each early group on a leaf net gets a chain of ``BUFx4`` at its clock pins (about 20 ps each at SS), and the clock gate of each late group is sized up to ``ICGx3``. A late group with no gate within four levels is left as it is: moving it above its leaf buffer made it later once routed (run record "Frozen RTL top through make") (``flow/moire_cqe/eco.tcl``).
* Repair does not touch clock nets, and the global route can give a clock gate a long output wire to the first buffer of its tree. The top's ECO stage therefore steps every clock gate up its sizes (``ICGx1`` to ``ICGx5`` of its own threshold flavour) until its output slew at SS is within 160 ps, half the library's limit, and lets legalization move it (run record "Top clock tree rework", section "Top with slew at half the limit, stopped in its ECO stage") (``flow/moire_cqe/eco.tcl``).
* The top's fix stage ends with a clock trim on the routed database (``flow/moire_cqe/clock_trim.tcl``), which swaps the flavour of clock buffers for one of the same outline and pins and so keeps every wire: BUFx4 stages of the slice clock chains from LVT to RVT (7.4 ps later each at SS), to bring the slices that the tree hung early up to the others, and the first three delay stages after each echo gate from LVT to SLVT (3.9 ps earlier each), to bring the echo registers down towards the rest. The session reads the spread at SS from the top's registers and from each slice's chain end with the slice's own spread behind it, and fails if the swaps leave any setup or hold slack below zero.

The skew budget through the hierarchy is 100 ps. The skew script measures it from flat timing. On the top of record it reads 94.8 ps over every core register after the clock trim, and 97.7 ps on rev B (run record "Clock trim of the top"); the split below is not met inside a slice and among the top's registers.

=====================================================================  =======
part                                                                   budget
=====================================================================  =======
among the registers of one slice                                       40 ps
among the top's registers                                              40 ps
mean arrival at the slices' registers against the top's registers      20 ps
=====================================================================  =======

Port budgets count from the mean clock arrival at the port registers, which is how sign-off measures them. Insertion delay is therefore not inside the 941 - 28 - 490 = 423 ps that rev B leaves for the lane paths. The chip, however, balances its own tree to the block's insertion delay, and the rev B ECO cannot change the block's tree, so the insertion delay is fixed by rev A. The budget at SS is as follows.

===========================================================  =======
part                                                         budget
===========================================================  =======
top: ``core_clk`` pin to each slice clock pin                 160 ps
slice: clock pin to its registers and memory clock pins       140 ps
block: ``core_clk`` pin to any core register                  300 ps
===========================================================  =======

The top's own registers are balanced to the slices' registers within the 20 ps above, so they arrive within the same 300 ps. The trunk from the west edge to the farthest slice clock pin is about 630 um long, so the top's part needs about 0.25 ps/um, which was planned on double-width M6 with LVT repeaters at SS. The slice's part allows about four buffer levels and a clock gate. Both figures are estimates, and the insertion delay script checks all three from flat timing. Neither share is met on the top of record (run record "Clock trim of the top"): a slice's clock entry is reached at up to 652.8 ps, its registers at up to 203.5 ps after it (148.4 ps mean), and the top's registers at up to 857.5 ps. The trunk built by ``flow/moire_cqe/cts.tcl`` is routed almost wholly on M4 in stages of about 90 um, each a BUFx16f, and reaches the slice column nodes at 468 to 491 ps, about 0.76 ps/um (run record "Flat timing, core skew and insertion delay", section "Clock trunk"). At the top, the tree stage splits every clock gate whose registers spread over more than 80 um into one copy for each cluster of them, and hangs each slice behind a delay chain that aligns its registers with the top's. Both shares stay listed as open until the trees are reworked.

Power
-----

Each slice has M1 and M2 rails and M5 straps, and the M5 straps are its supply pins. Each M5 strap reaches the M2 rails that it crosses through a stack of vias with M3 and M4 landings. Where the routed slice leaves router violations against or between the stacks of a strap pair, the fix stage takes that pair's stacks out over those rows and four more, and the rails there are fed from the pairs on either side, 4.32 um away (run record "Slice clock tree and routing", section "Fix stage: via stacks taken out at the read selects"). The top has M1 and M2 rails in the spine and channels, tied up by M3 straps every 10.8 um, which stay off M5 where the slice pins are. Its M6 straps run across the whole outline, a pair of 0.288 um straps every 5.4 um over the slice rows and every 10.8 um over the spine, and join the slices' M5 straps through vias. The closer pitch over the slices shortens the path along their M5 straps to the nearest M6 strap. One more pair runs along the middle of each slice row, 0.192 um either side of its centre line, because the IR analysis feeds each slice's whole current into its M5 straps on that line. Without it the line fell midway between two pairs, and 2.7 um of M5 on either side gave the top 2.15% (run record "Top power grid and IR drop"). Its M7 straps, one pair in each gap between the chip-bus bands, are the block's supply pins. The chip is assumed to feed them from M8 straps every 50 um, but the sign-off analysis feeds them over their whole length, and that feed has not been analysed.

The static drop is limited to 3% per rail. Because the drops of the two levels add, it is shared as 1.5% inside a slice and 1.5% at the top. The IR analysis takes 3.5 mW for each ``fakeram_256x64`` and 3.0 mW for each ``fakeregfile_128x64``, which is 26 mW a slice and 208 mW for the block.

The top's estimated drop at the slices' pins is 2.4%, over its 1.5% share. A slice at 32 queues was estimated at 0.56% on VDD and 0.47% on VSS (run record "Slice clock tree trial"). The sum stays within 3%, but the split between the levels does not hold, and it stays open until the sign-off IR analysis of both levels.

The total power is estimated at about 0.28 W at TT. The memories' 208 mW is most of it. The cells at synthesis (Levels and units) add about 70 mW, taking 0.3 fF switched per cell per cycle, half the flops clocked, and the long spine wires at a quarter activity. This is an estimate only, and the power from the sign-off run with the workload activity replaces it.

Test
----

The design has full scan with muxed scan flops (``SDFHx*``). They have only an inverted output, so every chain inverts at each flop. A slice has four chains on ``core_clk`` (``scan_in[3:0]``, ``scan_out[3:0]``, ``scan_en``). The top has four of its own, three on ``core_clk`` and one on ``reg_clk``. The top ports ``scan_in[35:0]`` and ``scan_out[35:0]`` carry all 36: chain 4s + k is chain k of ``u_slice_s``, chains 32 to 34 are the top's ``core_clk`` chains and chain 35 is its ``reg_clk`` chain. Chains never mix clocks, so they need no lockup latches, and never end on a synchronizer's first stage. The scan ports stand in the RTL from the start, with outputs tied low until insertion, so that LEF and RTL agree.

In ``shift`` mode both clocks run at 100 MHz and the scan ports have a 3.0 ns budget. In ``func`` mode setup through the scan ports is a false path, with ``scan_en`` held low, and ``make check-scan-false-path`` proves it on the final netlists; hold stays timed there on a 100 ps budget. The scan shift script loads a pattern into every chain of the final netlists, shifts it through and checks that it arrives after the chain's length with the expected inversion. In the placed slice of the run record "Slice placement", the four chains hold 1,113 to 1,114 flops each. In the placed top, its own chains hold 5,108, 5,108, 5,109 and 97 flops (run record "Scan shift simulation").

Verification
------------

The reference model is a SystemVerilog model of the engine at its ports, built from this specification and the interface document, and the top testbench checks the RTL against it. The slices are tested where they stand, through the top testbench, which has twelve runs. The testbench keeps the design's assertions off until the core reset has reached every register, five ``core_clk`` edges after the pin falls, because in a gate-level run from a random start the slices' state is unknown before then.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - bench run
     - what it checks
   * - ``workload``
     - entries spread over all slices, contexts written ahead, all lanes ready, prints ``FIGURE completions_per_cycle`` over a 1,000-cycle window (at least 2.0), and gives the activity for power
   * - ``latency``
     - isolated beats, prints ``FIGURE latency_cycles`` (at most 13, 12 expected)
   * - ``alternate``
     - beats alternating between two slices, for every pair, reach two completions per cycle, then lane balance: with one lane stalled and slices started one after another, all eight slices must reach two completions per cycle over 500 cycles
   * - ``backpressure``
     - random ready on every output, no completion, doorbell or notification lost or repeated, order per stream over both lanes
   * - ``errors``
     - slot and phase errors over several laps, phase wrap
   * - ``missing``
     - entries for queues that don't exist or are disabled, beats outside the window, empty masks
   * - ``reorder``
     - sequences out of order filling a queue, duplicates, stream flush, reconfiguration with entries in flight, and flushes of every stream of a slice after runs of results, with and without a completion credit
   * - ``context``
     - context writes meeting lookups on one bank, when a written context is seen, and the completion rate with a context write for every command (one per cycle expected)
   * - ``doorbell``
     - doorbell thresholds, merging while ``db_ready`` is low, disable and set-up with a waiting doorbell
   * - ``notify``
     - notification count and timer, notifications after their completions, counts above 255, round robin, the rate of 0.67 per cycle
   * - ``registers``
     - every register, refused accesses
   * - ``resets``
     - each reset alone in mid-traffic (a register reset in mid-access among them), then an access in the first cycle after it ends

Two Murphi models, described in the Moire-CQE protocol models document, check the protocols that the RTL implements. The message model covers the slot and phase protocol with out-of-order completion, head doorbells, the credit loop, the reorder window and the register handshake across a reset of either side. The pipeline model covers the check stage's read-modify-write with back-to-back beats, cycle by cycle.

The sign-off tool judges each level: the testbench on RTL and netlists, coverage and mutants, equivalence, clock-domain crossings, timing in both modes at SS and FF, the layout, the power grid and IR drop, DRC and LVS. The project's own scripts cover what it does not measure.

=======================  ==========================================================  ===============================
script                   what it measures                                            limit
=======================  ==========================================================  ===============================
scan shift               every chain of both levels shifts a pattern                 every chain passes
four-state run           Icarus run from reset, control outputs                      none unknown after reset
flat timing              setup and hold across the hierarchy, SS and FF, parasitics  no violation
skew                     flat timing, by the split above                             100 ps (40, 40, 20)
insertion delay          flat timing, by the split above                             300 ps (160, 140)
SLVT share               cells of each level                                         28% at most
utilization              placed slice before the clock tree                          53% at most
channel widths           plain channels of the top                                   12 um at most
=======================  ==========================================================  ===============================

A short script in CI also holds the placed design and the flow's settings to the floorplan and scan plan: utilization, keep-outs, pin sides, macro orientation, chains and routing layers. The same script holds the top, in ``make signoff``, to its chip-bus bands and lane window: every band blocked on M7 over the full height, no pin, strap, via or wire of the top's on a band, and every lane pin inside the window.

RTL freeze
----------

The RTL is frozen at commit 90315a8. Its last two changes are at the top: the notification output stage with its credits, and the register of the lane report beside the notification counters (see Notification choice). At freeze the slice RTL had not changed since commit b89953d, the testbench passed 16 of 16 runs at the top with 100% of lines and 99.1% of branches covered, and the slice reached 100% of lines and 97.7% of branches (run record "Code coverage"). A later RTL change needs a reason from a report, a review or a failing test, and its commit names that reason.

The slice RTL has changed three times since the freeze, at commits cf23b67, 584e3af and 321798c. The sixth slice run ended at -94.3 ps setup at SS (674 endpoints, -12.79 ns in all), and its worst path ran from the slice's one reset register through a five-level buffer tree into the enables of the queue state's clock gates (run record "Slice clock tree and routing", section "Sixth run, ECO with slew repair"). The slice now has 14 reset registers (see Clocks, modes and resets), each loaded from ``core_rst_n`` on the same edge as the one register before. Every copy therefore holds the old register's value in every cycle, and a lockstep simulation of the slice before and after the change found no difference at its ports (run record "Slice clock tree and routing", section "Seventh run: per-unit reset registers"). On that commit the slice's bench passes 15 of 15 items, and coverage stays at 100% of lines and 97.7% of branches (``signoff run signoff/cqe_slice.toml --only lock,design,bench,coverage,mutants``). The mutant check caught 28 of 30 over all modules and 20 of 20 in control logic, and two new bench phases at commit b77af77 raise that to 29 of 30 at the slice and 30 of 30 at the top (run record "Mutants", section "Third round").

The second slice change, at commit 584e3af, added the queue state's write register (see Check stage). The routed slice at half the slew limit missed setup at SS by 60.0 ps, at 219 count and 77 expected slot endpoints, all through the state select and the broadcast of the new state to every queue (run record "Slice clock tree and routing", section "Write stage of the queue state"). The accept, the error flags, the doorbell request and head, and every register read keep their cycles, and only a ``QSTATE`` read in the write cycle can return the state from before the entry. On that commit the slice's bench passes 15 of 15 items and the top's 16 of 16, coverage stays at 100% of lines and 97.7% of branches at the slice, and the mutant checks pass at both levels (29 of 30 and 19 of 20 at the slice, 30 of 30 and 20 of 20 at the top with the bench of commit 6cb4247; run record "Mutants", section "Fourth round").

The first top RTL change after the freeze is in the register bridge, at commit f45758d. A read whose acknowledge had risen when a core reset began was performed again after the reset, and the echo registers were reloaded while the register side could still take them on the old acknowledge, so on silicon the response could mix two values (run record "Register reads across a core reset"). The core side now leaves an acknowledged access standing through a core reset. On that commit the top's bench passes 16 of 16 items, and its coverage and mutant checks pass (``signoff run signoff/moire_cqe.toml --only bench`` and ``--only coverage,mutants``).

Three later changes mend faults that bench runs found, each with a run that fails before the change and passes after it. In the slice, a second stream flush while the slice holds no completion credit now takes the position after the first (commit 321798c, ``reorder`` run), and the slice synthesizes to 22,244 cells and places at 53.2%. At the top, a notification count keeps every completion past 255 (commit c881be6, ``notify`` run), and a flushed completion carries its slice in the queue field (commit 4d4dc7c, ``reorder`` run).

The outline is fixed at freeze from the placed slice. At 53% utilization the slice is 170 um by 86.4 um, so the outline is 738.944 um wide and 235.98 um high, 174,376 um2.

Revision B
----------

Revision B moves the 324 lane pins to the east edge above the spine and raises the snoop and lane budgets from 400 ps and 375 ps to 490 ps. It is an ECO on the signed-off routed rev A top. The ECO script, ``eco/revb.tcl``, opens ``build/moire_cqe/6_final.odb`` with its SPEF and writes the rev B database and views to ``build/moire_cqe_revb/`` (``make top-revb``, ``top-revb-abstract`` and ``top-revb-gds``). After its route, ``eco/revb_touchup.tcl`` gives cells on the worst rev B paths a faster flavour of the same outline and pin shapes, on the extracted wires, which keeps every wire. It changes no RTL, so ``eco/`` holds no patch, and the frozen design's scripts still rebuild rev A. It keeps the slices untouched, the top's clock tree frozen (buffers, gates and sink assignment), the outline, the other pins, the lane output registers in place and the latency bound, and it adds or moves at most 2,000 instances. Its sign-off configuration, ``signoff/moire_cqe_revb.toml``, includes the same limits, times the rev B constraints (``constraints/moire_cqe_revb.func.sdc``), and holds the ports, the clock tree, the logic, the outline and every pin but the lanes' to the rev A database in its ``[frozen]`` table. Its own targets are the two budgets, the east-edge lane pins and the 2,000 instances.

The pin plan is derived from the M4 track grid of the east edge, as the integration notes give it (section Revision B). M4 is the layer of the other east pins, and four tracks (0.192 um) is their pitch too. Above the spine the edge has 91.5 um, and the east channel between the north-east slice and the edge carries the block's supply vias from M3 to M6 under each M6 strap pair, which the pins and their wires must clear. On the rev A grid that leaves 401 free tracks for the 324 pins, which then span about 74 um from the spine's top edge.

The ECO runs in this order.

#. It moves each lane pin onto its track.
#. Rev A serves the north pins from buffers in the north channel and the lane window. Every buffer between a lane pin and its register that stands above the spine is moved next to the new pin and legalized there with every other cell locked.
#. It routes the moved nets globally and times every net on its global route, since a SPEF read in the same session would leave the moved nets without parasitics.
#. It repairs slew, load, setup and hold (to margins of 40 ps and 10 ps) on the paths between the snoop and lane ports and their registers. Every other signal net is do-not-touch for the repairs, so that they leave the other paths of rev A alone. Hold repair may not cost setup here, since a ready's clock gate enable and its registers share the stretch from the port.
#. It legalizes the new and resized cells with every other cell locked, counts the instances added or moved against the rev A database, and stops if they are over 2,000 or if any rev A instance is gone.
#. It routes the nets whose pins changed or moved among the kept wires, fills the rows and writes the database, netlist, SDC and SPEF. The abstract views are written by ``flow/abstract.tcl``, one corner a session, and the GDS by ``flow/gds.py``, as for rev A.

Rev A is built so that the rev B paths already close. The snoop input register is about 110 um from the south pins, and the lane output registers are about 100 um from the rev B pins. At 490 ps the lane output path has 423 ps for the clock-to-output, buffers and that wire, and the ready path has the same for the input buffers, the fan-out to the output stage's enables and the one level of logic. The output stage's clock gate is clocked ahead of the registers, by about 210 ps at SS on the top after its tree, so the ready path keeps about 140 ps of the 423 ps once the gate's setup of about 67 ps is taken (run record "Revision B ECO"). If the rerouted lane paths still cannot close, the ECO may use the spare cycle for one register stage near the east edge. That stage needs an RTL patch in ``eco/``, must keep the lane protocol, and must hang on existing leaves of the frozen tree. The latency run must then still show 13 cycles at most.
