Moire-CQE protocol models
=========================

Two Murphi models check the protocols of the engine before the RTL of the units that carry them. The message model follows one queue between one SSD and the engine, message by message. The pipeline model follows the slice's check stage on one queue, clock edge by clock edge. Both are explicit-state models checked with Rumur, and both are kept at the smallest size at which requests still collide.

Running the models
------------------

You run both with ``make model``, which calls ``model/run_models.sh``. The script generates each verifier with ``rumur --threads 2``, compiles it with ``cc -O2 -mcx16`` and runs it under a limit of 300 s (``MODEL_TIME_LIMIT`` overrides it). It prints one line per model with the states explored, the time and the verdict, and exits with 1 when any model fails. A model fails on an error trace, a failed or unproved liveness property, a time-out, or a log without a verdict. Logs and verifiers are written to ``build/model/``. You need the Debian package ``rumur``. The models are not run in CI.

Every field that has no meaning in a state (an empty buffer place, the tag of a lowered request, the head of a doorbell that is not waiting) is undefined, so that states that differ only there are stored once. Rumur reports a read of an undefined field as an error, which also catches a rule that uses such a field.

Message model
-------------

``model/cqe_messages.m`` holds one SSD, the host, the snoop sender and the engine, with one queue and one stream. The host submits commands with consecutive sequences and reuses a reorder position only after its completion has retired. The SSD completes pending commands in any order. Each completion is posted to the queue's tail slot with the SSD's phase, as a beat with one entry, and needs a snoop credit. The engine takes beats in order, returns a credit for each, checks slot and phase, releases the slot when it accepts the entry, counts towards the doorbell threshold and places the result at its stream position. The results retire from the stream's head. A waiting doorbell takes a newer head. When a doorbell is taken, the SSD's head moves to it.

The register handshake has a register side and a core side, joined by two synchronizers, one for the request with its tag and one for the acknowledge with its echoed tag. A synchronizer can lag by any number of steps and can miss a short pulse. The host sets the queue up with a ``QCFG`` write and then creates the queue at the SSD. Later it raises one read. Either domain can be reset at any step. A core reset empties the engine and the credit loop, zeroes the sender's credits and restarts the queue at the SSD, which stands for the host deleting and creating it again. A register reset returns the register side to idle, after which it runs the clear handshake before it takes a request.

A message that a state does not expect is an assertion: an entry for a disabled queue, a slot or phase error, a result for an occupied position, and an acknowledge whose response belongs to another request.

==========  ==============================================================================
property    check
==========  ==============================================================================
ownership   the SSD posts only into a slot that it owns, a doorbell returns only accepted slots, a reorder position holds one result, snoop credits are conserved
data        the completion retired at a position is the one posted for it, and a register response carries the number of its own request
order       completions retire in submission order of the stream
deadlock    from every state the SSD can reach a state in which it can post, and the register side can reach idle (both as Rumur liveness properties), and no state is stuck
==========  ==============================================================================

A deadlock could hide behind a reset that returns the model to its start, so resets are allowed only until a rule turns them off for good, and the liveness properties are proved in the states after that as well.

The model runs with 2 slots, 2 stream positions and 2 snoop credits. At 4 slots and 4 positions it explored 41.8 million states in 209 s on 2 threads, and its liveness proof still had 65 million constraints open when the 300 s limit stopped it, so it was cut down. At 2 slots the queue holds one entry, so the threshold is 1 and doorbells never merge. Thresholds above one, the count, and merging are checked in the pipeline model. The slots-full deadlock of out-of-order completion already appears at 2 slots and 2 positions. The model leaves out:

* beats with two entries, which the pipeline model covers
* the context lookup, because the stream and sequence of a command are taken as written ahead of its completion
* other queues, streams and slices, lanes and their back-pressure, notifications and stream flush
* a register write other than the set-up, and a disable of the queue

Pipeline model
--------------

