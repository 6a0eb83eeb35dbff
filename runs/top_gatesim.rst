Gate-level simulation of the top
================================

The sign-off tool's gate-level check runs the twelve runs of the top testbench on the top's synthesized netlist, from three random starts and from all ones. The top's netlist holds the eight slices as instances of ``cqe_slice``, and the tool simulates them as their RTL. The slices' assertions are therefore live in this check and nowhere else: the slice's own check simulates the slice netlist, from which synthesis drops the assertions, and the RTL bench starts from zeros.

The sign-off of the top of record listed this check as failing every run at an assertion of ``cqe_entry_queue`` in ``u_slice_7``, not traced. This record traces it on the frozen RTL's top netlist (commit 90315a8) with the slice views of the sixth slice run.

Failure
-------

``signoff run signoff/moire_cqe.toml --only gatesim`` on the testbench of commit 1668a9d failed all 48 simulations, each within its first four ``core_clk`` edges::

   fail synth/test=latency: fails from seed1, seed2, seed3, ones: %Error: cqe_entry_queue.sv:202: Assertion failed in moire_cqe_tb.dut.u_u_slice_7.u_entry_queue
   [0] %Error: cqe_entry_queue.sv:202: Assertion failed in moire_cqe_tb.dut.u_u_slice_1.u_entry_queue: 'assert' failed.
   [0] %Error: cqe_entry_queue.sv:202: Assertion failed in moire_cqe_tb.dut.u_u_slice_2.u_entry_queue: 'assert' failed.
   [3000] %Error: cqe_reorder.sv:304: Assertion failed in moire_cqe_tb.dut.u_u_slice_3.u_reorder: 'assert' failed.

The first line is seed 1, the next two are seeds 2 and 3, and the last is the start from all ones. The times are in ps, rounded to the whole ns, so ``[0]`` is the first edge (0.47 ns) and ``[3000]`` the fourth (3.29 ns). The slice in the pending list was simply the one that seed 1 picks.

Cause
-----

Every failure comes before the fifth ``core_clk`` edge (4.24 ns), on which the core reset reaches the slices' reset registers (specification, Clocks, modes and resets). Until then each slice's ``reset`` register holds its start value. When that value is 0, the assertions judge queue counts, masks and credit counts that nothing has cleared yet. From all ones, the top's reset synchronizers start released, so the slices run on their start state until the pin's reset arrives, and the reorder credit count fails first.

The netlist is not at fault. The RTL with the same testbench, built in Verilator as the bench check builds it, fails in the same way from random starts, in 4 of 8 seeds on the first edge (entry queue lines 201 and 202, reorder line 304), and from all ones on the fourth edge in slice 3's reorder. It passes from zeros, which is how the bench check runs it.

Fix
---

The testbench now switches the assertions off at time 0 (``$assertoff``) and on again (``$asserton``) on the edge where it sees the core reset arrive, where it also resets its reference model. Every slice's reset register is high from that edge on, so the assertions stay gated until the reset ends and then judge state that the reset has cleared. They stay on through the later resets of the ``resets`` run, where the reset register is always known. The RTL is unchanged.

To see that the assertions still act after reset, line 202 of a scratch copy of ``cqe_entry_queue`` was changed to ``assert (~input_valid)``. The ``latency`` run then failed at 2,192 ns on the first beat that reached slice 0, from zeros, from seed 1 and from all ones.

Results
-------

==============================================  ===================================  ==============================
check                                           testbench of 1668a9d                 this change
==============================================  ===================================  ==============================
top gatesim, synthesized netlist                0 of 12 runs (48 simulations fail)   12 of 12 runs (48 pass), 157 s
top gatesim, final netlist                      not run, no final netlist            not run, no final netlist
slice gatesim, synthesized and final netlists   12 of 12 synthesized, final not run  24 of 24, 328 s
RTL, ``latency``, random starts, seeds 1 to 8   4 of 8 fail                          8 of 8 pass
RTL, ``workload`` and ``resets``, seeds 1 to 8  not run                              16 of 16 pass
==============================================  ===================================  ==============================

On the changed testbench, ``signoff run signoff/moire_cqe.toml --only design,bench,coverage,mutants`` passes: bench 16 of 16, lines 100% and branches 99.088% (326 of 329), mutants 30 of 30 and 19 of 20 in control logic. The survivor is slice 7's phase select of queue 21 stuck at 1, which stays open (run record "Mutants"). The slice's check ran on its synthesized netlist and on the final netlist of the sixth slice run.

Not checked
-----------

The frozen RTL's top has been taken through global route only, so there is no final netlist to simulate, and the tool's item for it stays in ``signoff/pending``. The netlists of the top of record, built from the RTL before the freeze, were not simulated again. The random-start runs of the RTL above were made by hand, outside the sign-off tool.
