Testbench on the first integrated RTL
=====================================

The testbench ran on the integrated RTL of both levels with Verilator, eleven runs at a clk period of 0.909 ns and a downstream round trip of 32 cycles, through ``signoff run signoff/iocb.toml --only lock,design,bench``. The runs took about 7 s of simulation together. The runs that fail stay in the list and are an open item in the sign-off's pending list.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - What the bench saw
   * - ``workload``
     - pass
     - reads 488.7 and full-line writes 97.6 lines per kcycle, missing write stream 488.3 and 107.3, tagged partial writes 386.3
   * - ``same_line``, ``tag_order``, ``errors``, ``bist``
     - pass
     -
   * - ``power``, ``cache``
     - fail
     - with tagging on, a read returns allocation tags older than the newest committed ones, for example ``got resp 0 user dd ..., newest line gives ...``, sometimes after the write's B response
   * - ``resets``, ``random +seed=2``
     - fail
     - the same stale read tags in mid-traffic
   * - ``snoops``, ``random +seed=1``
     - fail
     - a SnpUnique of one owned line makes a different pending write-back send WriteDataCancel and refetch, and the snooped line's own write-back then sends CopyBackWrData: ``write-back of line 0020007a80 sends data after a snoop took the line (expected WriteDataCancel)``

The bench offers a W beat in every cycle of the throughput phase, and the bridge accepted 378 of 2,000, so the write rate is the design's. The workload run passes because the bench only reports the figures, and the goals of 500 lines per kcycle are judged by the sign-off's goals check, which runs with the whole sign-off.

The tracker reached 500 lines per kcycle for full, tagged full and tagged partial writes in its own unit bench with a 32-cycle round trip, so the loss is in the integration: the AXI slave's write path, the write buffer's read arbitration, or the tag partition's write lookups. That is not traced yet.

Second run, after the read buffer's lookup fix
----------------------------------------------

A tagged read's lookup used to go out when the read buffer took the line, about a round trip before its data. A read just behind a write to the same line then hit the cached tags before the write committed them and returned the written data with the old tags. The read buffer now sends each tagged lookup in return order once the line's first data beat has arrived (commit e97993a). The CI run on commit 56da223 then gave these results.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - What the bench saw
   * - ``workload``
     - pass
     - reads 494.2 and full-line writes 267.1 lines per kcycle, missing write stream 487.3 and 118.6, tagged partial writes 398.4
   * - ``same_line``, ``tag_order``, ``snoops``, ``errors``, ``bist``, ``random +seed=2``
     - pass
     -
   * - ``power``, ``random +seed=1``
     - fail
     - ``write-back of owned line 0020002b00 sends data opcode 5``: a write-back queue entry sends WriteDataCancel although no snoop took its line
   * - ``resets``
     - fail
     - ``SnpResp for line 0020003880, which the bridge owns for a partial write (expected SnpRespData)``
   * - ``cache``
     - fail
     - one checked read in a set-conflict stream returns tags older than the newest committed ones

The remaining write-back and snoop faults lie in the tracker's write-back queue, and the write rate of 267.1 lines per kcycle still misses the goal of 500.
