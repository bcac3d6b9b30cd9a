Testbench on the first integrated RTL
=====================================

The testbench ran on the integrated RTL of both levels with Verilator, ten runs at a clk period of 0.909 ns and a downstream round trip of 32 cycles. The runs that fail stay in the list and are open items in the sign-off's pending list.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - What the bench saw
   * - ``workload``
     - pass
     - reads 488.7 and full-line writes 97.6 lines per kcycle, missing write stream 107.3, tagged partial writes 386.3
   * - ``same_line``, ``tag_order``, ``snoops``, ``bist``
     - pass
     -
   * - ``power``, ``cache``, ``errors``
     - fail
     - with tagging on, a read returns allocation tags older than the newest committed ones, for example ``got resp 0 user 88 ..., newest line gives resp 0 user 44``
   * - ``resets``
     - fail
     - the same stale read tags after a reset in mid-traffic
   * - ``random``
     - fail
     - ``SnpResp for line 0020002b00, which the bridge owns for a partial write (expected SnpRespData)``, then write-back data sent after the snoop took the line

The write rate of 97.6 lines per kcycle misses the goal of 500. The workload run passes because the bench reports the figure and the goal is judged by the sign-off's goals check, which runs with the whole sign-off.