``model/cqe_check_pipeline.m`` has one rule, the clock edge, with the cycle's inputs as its parameters: a beat with one entry, two entries or a stale entry, a bank conflict with a context write, a doorbell taken by the top, and a ``QCFG`` write (threshold, disable or set-up). In each cycle the check stage selects the head of the entry queue, or the slice input register when the queue is empty (entry 0 before entry 1). It checks the entry against the tables as they stand before any write in that cycle, and writes the expected slot, phase, accepted count, doorbell waiting flag and head at the edge, with the register write taking its own fields. Entries of the input register that were not checked move behind the queue, and the next beat loads the input register. A beat's credit is returned when its last entry is checked and reaches the top's counter through the ``bt_credit`` register and the top's register. An accepted entry that meets a context write on its bank holds the next entry one cycle, and that is the only stall.

The SSD posts entries in slot order into a ring of 4 slots, as far as its head (the last doorbell it received) allows. A stale entry carries the wrong phase and must be dropped. Every entry carries a serial number from its posting, which is used for checking only.

==========  ==============================================================================
property    check
==========  ==============================================================================
ownership   beat credits are conserved and the entry queue never overflows
data        an accepted entry has the next slot and phase of the SSD, every good entry of an enabled queue is accepted and every stale one dropped, so each accepted entry advances slot and phase exactly once, and a waiting doorbell's head plus the accepted count is the expected slot
order       entries are checked in posting order, none twice and none skipped
deadlock    from every state the SSD can reach a state in which it can post
==========  ==============================================================================

Register writes are allowed only until a rule turns them off, for the same reason as resets in the message model. A set-up write is offered only when the input register and the entry queue are empty. A register access takes about 12 ``reg_clk`` cycles, and the entries of a disabled queue leave the slice within a few core cycles, so a set-up can't meet entries sent before the disable.

The model runs with 4 slots, 3 beat credits, a credit loop of two registers and an entry queue of 4 places. It leaves out the broadcast register between the credit counter and the slice input register (a loop one register shorter than in the slice), other queues, the context banks beyond the conflict, reorder and retire, and resets. Its entry queue is sized for the 4-slot ring and says nothing about the depth that the slice needs.

Last run
--------

======================  ========================================  ==========  ======  =======
model                   size                                      states      time    verdict
======================  ========================================  ==========  ======  =======
``cqe_messages``        2 slots, 2 positions, 2 snoop credits     624,812     7 s     pass
``cqe_check_pipeline``  4 slots, 3 beat credits, 4 queue places   95,009      9 s     pass
======================  ========================================  ==========  ======  =======

Rumur 2025.02.02, 2 threads.

Counterexamples
---------------

Both models pass as committed. One counterexample came from the committed message model, when an extra invariant claimed that no acknowledge reaches an idle register side. That behaviour is now allowed, and the decision below says why. Each property was also seen to fail on a copy of a model with one rule changed, either to a plausible wrong implementation or to a reading that the specification did not exclude. These copies are not kept in the repository. The three deadlocks of the message model were also run with Rumur's stuck-state check turned off, and the liveness properties then failed on their own. Each counterexample must be covered by the bench run in the last column.

