Moire-CQE interface
===================

Moire-CQE sits between the PCIe root ports that snoop host memory writes and the processor complex of a storage-offload ASIC. You feed it the posted writes that SSDs make into completion queues, and it returns checked completions, in submission order per stream, on two lanes. It also produces the head doorbell writes for the SSDs and coalesced notifications for the processor. This document gives what is seen at the ports and registers. The timing of each port is in the specification.

All ports except the register port are on ``core_clk``. The register port (``cfg_``) is on ``reg_clk``. Every stream port is sampled on the rising edge, and a transfer happens in a cycle in which both valid and ready (or valid alone, for a credit-based port) are high. On every output stream (``cplN_``, ``db_``, ``ntf_``), once valid rises, it stays high and the data stays unchanged until the transfer, or until a core reset clears it.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  ======  ============================================================
port               dir    width   description
=================  =====  ======  ============================================================
``core_clk``       in     1       core clock, 1.0625 GHz in ``func``
``reg_clk``        in     1       register port clock, 250 MHz, asynchronous to ``core_clk``
``core_rst_n``     in     1       core domain reset, active low, asynchronous assertion
``reg_rst_n``      in     1       register domain reset, active low, asynchronous assertion
``scan_en``        in     1       scan shift enable, low in ``func``
``scan_in``        in     36      scan chain inputs; chains 0 to 31 are the slices', 32 to 35 the top's
``scan_out``       out    36      scan chain outputs, not defined in ``func``
=================  =====  ======  ============================================================

Each reset is synchronized inside the engine. A core reset reaches every core register on the fifth ``core_clk`` edge after the pin changes, in both directions, so the registers and the outputs that have reset values take them on the sixth edge after the pin falls and leave them on the sixth edge after it rises. A register reset reaches the register side of the bridge on the second ``reg_clk`` edge after the pin changes, so its registers that have reset values, ``cfg_ack`` among them, take them on the third edge after the pin falls and leave them on the third edge after it rises. Hold a reset low for at least four cycles of its clock.

Snoop stream (``snp_``)
~~~~~~~~~~~~~~~~~~~~~~~

================  =====  ======  ==========================================================
port              dir    width   description
================  =====  ======  ==========================================================
``snp_valid``     in     1       a beat is on the bus
``snp_addr``      in     64      byte address of the beat; bits 4:0 are ignored
``snp_data``      in     256     two 16-byte entries; bits 127:0 at ``addr``, 255:128 at ``addr + 16``
``snp_mask``      in     2       bit 0 marks entry 0 valid, bit 1 entry 1
``snp_credit``    out    1       one pulse returns one beat credit to the sender
================  =====  ======  ==========================================================

The sender holds one credit for each beat that it may send. After each core reset, the engine returns 8 credits as 8 single-cycle pulses on ``snp_credit``, and afterwards one pulse for every beat that it has taken out of its input buffer. A beat sent without a credit is lost, and the engine's behaviour after that is undefined. Ignore the pulses on ``snp_credit`` that you sample on the first six ``core_clk`` edges after ``core_rst_n`` falls, and hold no credits from then until the 8 credits that follow the reset. Those pulses return credits for beats taken before the reset, and the 8 credits already stand for the whole input buffer.

A beat is decoded as follows.

* The beat is in the completion window when ``snp_addr[63:21]`` equals bits 63:21 of the window base (registers ``WINDOW_LO`` and ``WINDOW_HI``). A beat outside the window is dropped and counted in ``DROPPED``.
* Queue ``q = snp_addr[20:12]`` (0 to 511). It belongs to slice ``q % 8`` as local queue ``q / 8``.
* Entry 0 is for slot ``{snp_addr[11:5], 0}`` and entry 1 for slot ``{snp_addr[11:5], 1}``.
* A beat with ``snp_mask`` equal to 0 is dropped. Its credit is returned.

Each 16-byte entry is an NVMe completion queue entry. The engine uses these fields of it and ignores the others (DW1 and the SQ identifier).

==========  =====================  ======================================
bits        field                  use
==========  =====================  ======================================
31:0        DW0                    passed to the lane word
79:64       SQ head pointer        passed to the lane word
111:96      command identifier     context lookup; bits 15:10 are ignored
112         phase tag              checked against the queue's phase
127:113     status                 passed to the lane word
==========  =====================  ======================================

Context write (``ctx_``)
~~~~~~~~~~~~~~~~~~~~~~~~

================  =====  ======  ==========================================================
port              dir    width   description
================  =====  ======  ==========================================================
``ctx_valid``     in     1       a context write is offered
``ctx_ready``     out    1       the engine takes the write in this cycle if valid is high
``ctx_data``      in     80      context write, fields below
================  =====  ======  ==========================================================

