Code coverage
=============

The sign-off tool's coverage check (``signoff run signoff/NAME.toml --only coverage``) runs the twelve bench runs with line coverage and asks that all of them together reach 90% of the RTL's lines and of its branches at each level. The slice is measured at ``dut.u_slice_0`` inside the top bench, and at the top every module's instances count as one. Both levels passed the bar on the bench of commit ff59e3c before any change, so the work was to explain what stayed uncovered, reach what an input can reach, and exclude only what no input can reach.

The first runs left these places uncovered at both levels: the sixth place of the entry queue (``cqe_entry_queue``, the ``g_last`` block) and the saturation of the three slice error counters (``cqe_slice_cfg``, the ``else`` arms at ``err_slot``, ``err_queue`` and ``err_seq``). The top also missed four points in ``cqe_cfg_bridge``:

.. code-block:: text

   rtl/cqe_cfg_bridge.sv:163  cqe_cfg_bridge  else  if (!acknowledge_seen) begin
   rtl/cqe_cfg_bridge.sv:173  cqe_cfg_bridge  if    if (acknowledge_seen && !tag_match) begin
   rtl/cqe_cfg_bridge.sv:209  cqe_cfg_bridge  case  default: begin
   rtl/cqe_cfg_bridge.sv:384  cqe_cfg_bridge  case  default: begin

Register resets in the bridge
-----------------------------

Lines 163 and 173 are the clear handshake that follows a register reset. Line 163 waits while the core side still holds the acknowledge of the access that the reset cut off, and line 173 retires an acknowledge with the wrong tag that arrives during the clear. Neither happens at the normal core clock, because the core side answers and drops its acknowledge well inside a four-cycle register reset. The ``resets`` run now ends its 100 MHz core clock phase with eight more steps. The even steps raise a read and reset the register side four to seven ``reg_clk`` cycles later, when the core side has acknowledged the read and has not yet seen the request fall. The odd steps reset the register side, raise a slice read, and reset it again 30 to 42 cycles later, during that first read, whose acknowledge then carries tag 1 against the clear's tag 0. Each step is followed by a checked read, write and read of ``NTF_CFG`` 20. The phase adds about 450 core cycles.

To see that the phase can fail, the retire of line 173 was removed from a scratch copy of the bridge. The ``resets`` run then passed every earlier phase and failed in the new one with ``register read of 0150 never acknowledged``, because the register side waited for a matching acknowledge while the core side held the wrong one.

Exclusions
----------

Both exclusions are in the ``[[coverage.exclude]]`` entries of the level's configuration, with the reason below.

===============  ================================  ==============================================================================
module           text                              reason
===============  ================================  ==============================================================================
cqe_entry_queue  ``always_ff @(posedge slot_clk``  The sixth place is loaded only when a beat arrives with five beats queued and
                 ``[DEPTH-1]) begin``              none leaving in that cycle. A beat credit is back in the slice input register
                                                   five cycles after its beat leaves, so this needs five cycles in a row with no
                                                   beat leaving. After a beat leaves, the next leaves within five cycles: two
                                                   entries, each followed by at most one cycle of context write hold, and at
                                                   most one cycle of flush hold, since flush writes are many cycles apart.
cqe_cfg_bridge   ``default: begin``                Both handshake state registers are loaded only with named states, from reset
                                                   and from every arm of their case, so the default arms are never taken.
===============  ================================  ==============================================================================

The sixth place's block names its clock by the index ``DEPTH-1``, so that the text matches that block alone. The sign-off tool matches an exclusion on the source text of a point, not on its file and line: the text ``rtl/cqe_entry_queue.sv:153`` matched no point (``this exclusion matches 0 points``). Before commit a3a4ecf the block named its clock ``slot_clk[slot]``, like the block of the five shifting places, and the exclusion left that block and its branch between the input beat and the next place out of the count as well. The bound on the entry queue was also tried in a scratch copy of the ``context`` run that kept bank 1 busy with lookups, wrote 256 and then 1,024 contexts to it back to back and flushed an unused stream all the while. The slice then held five beats in the queue and one in the input register many times, but a beat always left in the same cycle, and the sixth place was never loaded.

Results
-------

========  ===========================  ===========================
level     lines                        branches
========  ===========================  ===========================
slice     98.6% (362 of 367) before    97.7% (127 of 130) before
slice     100% (361 of 361) after      97.7% (127 of 130) after
top       98.7% (887 of 899) before    97.8% (312 of 319) before
top       100% (889 of 889) after      99.1% (314 of 317) after
========  ===========================  ===========================

The coverage check took 141 s for the slice and 155 s for the top with ``-j 3``. The twelve runs took 32 s together under coverage, with ``registers`` the longest at 7.5 s. CI now runs coverage in both function steps, beside the flow. In the CI run of ff59e3c the top's function step (lock, design, bench and mutants) took 690 s, the longest step, so with about 155 s of coverage it should end after about 14 minutes. This is an estimate from these runs, because CI itself has not been run with coverage.

Not reached
-----------

The three error counters saturate at 65,535. Reaching that takes 65,535 refused entries in one slice, and the slice checks one entry per cycle, so each counter needs more than 65,000 cycles, about 15 s of simulation under coverage. That is beyond the short runs that the mutant and netlist checks repeat, so these three branches stay uncovered. They are reachable, so they are not excluded.

The sixth place of the entry queue shows that the beat credit loop never fills the queue that ``BEAT_CREDITS`` sizes. The slice holds at most six beats, one in the input register and five in the queue, so one place of the queue serves nothing. This is the same kind of finding as the context write buffer entry that four credits never reach (see the mutant record). The RTL was not changed.

Sixth place excluded alone
--------------------------

With the exclusion matching only the sixth place, both levels meet the bars with every other place counted. The figures are from ``signoff run signoff/cqe_slice.toml --only lock,design,bench,coverage,mutants`` and the same for ``signoff/moire_cqe.toml``, on commit a3a4ecf. The row without any exclusion of the entry queue is a coverage run (``--only design,coverage``) of the slice RTL of commit a1ed37a, which differs only in that block's clock index, with the entry queue's exclusion taken out of a scratch copy of the configuration.

========  ==================================  ======================
level     lines                               branches
========  ==================================  ======================
slice     98.7% (389 of 394), no exclusion    97.7% (130 of 133)
slice     100% (389 of 389)                   97.7% (130 of 133)
top       100% (943 of 943)                   99.1% (333 of 336)
========  ==================================  ======================

The exclusion matches one point at each level, and the bridge's matches two at the top. The points not reached are the saturation branches of the three slice error counters (see Not reached).

