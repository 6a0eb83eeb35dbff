Register reads across a core reset
==================================

The interface lets a read whose acknowledge has risen when a core reset begins return either the response from before the reset or that of the read repeated on the reset state. It also said that the two could mix bit by bit, a case found by reading ``cqe_cfg_bridge`` and never simulated. The ``resets`` run of the top testbench now ends with a sweep that tests it, on the RTL of commit 4adda30.

Test
----

Each step writes a known value to the register, raises a read of it, and pulls ``core_rst_n`` low a set number of ``core_clk`` cycles after ``cfg_req`` rises. It then reads ``ID``, which a stale response would not match. The read must return the written value or the reset value 0, without ``cfg_error``. The registers are ``WINDOW_HI`` (0x0014, written with all ones, answered by the bridge itself) and ``QCFG`` of local queue 3 of slice 7 (0xB830, written with 0x1FFEFF01, answered by the slice). Each is swept with resets of 4, 6 and 16 cycles, from ``cfg_req`` rising to ``cfg_ack`` falling. The points from which the reset reaches the bridge during the core side's acknowledge and its crossing are one cycle apart, and the others four apart.

A read is classed by where ``cfg_ack`` rose against the pin's fall. Within five cycles, the reset had not yet reached the bridge. From six to eighteen cycles (five plus three ``reg_clk`` cycles), the register side took the core side's acknowledge from before the reset, which the reset may have cut to one cycle. Later than that, it took the acknowledge of the read repeated after the reset.

Two changes to the testbench's monitors came with it. The model's reset now also follows a pin pulse of the four cycles that the interface allows, which rises again before the reset arrives. The check that ``cfg_ack`` does not rise during a core reset judged each rise one ``reg_clk`` cycle late, against the window of the edge that sampled it, and so failed on rises that came before the reset reached the bridge. It now judges the edge that raised ``cfg_ack``.

Results
-------

With the error limit raised, so that the run goes on past the first failure, all 137 reads returned a whole response::

   [cycle 20741] read of 0014, core_rst_n low 12 cycles after cfg_req for 4
   [cycle 20788]   00000000, cfg_ack 11 cycles after the pin fell, first acknowledge, data of the repeated read
   [cycle 22609] 0014, 4-cycle reset: 8 acknowledged before it arrived; first acknowledge 5 with the value and 4 with the repeat's data; after it 0 with the value and 6 with the reset value

========  =====  ===========  ======================  ==========================  ====================  ===================
register  reset  reads        before the reset        first acknowledge, value    first acknowledge,    after the reset,
                              reached the bridge      from before the reset       repeat's data         reset value
========  =====  ===========  ======================  ==========================  ====================  ===================
0x0014    4      23           8                       5                           4                     6
0xB830    4      23           8                       7                           0                     8
0x0014    6      23           9                       8                           1                     5
0xB830    6      23           8                       7                           0                     8
0x0014    16     22           4                       8                           0                     10
0xB830    16     23           8                       8                           0                     7
========  =====  ===========  ======================  ==========================  ====================  ===================

No read returned the value from before the reset on a later acknowledge. Every ``ID`` read after a reset, and the reads and writes at the end of the sweep, returned their own values, and the snoop credits came back.

Mixed responses
---------------

The five reads of ``WINDOW_HI`` that took the repeat's data on the first acknowledge are the case in the interface. A copy of the bench that also recorded the edge on which the bridge's echo registers were loaded gave the time from that load to the ``reg_clk`` edge that took the response:

=================  =====  ==========
point              reset  gap (ns)
=================  =====  ==========
cfg_req + 8        4      0.471
cfg_req + 10       4      1.885
cfg_req + 11       4      1.063
cfg_req + 12       4      0.009
cfg_req + 10       6      0.403
=================  =====  ==========

The constraints allow the crossing from the echo registers to the response register 941 ps (``set_max_delay`` from ``core_clk`` to ``reg_clk``), so in the three cases under 941 ps bits with a long path can be taken old and bits with a short one new. Simulation has no delays and takes every bit of the response on the same side of the load, so it can show a whole response only. The slice register's repeat takes longer than the top register's, and none of its reads took the repeat's data on the first acknowledge.

