Mutants
=======

The sign-off tool's mutant check (``signoff run signoff/NAME.toml --only mutants``) draws 30 mutants over all modules and 20 more in control logic, at each level, and counts one as caught when a bench run fails or hangs. The first runs, on the bench of commit 926daf8, passed the bars at both levels (top in 431 s, slice in 183 s) but left eleven survivors. Each got a better test (commit ffbb83c); the design was not changed for any of them.

==========  =========  ==============  ==============================================================  ================================================
level       draw       caught          survivor                                                        answer
==========  =========  ==============  ==============================================================  ================================================
top         all        27 of 30        threshold bit of vector 10 stuck at 0                           every vector written with a pattern and its complement
top         all                        slice 0's flush missing from a gate enable                      two flushes in every slice
top         all                        slice 5's doorbell cancel compare, one bit stuck                queues set up again with doorbells waiting
top         control    18 of 20        ERR_SEQ of slice 4 not counting                                 a duplicate position in every slice, every counter read
top         control                    slice 1's doorbell cancel compare inverted                      as above, other queues' doorbells must still come
slice       all        26 of 30        reset value of queue 15's last slot                             QCFG and QSTATE read after reset
slice       all                        clock inverted at context write buffer entry 2                  not reached (below)
slice       all                        queue 37's phase updated by any accepted entry                  slot errors and wraps on the high queues
slice       all                        ``lookup_accept`` not reset                                     not reached (below)
slice       control    18 of 20        queue 38's doorbell cancel not clocked                          queues set up again with doorbells waiting
slice       control                    queue 28's waiting flag not reset                               not reached (below)
==========  =========  ==============  ==============================================================  ================================================

After the new tests, run on a working tree that also held RTL changes under way in other files, the top caught 30 of 30 and 20 of 20, and the slice 28 of 30 and 19 of 20.

Three survivors remain, and the reason for each is a limit of the interface, not a missing stimulus:

* ``lookup_accept`` not reset, and queue 28's waiting flag not reset: both show only after a core reset of one cycle. In a longer reset the state clears on the second reset edge, and the interface requires a reset of at least four cycles. A one-cycle reset in a scratch copy of the bench caught both, and the design without mutants passed it, but such a reset is outside the interface and is not in the bench.
* Clock inverted at entry 2 of the context write buffer: the entry is used only when a write arrives at a full buffer of four, and the four context credits allow at most three held writes when another arrives. The context run fills the buffer two deep.

Not yet rerun: the mutant check on the committed RTL of the latest gather and slice timing changes.

The last case also shows a weakness of the design: since the context write buffer is bypassed when empty, four credits never fill more than three of its four entries, so one entry's storage serves nothing. Sizing the buffer at three is open, for the slice RTL.

Second round
------------

The timing changes of the slice RTL (per-queue compares in the queue state, a new round robin in the doorbell unit) moved the draw, and the CI run of commit e279b63 reported five new survivors, all passing the bars: slice 4's cancel of queue 5's waiting doorbell, slice 7's phase select of queue 21, queue 20's doorbell head bit 5, queue 23's count select and queue 35's slot update enable. Commit ff59e3c adds an ``errors`` phase that uses every local queue once, in a slice that rotates with the queue number, at 64 slots and a threshold of 33 through a wrap, and a low queue of every slice in the doorbell set-up rounds. Each new check was seen to fail on a scratch copy of the RTL with its mutant applied by hand, and the unmutated design passes all twelve runs (37 s in all).

The slice's mutant check after that commit passes with three survivors: the two of the first round that the interface puts out of reach, and queue 23's count select stuck on at bit 6, which leaks that bit into every queue's count. It shows only when queue 23 holds a count of 64 or more while other queues of its slice take entries; no run does that yet, so it is open. The top's mutant check on ff59e3c (in CI) passes with one survivor: slice 7's phase select of queue 21 stuck on. The hand-made copy of that mutant was caught only after a 20,000-cycle wait, so the sign-off tool's mutant, which is drawn at the gate level, escapes the new phase; it is open.

Third round
-----------

The slice's reset registers (commit cf23b67) moved the draw again. On that commit the slice's mutant check caught 28 of 30 over all modules and 20 of 20 in control logic. Its two survivors were the clock inverted at entry 2 of the context write buffer, which the interface puts out of reach (above), and queue 23's count select stuck on at bit 6, which had been open since the second round. The top's check, on the bench with the first new phase below, caught all but one mutant in control logic: slice 2's group reset inverted at the state gate enable of queue 9, which leaves that queue's expected slot, phase and count at their power-up values through the reset.

Two changes to the bench answer them, and the design was not changed:

==========================================  ==================================================================
survivor                                    answer
==========================================  ==================================================================
queue 23's count select stuck on at bit 6   ``doorbell`` run: one queue of each slice (local queue 23 in slice 0, six higher in each next slice) holds 70 entries under a threshold of 100, then its neighbour takes three entries under a threshold of 33 and is read back
slice 2's queue 9 state not reset           ``registers`` run: every queue of every slice, not one in eight, reads its reset state
==========================================  ==================================================================

Each new check was seen to fail on a scratch copy of the RTL with its mutant applied by hand (the second in ``u_slice_2`` alone), and the unmutated design passes both runs::

    BENCH FAIL: doorbell queue 192 head 1 not predicted (0 requested, 0 matched) (core cycle 8139)
    BENCH FAIL: register  read 9094: 00000000, expected 00000100 (mask ffffffff) (core cycle 16456)