``ctx_ready`` is registered. It is low while the core domain is in reset.

==========  ==========================================================
bits        field
==========  ==========================================================
63:0        context word: bits 3:0 stream, 7:4 sequence, 63:8 command tag
73:64       command identifier (0 to 1023) within the slice
76:74       slice, which is the owning queue's number modulo 8
79:77       reserved, ignored
==========  ==========================================================

Each slice holds 1,024 contexts. A context written here is used by every later completion with that slice and command identifier until it is written again. A completion reads the new context when its beat reaches the ``snp_`` pins 16 or more cycles after the context write was taken, provided that ``ctx_ready`` did not fall in between. If it fell, the 16 cycles count from the next cycle in which ``ctx_ready`` is high. For a completion that arrives sooner, either the old or the new context may be read.

The context port carries one context per cycle, so with a fresh context written for every command the engine cannot sustain more than one completion per cycle in total. Two completions per cycle are reached when the contexts are written ahead of their completions.

Completion lanes (``cpl0_``, ``cpl1_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  ======  ==========================================================
port               dir    width   description
=================  =====  ======  ==========================================================
``cplN_valid``     out    1       lane N holds a completion
``cplN_data``      out    160     lane word, fields below
``cplN_ready``     in     1       the processor takes the completion in this cycle
=================  =====  ======  ==========================================================

==========  ==========================================================
bits        field
==========  ==========================================================
55:0        command tag from the context
87:56       DW0 of the entry
103:88      SQ head pointer of the entry
118:104     status of the entry
119         flushed: the completion stands for a flushed stream position
123:120     sequence from the context
127:124     stream from the context
136:128     queue number
141:137     notification vector that the queue has when the completion retires
159:142     reserved, zero
==========  ==========================================================

A flushed completion has zero in the tag, DW0, SQ head, status and vector fields, and its queue number is the number of its slice (local queue 0).

Order. The completions of one stream of one slice leave in sequence order, counted over both lanes together: completion ``n + 1`` is never taken on either lane before completion ``n``. The completions of different streams, and of different slices, have no order between them.

Doorbell stream (``db_``)
~~~~~~~~~~~~~~~~~~~~~~~~~

================  =====  ======  ==========================================================
port              dir    width   description
================  =====  ======  ==========================================================
``db_valid``      out    1       a doorbell write is requested
``db_data``       out    17      bits 7:0 new head slot, 16:8 queue number
``db_ready``      in     1       the request is taken in this cycle
================  =====  ======  ==========================================================

The processor complex turns each request into a write of the head value to the queue's head doorbell on its SSD.

Notifications (``ntf_``)
~~~~~~~~~~~~~~~~~~~~~~~~

================  =====  ======  ==========================================================
port              dir    width   description
================  =====  ======  ==========================================================
``ntf_valid``     out    1       a notification is requested
``ntf_vector``    out    5       vector (0 to 31)
``ntf_count``     out    8       completions that it announces
``ntf_ready``     in     1       the notification is taken in this cycle
================  =====  ======  ==========================================================

Register port (``cfg_``)
~~~~~~~~~~~~~~~~~~~~~~~~

================  =====  ======  ==========================================================
port              dir    width   description
================  =====  ======  ==========================================================
``cfg_req``       in     1       request, held until ``cfg_ack`` rises
``cfg_write``     in     1       1 for a write, 0 for a read
``cfg_addr``      in     16      byte address; bits 1:0 must be zero
``cfg_wdata``     in     32      write data
``cfg_ack``       out    1       acknowledge
``cfg_rdata``     out    32      read data, valid while ``cfg_ack`` is high
``cfg_error``     out    1       the access was refused, valid while ``cfg_ack`` is high
================  =====  ======  ==========================================================

The port uses a four-phase handshake on ``reg_clk``. You raise ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, hold them until ``cfg_ack`` rises, then lower ``cfg_req``. The engine lowers ``cfg_ack`` after it sees ``cfg_req`` low, and you must not raise ``cfg_req`` again until ``cfg_ack`` is low. An access takes about 12 ``reg_clk`` cycles, because the request and the acknowledge each cross between the clock domains.

An access is refused, with ``cfg_error`` high and nothing written, when its address is not in the register map, when ``cfg_addr[1:0]`` is not zero, when it addresses a queue at or above the slice's queue count, or when it writes a read-only register. A refused read returns zero.

Operation
---------

Checking an entry
~~~~~~~~~~~~~~~~~

Each slice checks its entries one per cycle, entry 0 of a beat before entry 1. An entry is dropped and counted when its local queue is at or above the slice's queue count or is disabled (``ERR_QUEUE``), or when its slot differs from the queue's expected slot or its phase tag differs from the queue's expected phase (``ERR_SLOT``). An accepted entry advances the expected slot. When the slot passes the queue's last slot, it returns to 0 and the expected phase is inverted.

An accepted entry also increments the queue's accepted count. When the count reaches or passes the queue's doorbell threshold, the slice requests a doorbell whose head is the new expected slot, and the count returns to 0. A threshold lowered below the current count therefore fires on the next accepted entry. A threshold of 0 acts as 1. If a doorbell for the same queue is still waiting, its head is replaced by the new one, so that the SSD receives the latest head once. A request raised in the cycle in which the waiting doorbell is sent stays waiting with the new head. The threshold must be smaller than the queue size, or the SSD fills the queue and waits for a doorbell that never comes.

Context and reorder
~~~~~~~~~~~~~~~~~~~

An accepted entry looks up the context at its command identifier, in bank ``cid[1:0]`` at index ``cid[9:2]``. The context gives the stream and the sequence. The result goes to reorder position ``[stream][sequence]``. If that position already holds a result, the new one is dropped and counted in ``ERR_SEQ``.

Each of the 16 streams retires from its head sequence. A stream is ready when the result at its head is present. The slice retires one result per cycle, from the ready streams in round-robin order, and advances the stream's head by one (modulo 16). Streams are per slice: the same stream number in two slices is two streams.

A context write that meets a lookup on the same bank in the same cycle waits for the next cycle. In that cycle the write goes first and the slice holds its next entry one cycle, so that a stream of lookups cannot hold a write back for more than one cycle.

Flushing a stream
~~~~~~~~~~~~~~~~~

A completion that will never come (an aborted command, a failed SSD) blocks its stream. You unblock it by writing the stream number to ``STREAM_FLUSH`` of its slice. The write acts on the first position of that stream after the flushed completions that have not yet retired, which is the head position when there are none. If that position holds no result when the slice acts on the request, the slice places a flushed completion there, which retires in order like a result. If it holds a result, the write has no effect, and the result retires normally. One write skips one position, also while the slice cannot retire. You must make sure that the completion for a flushed position never arrives, because it would be taken for the command that next uses that position.

Reconfiguring a queue
~~~~~~~~~~~~~~~~~~~~~

A queue is set up by writing ``QCFG`` with its enable bit set while the queue is disabled. This loads the last slot, sets the expected slot to 0, the expected phase to 1 and the accepted count to 0, and cancels a waiting doorbell. A write to ``QCFG`` of an enabled queue with the enable bit set changes only the threshold and the vector. A write with the enable bit clear disables the queue and changes no other field. Later entries for it are dropped.

Results already accepted from a queue retire normally after the queue is disabled or set up again. A waiting doorbell of a disabled queue is still sent. An entry that reaches the check in the same cycle as a ``QCFG`` write to its queue is checked against the state before the write. Disable a queue and wait until its entries have left the slice (any register read of the slice after the disable is enough, because an access takes longer than the slice's pipeline) before you set it up again.

Lane assignment
~~~~~~~~~~~~~~~

Each slice is bound to one lane, and its completions leave on that lane. A slice counts as active while its gather buffer holds a completion or any of its completions is between the gather buffer and a lane port, and for 16 cycles after that.

When the active slices bound to one lane outnumber those bound to the other lane by two or more, the lowest-numbered active slice on the crowded lane is bound to the other lane. It stops sending at once, and it sends its next completion on the new lane only after every completion that it sent on the old lane has been taken. After a move, no other slice is moved for two cycles. A slice that is not active is bound to the other lane whenever that lane has fewer active slices. A slice never has completions on both lanes at once, which keeps the order of its streams.

Two slices that both have work therefore settle on different lanes, and eight slices with work settle four to a lane.

Notifications
~~~~~~~~~~~~~

A completion counts towards its queue's vector once it is taken on a lane, so a notification never announces a completion that the processor has not yet received. A completion taken in cycle n is in the count from cycle n + 3. Up to two completions count in one cycle. Flushed completions do not count. A vector becomes due when its count reaches its threshold, when its count reaches 255, or when its timer expires. The timer starts when the count leaves 0, restarts when a notification of the vector enters the output stage, and expires when it has run for the vector's timeout in units of 64 ``core_clk`` cycles. A threshold of 0 turns off the count trigger, and a timeout of 0 turns off the timer. A disabled vector counts nothing.

Due vectors are sent in round-robin order. The notification carries the count at the moment it enters the output stage, up to 255. The rest of the count, and every completion not yet in it, goes to the vector's next notification. A count holds 8,192 completions, one for each context of the engine, which is enough as long as a command identifier is reused only after its completion has been handled. The output stage holds two notifications, so a notification can enter it, and take its count, while the one before it still waits on the port.

A vector is due while its count is at or above its threshold, so a threshold lowered to or below a waiting count makes it due at once. Disabling a vector clears its count and timer, and the completions in that count are not announced. The timer runs while the count is not 0, whatever the timeout, so a timeout written while a count waits expires at the latest one new timeout after the write.

Resets
~~~~~~

A core reset alone returns every core-domain register to its reset value: all queues disabled, window base 0, notification vectors disabled, counters 0, all buffers empty. Completions, doorbells and notifications not yet taken are lost. During the reset ``snp_credit``, ``ctx_ready``, the lane valids, ``db_valid`` and ``ntf_valid`` are low, so no port takes or offers a transfer. A register request held during a core reset waits, and is performed on the reset state once the reset ends. An access that the core side has already acknowledged when the reset reaches it is not performed again. Its acknowledge stands until the request falls, and its response is the one from before the reset. ``cfg_ack`` can therefore still rise for that access up to three ``reg_clk`` cycles after the reset has reached the core domain (five ``core_clk`` edges after ``core_rst_n`` falls), and it stays low from then until the reset ends. The ``resets`` run of the testbench moves a core reset over reads of ``WINDOW_HI`` and of a ``QCFG`` register, one cycle apart around the acknowledge, and checks that every response is whole, that ``cfg_ack`` keeps to that rule, and that the next read returns its own value.

A register reset alone returns the register side of the bridge to idle and lowers ``cfg_ack``. The core domain and its configuration are untouched. Before it takes the next request, the bridge completes a clear handshake with the core side: a request that performs no access. It lets an access still under way there finish and discards its acknowledge. An acknowledge whose tag does not match is retired by lowering the request until the acknowledge falls, and the request is then raised again. The register side discards an acknowledge that arrives while it holds no request. A request raised in the first cycle after the register reset ends therefore waits for the clear handshake, and then receives its own response. A request that is still high when the clear handshake ends is performed then, even if it was already performed, or acknowledged, before the reset. A ``STREAM_FLUSH`` write held through a register reset can therefore skip two positions. Lower a request that has been acknowledged before ``reg_rst_n`` rises (a register master in the register reset domain does so).

Register map
------------

Registers are 32 bits wide. Fields not listed read as zero and ignore writes. Every register resets to zero, except ``QSTATE``, which reads slot 0, phase 1, count 0 and no doorbell waiting, and the read-only ``ID`` and ``INFO``.

Top registers
~~~~~~~~~~~~~

=======================  =========  ======  ============================================================
address                  name       access  fields
=======================  =========  ======  ============================================================
``0x0000``               ID         RO      ``0x43514501``
``0x0010``               WINDOW_LO  RW      31:21 window base bits 31:21
``0x0014``               WINDOW_HI  RW      31:0 window base bits 63:32
``0x0018``               DROPPED    RW      15:0 beats outside the window, saturating; a write clears it
``0x0100 + 4v``, v < 32  NTF_CFG    RW      7:0 count threshold, 25:16 timeout, 31 enable
=======================  =========  ======  ============================================================

Slice registers
~~~~~~~~~~~~~~~

Slice ``s`` has its registers at ``0x8000 + 0x800 * s`` plus the offset below. Queue ``q`` of the table is the local queue (the global queue number divided by 8).

==========================  ============  ======  ==========================================================
offset                      name          access  fields
==========================  ============  ======  ==========================================================
``0x000 + 16q``             QCFG          RW      0 enable, 15:8 last slot (size minus 1), 23:16 doorbell threshold, 28:24 vector
``0x004 + 16q``             QSTATE        RO      7:0 expected slot, 8 expected phase, 23:16 accepted count, 24 doorbell waiting
``0x400``                   ERR_SLOT      RW      15:0 slot or phase errors, saturating; a write clears it
``0x404``                   ERR_QUEUE     RW      15:0 entries for missing or disabled queues, saturating; a write clears it
``0x408``                   ERR_SEQ       RW      15:0 results dropped on an occupied reorder position, saturating; a write clears it
``0x40C``                   INFO          RO      7:0 queues in the slice
``0x410``                   STREAM_FLUSH  WO      3:0 stream to flush; reads as zero
``0x500 + 4n``, n < 16      STREAM        RO      3:0 head sequence of stream n, 31:16 positions that hold a result
==========================  ============  ======  ==========================================================

A queue's last slot must be at least 1. A register write and an engine update that meet on one counter or state field in one cycle are resolved as follows. A write that clears a counter wins over an increment in the same cycle. A ``QCFG`` write that changes the threshold or the vector of an enabled queue keeps the check stage's update of slot, phase and count in that cycle.