To see that the check catches a mix, a scratch copy of ``cqe_cfg_bridge`` took the low 16 bits of ``cfg_rdata`` from a copy of ``echo_rdata`` one ``reg_clk`` cycle older. A read that no reset meets is unchanged by that, since the echo registers hold for two ``reg_clk`` cycles before the response is taken, and the ``registers`` run passed on it. The ``resets`` run failed at the first read of the case::

   BENCH FAIL: read of 0014, core_rst_n low 8 cycles after cfg_req for 4: 0000ffff with cfg_error 0, cfg_ack 11 cycles after the pin fell; neither the value ffffffff nor the reset value 0 (core cycle 20227)

``cfg_ack`` during the reset
----------------------------

In 33 of the 137 reads, ``cfg_ack`` rose 6 to 13 cycles after the pin fell, when the core domain was already in reset. The interface has ``cfg_ack`` low during a core reset. Each was a read whose core-side acknowledge rose up to three ``reg_clk`` cycles before the reset reached the bridge, so that the acknowledge had already entered the register side's synchronizer. The register side has no view of the core reset except through that acknowledge, so it completes the access with the value from before the reset:

=================  =====  ===============================
register           reset  points (cycles after cfg_req)
=================  =====  ===============================
0x0014             4      15 to 17
0xB830             4      14 to 17
0x0014, 0xB830     6      13 to 17
0x0014, 0xB830     16     10 to 17
=================  =====  ===============================

The ``resets`` run therefore fails at its first such read, which ``signoff run signoff/moire_cqe.toml --only bench`` reports as::

   fail run/test=resets: BENCH FAIL: cfg_ack rose during core reset (core cycle 21187), after: [cycle 21157] read of 0014, core_rst_n low 15 cycles after cfg_req for 4

Before that read, 12 reads of the sweep have passed, four of them with the repeat's data on the first acknowledge. The run is listed in ``signoff/pending``. The RTL is unchanged. Either the bridge holds the acknowledge back on the register side until a core reset has been seen there, or the interface allows the acknowledge of an access that the core side finished before the reset.

Not checked
-----------

The coverage and mutant checks of the top need every run to pass, and both stop with an error while the ``resets`` run fails. They have not run on this testbench. Neither has the gate-level check, for which the worktree has no netlist. The gap figures come from a scratch copy of the bench that reads the bridge's registers, which the bench itself must not do. A mix on silicon would depend on the routed paths of the crossing, and no timing of those paths was examined. The sweep takes 6.4 s of simulation when it runs to its end, against 3.9 s for the ``resets`` run before it, and 3.5 s as committed, since the run stops at the first failure.

Fix
---

Both findings come from the core side dropping its acknowledge at the reset while the request was still high. It then performed the access again once the reset ended and reloaded the echo registers, while the register side could still take them on the old acknowledge. The bridge now leaves an acknowledged access standing through a core reset: ``core_state`` and ``acknowledge_level`` keep ``CORE_ACK`` until the request falls, and only then take their reset values (``rtl/cqe_cfg_bridge.sv``, an RTL change after the freeze with this record as its reason). Such an access is not performed again, and its response is the one from before the reset.

``cfg_ack`` can still rise for it after the reset has reached the core domain, since the acknowledge may already be in the register side's synchronizer. The interface now allows that for up to three ``reg_clk`` cycles from the reset's arrival (``ACK_SETTLE_REG_EDGES`` in the testbench), and has ``cfg_ack`` low from then until the reset ends. The check of the ``resets`` run follows that rule.

The mix itself cannot show in a simulation without delays, so the bridge also holds an assertion that the echo registers load only while the register side sees no acknowledge (``finish`` never high with ``acknowledge_seen``). ``signoff run signoff/moire_cqe.toml -j 4 --only bench`` gave:

=================================================  ========================================================
bridge                                             ``resets`` run
=================================================  ========================================================
as at commit 4adda30, with the assertion added     fails: ``cqe_cfg_bridge.sv:411: Assertion failed``
with the standing acknowledge                      passes, 16 of 16 items of the bench (104 s)
=================================================  ========================================================

On the fixed bridge, ``signoff run signoff/moire_cqe.toml -j 4 --only coverage,mutants`` passed: 100% of lines and 99.1% of branches, and 100% of the mutants over all modules and in control logic (712 s for the mutants). Gate-level simulation and the routed timing of the crossing were not run on it.