The ``registers`` run grows from 38 us to 58 us of simulated time. With both changes the slice's check (``signoff run signoff/cqe_slice.toml --only lock,design,bench,coverage,mutants``) catches 29 of 30 and 20 of 20, and its only survivor is the one at the context write buffer. The top's check on the same bench (``signoff run signoff/moire_cqe.toml --only lock,design,bench,coverage,mutants``) catches 30 of 30 and 20 of 20. The lock check did not apply in these runs, because the worktree that they ran in has no lock folder beside it.

Fourth round
------------

The queue state's write stage (commit 584e3af) changed the netlist, and with it the draw. On that commit the slice's check caught 29 of 30 over all modules and 19 of 20 in control logic, and the top's 30 of 30 and 19 of 20, all within the bars. The survivors:

==============================================================  ==================================================================
survivor                                                        answer
==============================================================  ==================================================================
slice: context write buffer entry 2 clock inverted              out of reach through the interface, as in the rounds above
slice: ``take_next`` of entry queue place 4 inverted            the mutant differs only when the sixth place holds a beat, which the coverage check's note on that place shows cannot happen, so no test can reach it
top: slice 0's doorbell unit reset input stuck at 0             ``doorbell`` run: after the core reset with doorbells waiting, every queue of that phase reads its reset state (``QSTATE`` 0x00000100)
==============================================================  ==================================================================

Without a reset, slice 0's doorbell unit keeps its waiting doorbells and has no credit left to send them, so the old check, which only counted doorbells sent after the reset, passed. The new check fails on that mutant and passes on the design (the mutant bench of the top's check, run by hand with ``+test=doorbell``)::

    BENCH FAIL: queue 0 reads 01000100 after the core reset, expected 00000100 (core cycle 22151)

With it the top's check (``signoff run signoff/moire_cqe.toml --only lock,design,bench,coverage,mutants``) catches 30 of 30 and 20 of 20, the new mutant in the ``doorbell`` run. The slice's check on the same bench again catches 29 of 30 and 19 of 20, with the two survivors above.

Fifth round
-----------

The mended reorder buffer (commit 321798c) changed the slice's netlist and draw. The sign-off of the slice of record caught 28 of 30 over all modules and 19 of 20 in control logic. Two survivors were new, both in the flush tracking:

==============================================================  ==================================================================
survivor                                                        answer
==============================================================  ==================================================================
slice: ``g_stream[2].stored_tail[2]`` inverted at the tail's    ``reorder`` run: every stream of slice 6 retires an odd run of 5 to
increment                                                       15 results and then takes one or two flushes, with and without a
                                                                completion credit held, in two rounds that flush at positions 9 to
                                                                15 and then 1 to 7
slice: ``g_stream[12].flush_set`` stuck at 1                    the same run
slice: context write buffer entry 2 clock inverted              out of reach through the interface, as in the rounds above
==============================================================  ==================================================================

The earlier flush tests flushed streams that had retired little, so a tail out of step with its head went unseen. With the tail's bit 2 inverted for stream 2 by hand in a scratch copy, the new run stops with the stream waiting at a flushed position::

    engine not idle after 2000 cycles ... next queue 6 stream 2 sequence 13 flushed 1

and it passes on the design. Each input bit of that increment inverted, stuck at 0 and stuck at 1, for every stream (192 copies, ``reorder`` run alone), is caught by the new run, against 16 by the old one. ``signoff run signoff/cqe_slice.toml --only design,bench,mutants`` on the bench of commit 5434e22 drew the same mutants and caught 29 of 30 and 20 of 20, the context write buffer's clock the one survivor. The top's check on commit a3a4ecf, which holds the top's mends, caught 30 of 30 and 20 of 20. The reorder run grows from 6,003 to 9,621 core cycles, and the bench's runs take about 45 s together.

Sixth round
-----------

The sign-off of the top of record (bench of commit 44312b3) drew its mutants on the mended RTL and caught 28 of 30 over all modules and 19 of 20 in control logic. All three survivors were in the slices' flush tracking, in slices other than 6, which the bench's flush-after-runs test then reached alone:

==============================================================  ==================================================================
survivor                                                        answer
==============================================================  ==================================================================
``u_slice_3`` stream 10: ``flush_set`` stuck at 1               ``reorder`` run: the first round of the flush-after-runs test in
                                                                every other slice, on its queue 20 (commit 4a19d30)
``u_slice_1`` stream 3: the update of ``stored_waiting`` on a   the same run
retire inverted
``u_slice_7`` stream 12: ``result_flush`` stuck at 1 in         ``reorder`` run: in every slice, a result two places past each
``flush_set``                                                   stream's empty head, then a flush of every stream, then the result
                                                                between (commit 5058127)
==============================================================  ==================================================================

The third survivor counts each result of its stream as a flush. Its tail stays in step with the head while results arrive in order and retire, so flushes after runs do not show it; a result ahead of an empty head puts that tail one past the head, and the flush then lands on the empty position after it. A first form of the new test held one result at each head with the slice's completion credits taken and flushed behind it; the reference model retires a result as soon as it arrives and does not model credits, so it expected the flush after the held result and the run failed on the design. That form was dropped for the one above, which needs no held credit.

``signoff run signoff/moire_cqe.toml --only design,bench,coverage,mutants -j 6`` on the bench of commit 5058127 drew the same mutants and caught 30 of 30 and 20 of 20; coverage stays at 100% of lines and 99.12% of branches. The reorder run takes 6.6 s (2.2 s before), and the bench's runs take about 58 s together at the top. The slice's sign-off uses the same bench, and ``signoff run signoff/cqe_slice.toml --only design,bench,mutants -j 6`` on the bench of commit 5058127 caught 29 of 30 and 20 of 20: the survivor is the context write buffer's clock of the rounds above, and the check set one mutant aside without a verdict (``u_context.g_bank[0].u_bank.chip_enable`` stuck at 1, ``rtl/cqe_context.sv`` line 137).
