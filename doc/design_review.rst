Moire-CQE design review
=======================

Each row is a fault that a concrete case showed in the design, with its severity, the fix that the specification carries (or the reason for none) and the test or run that covers it. R1 to R11 were found in the plan, S1 to S4 later in the specification and the interface, and S5 and S6 by the bench and the mutant analysis. The last column names the bench run or the run record, and marks "not yet run" where the test or run does not exist yet. Results are kept in the run records, not here.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - test or run that covers it
   * - R1
     - An output stream with a registered ready. Lane 0 shows completion A with ready high, so A is taken, but the top learns of it a cycle late. It either shows A again (taken twice) or drops valid every other cycle, 0.5 per lane and 1.0 per cycle in all. ``db_`` and ``ntf_`` fail the same way.
     - high
     - The ready of an output stream drives the load enable of its output stage through one level of logic. Rev B leaves 941 - 28 - 490 = 423 ps for that path.
     - bench runs ``backpressure`` and ``workload``, sign-off timing of both revisions (run records "Layout of the mended RTL" and "Revision B ECO")
   * - R2
     - Two-entry buffers on a crossing registered at both ends. The loop holds four registers, so when the lanes stop taking slice 3, completions already sent have no place and are lost. Holding ready until four places are free caps a slice at 0.5 to 0.75 per cycle, so two slices reach 1.0 to 1.5 per cycle, not 2.
     - high
     - Every receiving buffer is as deep as its loop, counted in registers around it. The specification gives each loop (section Flow control), such as 6 gather places for a loop of 6.
     - bench runs ``alternate`` and ``backpressure``
   * - R3
     - Queue slots released only at retire. Queue 5 has 15 usable slots, and the SSD completes sequences 1 to 15 of stream 2 first. They fill the queue while sequence 0 is still outstanding, nothing retires, no doorbell is rung, and the SSD can never post sequence 0.
     - high
     - The check stage owns the queue state and releases a slot when its entry is accepted. The doorbell carries the expected slot.
     - message model with out-of-order completion, bench run ``reorder``
   * - R4
     - A synchronous reset behind a closed clock gate. The per-queue state and the reorder valid bits get no clock edge during reset, so they stay unknown after power-up, and after a core reset alone the old valid bits retire stale reorder words as completions.
     - high
     - A register group that holds a reset value has its gate enabled by the reset.
     - four-state Icarus run (``make fourstate``), bench run ``resets``
   * - R5
     - The pipeline register count. The spare cycle exists only if the slot and phase loop and the context address are formed from the slice input register. A register of its own for the loop, or an extra stage before the lanes, puts the second entry on the lanes in cycle 13 or 14.
     - medium
     - The specification lists the register loaded at each of the 11 edges. The loop reads the slice input register, and the decode is folded into the beat register stage.
     - bench run ``latency``, placed timing of the loop at SS (run records "Slice placement" and "Slice clock tree trial")
   * - R6
     - A register reset alone in the middle of an access. A slice read is under way in the core domain when ``reg_rst_n`` pulses, and the next request, a write, receives the read's acknowledge and is never performed.
     - medium
     - Each request carries a toggle tag that its acknowledge returns, and the register side drops an acknowledge with the wrong tag.
     - message model with the register handshake across resets, bench run ``resets``
   * - R7
     - Writes in the window to queues that do not exist. The window holds 512 queue pages and only 256 queues exist at 32 per slice. A write to queue 300 (slice 4, local queue 37) would land on local queue 5 if the slice used only five bits of its queue number.
     - medium
     - The slice drops, counts and returns the credit for an entry whose local queue is at or above ``QUEUES_PER_SLICE`` or is disabled.
     - bench run ``missing``
   * - R8
     - Slice area headroom. A slice of 150 x 86.4 um at 53% leaves 76 um2 of spare cell area, which the taps alone use. Growth of 8 to 24% for scan, repair and the tree, and about 3,000 hold buffers on macro inputs, put the placed slice at 54 to 58%.
     - high
     - The slice was planned at 160 x 86.4 um with 16% growth allowed. At 42 queues the placed slice is at 56.3%, so its width was set to 170 um for 53%, and the outline was fixed from it at RTL freeze (commit 90315a8). The pin channels leave room for the hold buffers.
     - utilization script on the placed slice (run record "Slice placement"), outline fixed from it at RTL freeze
   * - R9
     - Spine routing. With an 8-to-2 merge at the east end, about 1,250 wires cross the cut just west of the last column, against about 650 usable tracks in a 28 um spine. The overflow needs M7 drops over the north-east slice, which the rev A lane wires also need.
     - medium
     - A 4-to-2 merge for each spine half, each at the column of its half nearer the east end. The spine is derived from its busiest cut (1,019 wires, 42.12 um); the placed top had 1,302 nets across that cut and its global route overflowed in the dense stretches, so the spine was scaled by the measured count to 52.92 um (specification, Spine height). A lane window is kept above the north-east slice.
     - global route of the top with no overflow (run record "Layout of the mended RTL"), the cut count in the specification against the placed top (run record "Top placement")
   * - R10
     - The context port caps end-to-end throughput. Every command needs its own 64-bit context and the 80-bit port carries one per cycle, so with a context written for every command the engine cannot exceed one completion per cycle.
     - medium
     - None, because the requirement fixes the port and the context width. Two per cycle hold for completions whose contexts were written ahead. The specification and the integration notes state the bound.
     - bench run ``workload`` with contexts written ahead, and ``context`` with a write for every command
   * - R11
     - A completion that never comes blocks its stream for good, and a queue reconfigured with entries in flight can move its head past the SSD's tail.
     - medium
     - ``STREAM_FLUSH`` retires a flushed completion in place of the missing one. A ``QCFG`` set-up is allowed only on a disabled queue, and results already accepted retire normally.
     - bench run ``reorder``
   * - S1
     - One stream's completions out of order across the two lanes. Completion n of slice 2 waits on lane 0 while ``cpl0_ready`` is low, completion n + 1 goes to lane 1 and is taken first.
     - high
     - A slice keeps to one lane while any of its earlier completions is between its gather buffer and a lane port (interface document, section Lane assignment).
     - bench runs ``backpressure`` and ``alternate``, which check order per stream over both lanes
   * - S2
     - After a register reset, the register side restarts its toggle tag, and an acknowledge still on its way from the core side carries the same tag as the first new request. That request would take the old response.
     - medium
     - Before it takes a new request, the bridge completes a clear handshake with the core side, which lets the old access finish and discards its acknowledge.
     - message model with the register handshake across resets, bench run ``resets`` with a request in the first cycle after the reset
   * - S3
     - Lane output timing and clock insertion delay. If the 490 ps of rev B counted from the clock pin, the block's insertion delay would come out of the 423 ps left for the lane paths. The chip also balances its tree to the block's insertion delay, which the rev B ECO cannot change.
     - medium
     - Port budgets count from the mean clock arrival at the port registers. A budget of 300 ps at SS (160 ps top, 140 ps slice) is set in rev A and checked by a script, and the ECO keeps the tree.
     - slice tree in the run record "Slice clock tree trial", the insertion delay check ``make check-insertion-delay`` (not met, run records "Flat timing, core skew and insertion delay" and "Clock trim of the top"), sign-off timing of both revisions (run records "Clock trim of the top" and "Revision B ECO")
   * - S4
     - A notification before its completion. If completions were counted when they leave the gather buffer, a vector could become due and be taken while its completion still waits for ``cpl0_ready``.
     - medium
     - A completion counts towards its vector when it is taken on a lane.
     - bench runs ``notify`` and ``backpressure``
   * - S5
     - Slices locked onto lanes under sustained traffic. A busy slice never drains its completions in flight, so it stays on the lane it took first, and when more slices sit on one lane that lane saturates while the other has room. The workload run gave 1.55 to 1.96 completions per cycle, depending on the seed.
     - high
     - Each slice is bound to a lane, and the lowest-numbered active slice on a lane that leads by two active slices is moved to the other lane once its completions on the old lane have been taken.
     - bench run ``alternate`` (lane balance phase), workload seed sweep (run record "Lane balance")
   * - S6
     - The context write buffer is bypassed when empty, and four context credits never leave more than three writes held in it, so one of its four entries is never used and its storage serves nothing.
     - low
     - Open. The buffer should be three deep.
     - run record "Mutants"