.. list-table::
   :header-rows: 1
   :widths: 32 14 34 20

   * - change to the model
     - property that failed
     - counterexample
     - bench run
   * - none (committed model, with the invariant that no acknowledge reaches an idle register side)
     - unexpected message
     - A set-up write is acknowledged and the acknowledge reaches the register side. A core reset comes before the register side lowers its request, so the core side sees the request again after the reset and performs the write a second time. Its acknowledge reaches the register side when that is idle, and the next request retires it as mismatched.
     - ``resets``
   * - slots released and counted at retire instead of at acceptance
     - deadlock
     - The SSD completes sequence 1 first and fills the queue. Nothing retires, so no doorbell is rung and sequence 0 can never be posted.
     - ``reorder``
   * - doorbell head one beyond the expected slot
     - deadlock
     - With 2 slots the head equals the SSD's old head, so the SSD never gets a free slot.
     - ``doorbell``
   * - sender keeps its credits across a core reset
     - ownership
     - The engine returns its initial credits on top of those the sender kept, and the sender holds more credits than the input buffer has places.
     - ``resets``
   * - reorder valid bits kept across a core reset
     - data
     - A result accepted before the reset retires after it, for a position with no command.
     - ``resets``
   * - valid bit not cleared at retire
     - ownership
     - The next result for that position finds it occupied.
     - ``reorder``
   * - retire from a later position when it holds a result
     - order
     - Sequence 1 retires before sequence 0.
     - ``reorder``, ``backpressure``
   * - no clear handshake after a register reset
     - data
     - A set-up write is answered and the register reset comes while its acknowledge is still high. The tag restarts, so the next read carries the set-up's tag and takes that acknowledge as its own.
     - ``resets``
   * - acknowledge tag not compared
     - data
     - Same failure as above, through a stale acknowledge that the clear handshake discards.
     - ``resets``, ``registers``
   * - a set-up write counted as done when its response arrives after a core reset
     - data (entry for a disabled queue)
     - The set-up is performed and acknowledged, the core reset disables the queue, and the register side sees the acknowledge afterwards. The SSD queue is created, and its first entry is dropped.
     - ``resets``
   * - core side never acknowledges the clear request
     - deadlock
     - The register side waits forever after a register reset.
     - ``resets``
   * - bypass of the entry queue when it holds entries
     - order
     - Entry 1 of a beat waits in the queue while the next beat's entry is checked first.
     - ``workload``, ``errors``
   * - input register dropped during a conflict stall
     - ownership
     - The beat loaded in the stall cycle is lost with its credit.
     - ``context``
   * - a doorbell taken in the cycle that raises a newer one clears the waiting flag
     - data
     - The SSD receives the older head and never the newer one.
     - ``doorbell``, ``backpressure``
   * - count compared with the threshold for equality
     - deadlock
     - The threshold is lowered below the count, the count never equals it again, and the SSD fills the queue.
     - ``doorbell``
   * - threshold write in the cycle of an accepted entry keeps the old expected slot
     - data
     - The entry's update is lost, and the next good entry is taken as a slot error.
     - ``registers``, ``doorbell``
   * - entry checked against the state after a disable in the same cycle
     - data
     - A good entry of an enabled queue is dropped.
     - ``missing``
   * - set-up write while entries of the disabled queue are in the slice
     - data
     - An old entry for slot 0 with phase 1 is accepted into the new queue, and the new entry for slot 0 is dropped.
     - ``reorder`` (reconfiguration with entries in flight)
   * - doorbell head taken from the expected slot before the entry
     - data
     - The first accepted entry raises a doorbell whose head is one slot short.
     - ``doorbell``
   * - entry queue of one place
     - ownership
     - Two beats with two entries arrive back to back and the queue overflows.
     - ``workload``

Decisions
---------

The models had to fix the following, which the specification and the interface document did not state.

* Clear handshake. After a register reset the register side raises a request of its own that performs no access, with the next toggle tag. It discards whatever acknowledge answers it. An acknowledge whose tag differs from the request's is retired by lowering the request until the acknowledge falls, and then raising the same request again. A normal request follows the same rule.
* A register access in flight across a core reset. An access that the core side has already acknowledged when the reset reaches it keeps its acknowledge until its request falls, completes with the response from before the reset and is not performed again, so the reset undoes an acknowledged write. An access not yet acknowledged then is performed on the reset state after the reset. Software cannot tell the two apart, so it must repeat a write after the reset if it needs it (a set-up write in particular). The register side takes no new request while it still sees an acknowledge. The message model still returns the core side to idle at a core reset, which lets an acknowledged access be performed again, and its register side retires such an acknowledge by its tag. The standing acknowledge is therefore checked by the bench's ``resets`` run and not by the model.
* The doorbell head and the count. A doorbell is requested when the accepted count plus one is at least the threshold, so that a threshold lowered below the count rings on the next entry. A doorbell taken in the same cycle as a newer request sends the older head, and the flag stays set with the newer head.
* A ``QCFG`` write in the same cycle as an accepted entry of its queue changes only its own fields, and the check's update of slot, phase, count and doorbell is kept. The rule that a set-up loses the check's update never applies, because a set-up needs a disabled queue, whose entry is dropped.
* A set-up write relies on the entries of the disabled queue having left the slice. The register port's access time guarantees that.
* A bank conflict stalls the check only after an accepted entry, because a dropped entry makes no lookup.
* The host reuses a stream position only after its completion has retired, so at most 16 commands of a stream are in flight.
