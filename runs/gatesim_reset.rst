Gate-level simulation from random starts
========================================

The partition's gatesim check runs the top-level testbench with the synthesized ``iocb_tag`` in place of its RTL, from three random starts and from all ones. Every run from the seed-2 and all-ones starts stopped at time 0, and the power run also failed from seed 1:

.. code-block:: text

   [0] %Error: iocb_rbuf.sv:592: Assertion failed in iocb_tb.dut.u_rbuf: 'assert' failed.
   [0] %Error: iocb_tracker_engine.sv:435: Assertion failed in iocb_tb.dut.u_tracker.u_engine: 'assert' failed.
   ERROR at 463.136 ns, cycle 509: tag fill txnid a3 reused while outstanding

The netlist was not the cause. The RTL testbench, built by ``scripts/bench.sh`` and run with ``+verilator+rand+reset+2`` (seeds 1 to 3) and ``+verilator+rand+reset+1``, failed in the same runs and in the same way. The bench and coverage checks run from a start of zeros, so these starts had not been tried on the RTL before.

Assertions before reset
-----------------------

The read buffer's two assertions and the tracker engine's assertion are immediate assertions in ``always_comb``, guarded by the module's ``rst_n``. That input is ``rst_n_clk``, the last stage of the reset synchronizer, which has no reset of its own and starts at a random value. It reads 1 for up to three cycles while the pin is already low, so the assertions judged the random start state at time 0. Each of the two modules now has a ``reset_seen`` flag, declared 0 and set by the first clock edge with ``rst_n`` low, and the assertions are judged only once it is set. Synthesis ignores assertions, so the flag has no load and is removed. A synthesis of ``iocb_rbuf`` and of ``iocb_tracker_engine`` alone, before and after the change, gives the same count of cells of every type.

To show that the guarded assertions still judge after reset, a copy of the RTL with the read buffer's result assertion reduced to ``!result_pop`` was run. It fired at 869 ns in the workload run from zeros and from the seed-2 start, and at 3,136 ns in the power run from all ones. The tracker engine's assertion, reduced the same way in that copy, was not reached first, so its guard was not seen to fire.

Test mode before the tag domain is clocked
------------------------------------------

The power run raised ``test_mode``, which holds the clamps open, before the tag clock had ever run. The partition's flops still held their start state, and it reached the link through the open clamps as tag fills and write data with undefined TXNIDs. The run now writes ``TAG_CTRL`` with the clock on and reset held, and waits 16 cycles, before it raises ``test_mode``. The test still sets ``TAG_ENABLE`` while the clamps are closed and checks that ``TAGGING`` stays 0. Only the testbench changed.

Results
-------

============================================== ===================== =====================
Run                                            Before                After
============================================== ===================== =====================
RTL testbench, 11 tests from 4 random starts   21 of 44 pass         44 of 44 pass
gatesim, synthesized ``iocb_tag``, 11 items    0 of 11 pass          11 of 11 pass
bench and coverage of both levels (zeros)      pass                  pass
============================================== ===================== =====================

After the change, lines and branches reach 99.7% and 99.7% in the partition's coverage check and 99.6% and 99.1% in the top's. The gatesim items of the final netlist were not run, because this check had no layout of the current RTL, and its ``final/build`` item fails for want of the database. No synthesized logic changed at either level, so no level needs a new layout for this fix.
