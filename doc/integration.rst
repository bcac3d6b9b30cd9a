IOCB integration notes
======================

The IOCB is the memory-tagging I/O coherency bridge between an I/O cluster's AXI4 fabric and the coherent interconnect. The SoC holds two copies, one for each I/O cluster, and each copy is the whole block described here. The block is hardened in ASAP7 at 1.1 GHz, with its tag engine in a partition on its own supply, VDD_TAG, which you may remove when software runs without tagging.

This page lists what you receive and what the block expects of the chip around it. The port behaviour is specified in the IOCB interface, and the plan of the design in the IOCB specification. None of the views below has been built yet, so every figure on this page is planned.

Views handed over
-----------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - Layout of ``iocb`` with ``iocb_tag`` merged in, M1 to M9
   * - LEF
     - Abstract of ``iocb`` with pins, supply pins on M9, and obstructions
   * - Liberty
     - Timing of ``iocb`` at the slow, fast and typical corners, one view a corner
   * - Netlist and UPF
     - Verilog netlist of both levels with the UPF that describes their domains
   * - SPEF
     - Parasitics of both levels at each corner
   * - SDC
     - Constraints of the modes ``tag_on``, ``tag_off`` and ``shift``
   * - Reports
     - Timing of each mode at each corner, and static IR drop of VDD and VDD_TAG

Every view is built by the block's Makefile from its own checkout. The SRAM macros have typical-only views, so timing that rests on them carries a 10% derate and is an estimate. ``iocb_tag`` is not a view of its own for you, since it stays inside ``iocb``.

Supplies and power intent
-------------------------

.. list-table::
   :header-rows: 1

   * - Supply
     - Domain
     - Feeds
   * - VDD
     - PD_AON, always on
     - Ports, buffers, tracker, ring node and registers, BIST, clamps and the display pass-through
   * - VDD_TAG
     - PD_TAG, switched by the SoC
     - ``u_tag``: the tag cache with its five macros, the tag check and the merge engine
   * - VSS
     - Both
     - One net, joined in metal

The block contains no power switch, and there is no retention. Both supplies are timed at the same corner, so no level shifter is needed between them. The UPF states the following intent.

.. list-table::
   :header-rows: 1

   * - Item
     - Intent
   * - Domains
     - PD_AON at the top of ``iocb``, and PD_TAG with the single element ``u_tag``
   * - Supply ports
     - VDD, VDD_TAG and VSS, with VSS shared by both domains
   * - Isolation
     - On every output of PD_TAG, in PD_AON, by clamp cells instantiated in the RTL and enabled by ``clamp_close`` gated with ``test_mode``
   * - Power states
     - Tagging on with both supplies on, and tagging off with VDD_TAG off. Scan shift and BIST of the tag memories need both supplies on.

The clamps are 431 AND2 cells that clamp to 0 and 7 OR2 cells that clamp to 1, one for each output bit of ``iocb_tag``. They stand in always-on rows in the channel along the partition's west edge. Their values are listed in the IOCB interface, section Tag partition.

VDD_TAG may be removed only after software has seen CLAMPS_CLOSED and stopped the tag clock, and it must be up before software sets TAG_CLOCK_ON. The steps are in the IOCB interface, section Tag power sequence.

Bumps
-----

Bumps stand at a 40 um pitch over the outline, alternating supply and ground. The grid's origin is chosen so that two full columns of sites lie over the tag region, the east third of the block, and those sites carry VDD_TAG in place of VDD. With the planned core of 218 by 136 um this gives five columns of four sites, 8 of them over the tag region. The flow writes the bump list as a generated file, and that file is the reference for your package.

The static drop of each supply is held to 2.4% at peak power, 3% at 1.25 times peak, with each bump fed under its pad. Of the 2.4% on VDD_TAG, 0.4% is the partition's own, so your grid's share to the bumps is not part of the block's figure.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Requirement
   * - ``clk``
     - 0.909 ns, timed at SS, 0.63 V, 100 C with 27 ps of setup and 8 ps of hold uncertainty
   * - ``ring_clk``
     - 5 ns, asynchronous to ``clk``
   * - ``rst_n``, ``ring_rst_n``
     - Asserted low, asynchronous at the pin, each synchronized inside the block
   * - ``scan_en``, ``test_mode``
     - 0 in functional operation

Both clocks must run while their reset is asserted, and each reset has the minimum length given in the IOCB interface, section Clocks, resets and test. ``rst_n`` drops transactions in flight without a response, so reset the AXI master and the interconnect's side of the link with it. ``ring_rst_n`` may be asserted alone. The display pass-through is affected by neither reset.

Port timing
-----------

The block is timed with these budgets at its ports, counted from the mean clock arrival at its registers. Each input is driven by a BUFx2 cell.

.. list-table::
   :header-rows: 1

   * - Ports
     - Side
     - Clock
     - Input and output delay
     - Load
   * - ``axi_*``
     - South
     - ``clk``
     - 365 ps
     - 4 fF
   * - ``chi_*``
     - North
     - ``clk``
     - 455 ps
     - 8 fF
   * - ``disp_in``, ``disp_out``
     - West, east
     - ``clk``
     - 455 ps at each end
     - 8 fF
   * - ``ring_*``
     - West
     - ``ring_clk``
     - 2 ns
     - 4 fF
   * - Clocks, resets, scan and test
     - West
     - Either
     - 3 ns in shift
     - 4 fF

``disp_out`` equals ``disp_in`` two ``clk`` cycles earlier. The bus passes through the block on ``clk`` without a handshake or a reset, so the display engine needs no flow control across it.

The home
--------

The interconnect's home must keep the rules listed in the IOCB interface, section Transactions. In short, it returns a data line's two beats in order on consecutive cycles, sends no snoop for a line while a read of the bridge for it waits for data, sends no snoop for a line between CompDBIDResp for a WriteBackFull and that write-back's data, and changes tags only through WriteBackTag.

Full rate also depends on the credit loops. A channel with 15 credits carries a flit every cycle only if each credit is usable again within 15 cycles of its flit. The block takes about three cycles of that loop on TXREQ and TXDAT and two on RXDAT, so the home should return a TXREQ or TXDAT credit within 12 cycles of its flit and grant all 15, and should use a returned RXDAT credit within 13 cycles. RXRSP carries one response every two cycles, so its 8 credits allow 16 cycles. The derivation is in the IOCB specification, section Throughput and sizing. A slower home lowers the rate and does not stop the bridge.

Test access
-----------

The block has 13 scan chains: 8 on ``clk`` and 1 on ``ring_clk`` in the always-on domain, and 4 in the tag domain on ``scan_in[12:9]`` and ``scan_out[12:9]``. Each chain stays within one domain and one clock. Shift runs at 100 MHz with both clocks at 10 ns, with ``test_mode`` high, which keeps the clamps open, and both supplies on.

The memories are tested by a march BIST controller started from the register ring. Select the tag memories only with the tag domain on, clocked, out of reset and with its clamps open.
