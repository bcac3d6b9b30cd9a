IOCB interface
==============

The IOCB connects the I/O fabric's AXI4 master to the coherent interconnect. You see it at five interfaces: the AXI4 slave, the downstream link, the display pass-through, the register ring, and the clock, reset and test pins. This page gives what you see at each of them, fully enough to build a testbench against. The plan of the design is in the IOCB specification.

Unless a section says otherwise, every signal is sampled on the rising edge of ``clk`` and every handshake is a valid/ready pair that transfers when both are high. Addresses are byte addresses of 40 bits. A line is 64 bytes, a beat 32 bytes, a granule 16 bytes, and a tag line is the 64-bit tag word of an aligned 256-byte block.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``
     - in
     - Clock of every functional register except the ring node, 0.909 ns
   * - ``ring_clk``
     - in
     - Clock of the ring node, 5 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - Reset of the ``clk`` domain, asserted low, asynchronous at the pin
   * - ``ring_rst_n``
     - in
     - Reset of the ``ring_clk`` domain, asserted low, asynchronous at the pin
   * - ``scan_en``
     - in
     - Scan shift enable, 0 in functional operation
   * - ``test_mode``
     - in
     - Test mode, 0 in functional operation; keeps the clamps open
   * - ``scan_in[12:0]``, ``scan_out[12:0]``
     - in, out
     - Scan chains: 8 on ``clk`` and 1 on ``ring_clk`` in the always-on domain, 4 in the tag domain (bits 12 to 9)

Both clocks must run while their reset is asserted, because every register has a synchronous reset taken from a reset synchronizer of three stages. The minimum lengths are as follows.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n``
     - 48 cycles of ``clk`` and 8 cycles of ``ring_clk``, whichever is longer
     - Every ``clk`` register, the tag power controls included, and the ``ring_clk`` side of the register handshake
   * - ``ring_rst_n``
     - 4 cycles of ``ring_clk`` and 8 cycles of ``clk``, whichever is longer
     - The ring node, the ``ring_clk`` side of the register handshake and the ``clk`` side of the same handshake
   * - Tag reset (``TAG_CTRL.TAG_RESET``)
     - 16 cycles of ``clk`` with ``TAG_CTRL.TAG_CLOCK_ON`` set
     - Every register of the tag domain

A reset of one domain alone does the following.

- ``rst_n`` alone returns the bridge to its state after power-up: tagging disabled, clamps closed, tag clock stopped, tag reset held, no transaction in flight and no link credit held or granted. Transactions in flight are dropped without a response, so the AXI master and the interconnect must be reset with it. The ring node keeps forwarding packets. A register access in flight is dropped without a response, unless its response leaves the ring node within eight rising edges of ``ring_clk`` after ``rst_n`` falls, which is the time the reset takes to reach the ring side of the handshake.
- ``ring_rst_n`` alone resets the ring node and drops a register access in flight, without a response. Every ``clk`` register keeps its value, so tagging and traffic go on unchanged.

No port accepts a transfer while the logic behind it is in reset. The internal reset follows ``rst_n`` through three register stages, and the port signals are driven from registers, so the ports are quiet from the fourth rising edge of ``clk`` with ``rst_n`` low. From then through the fourth rising edge of ``clk`` after ``rst_n`` rises, ``axi_awready``, ``axi_wready`` and ``axi_arready`` are low, ``axi_bvalid``, ``axi_rvalid`` and every ``chi_*_flitv`` are low, and no ``chi_*_lcrdv`` is pulsed, so the first transfer on a ``clk`` port can be accepted on the fifth edge after the release. ``ring_in_ready`` and ``ring_out_valid`` are low from the fourth rising edge of ``ring_clk`` with ``ring_rst_n`` low until the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises, so the first ring transfer can be accepted on the fourth edge after the release.

A register request to this node that arrives while ``rst_n`` is low waits in the ring node and is answered after the release. The packets behind it are forwarded meanwhile.

AXI4 slave
----------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``axi_awid``, ``axi_arid``, ``axi_bid``, ``axi_rid``
     - 8
     - Transaction ID
   * - ``axi_awaddr``, ``axi_araddr``
     - 40
     - Byte address of the first beat
   * - ``axi_awlen``, ``axi_arlen``
     - 8
     - Beats less one
   * - ``axi_awsize``, ``axi_arsize``
     - 3
     - Beat size; 5 (32 bytes) is the only size served
   * - ``axi_awburst``, ``axi_arburst``
     - 2
     - Burst type; INCR (1) is the only type served
   * - ``axi_awuser``
     - 6
     - Bits 3 to 0 device tag, bit 4 check request, bit 5 tag update request
   * - ``axi_aruser``
     - 5
     - Bits 3 to 0 device tag, bit 4 check request
   * - ``axi_wdata``, ``axi_rdata``
     - 256
     - Data; byte *n* of the beat is at bits 8n+7 to 8n
   * - ``axi_wstrb``
     - 32
     - Byte strobes
   * - ``axi_wuser``
     - 8
     - Allocation tags of the beat's two granules: bits 3 to 0 for bytes 0 to 15, bits 7 to 4 for bytes 16 to 31
   * - ``axi_ruser``
     - 8
     - Allocation tags of the beat's two granules, in the same order
   * - ``axi_bresp``, ``axi_rresp``
     - 2
     - OKAY (0) or SLVERR (2)

Bursts
~~~~~~

A burst is served when it is INCR, its size is 5, its address is aligned to 32 bytes, it has at most 16 beats, and it does not cross a 4 KB boundary. The bridge splits a served burst into lines. A line holds the one or two beats of the burst that fall in one aligned 64-byte block.

Any other burst is an error burst and makes no downstream access. A read error burst returns ``axi_arlen`` + 1 beats with ``axi_rresp`` SLVERR and ``axi_rdata`` and ``axi_ruser`` zero. A write error burst accepts and drops its W beats and returns SLVERR on B.

Responses come back in the order in which their address was accepted, across all IDs: R beats in AR order and B responses in AW order. ``axi_rlast`` marks the last beat of each burst. ``axi_wlast`` is not checked; the bridge counts ``axi_awlen`` + 1 beats. W beats may arrive before or after their AW, and the bridge accepts W beats only for bursts whose AW it has accepted.

Tagging
~~~~~~~

Tagging is enabled and disabled by software through ``TAG_CTRL``. The state in force when a line is taken from its burst decides how that line is served, so that lines in flight when tagging is disabled still finish as tagged lines.

With tagging enabled, reads work as follows.

- ``axi_ruser`` carries the allocation tags of each beat's granules.
- With the check request set, each granule's allocation tag is compared with the device tag. A beat with a granule that differs returns SLVERR with ``axi_rdata`` zero. Other beats of the burst are unaffected.

With tagging enabled, writes work as follows.

- With the check request set, the device tag is compared with the allocation tag of every granule of the line that has at least one strobe set. If any differs, the line is dropped: neither its data nor its tags change, and the burst's B response is SLVERR. Other lines of the burst are written.
- With the tag update request set, the allocation tag of every granule of every beat of the burst becomes the tag that ``axi_wuser`` gives for it, whatever the strobes. A beat with no strobe set therefore stores tags alone. When a check fails, the line's tags do not change either.
- The data and the tags of a line become visible together.

With tagging disabled, check and update requests are ignored, ``axi_ruser`` is zero, and every response is OKAY unless the burst is an error burst.

Ordering where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two writes to one line, in AW order
     - Applied in AW order, data and tags alike, whatever their IDs and however close together
   * - A write, then a read of the same line issued after the write's B response
     - The read returns the written data and tags
   * - A read and a write of the same line both in flight
     - The order is free: the read returns the line as it was before or after the write, per line
   * - A tag update, then a checked access issued after its B response
     - The access is checked against the new tags
   * - A write whose check fails, and any later access
     - As if the write had not been issued
   * - Writes from different IDs to different lines
     - Independent; B responses still return in AW order

Downstream link
---------------

The link has six channels, each with a flit, a flit valid and a link credit signal. A sender may send one flit for each credit that it holds, and the receiver returns a credit by a one-cycle pulse of ``*_lcrdv``. The home grants the bridge at most 15 credits on each of TXREQ, TXRSP and TXDAT. The bridge grants the home 15 credits on RXDAT, 8 on RXRSP and 4 on RXSNP after reset, and returns each as it consumes the flit.

Flit formats
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Flit
     - Width
     - Fields, from bit 0 up
   * - Request (TXREQ)
     - 52
     - opcode 4, txnid 8, address 40
   * - Response (TXRSP, RXRSP)
     - 14
     - opcode 4, txnid 8, state 2
   * - Snoop (RXSNP)
     - 52
     - opcode 4, txnid 8, address 40
   * - Data (TXDAT, RXDAT)
     - 311
     - opcode 4, txnid 8, data ID 1, state 2, data 256, byte enable 32, tag 8

The state field encodes I as 0, SC as 1, UC as 2 and UD as 3. The home grants SC to ReadTagShared and UC to ReadTagUnique. The bridge sends I in every response and data flit, and does not read the state of CompData for a data line.

Data-line addresses are aligned to 64 bytes and tag-line addresses to 256 bytes. The data ID is the beat of the line. The tag field of a data beat holds the allocation tags of its two granules in the order of ``axi_ruser``. On a tag-line data beat, bits 63 to 0 of the data hold the tag word, with the tag of granule *g* of the block at bits 4g+3 to 4g.

.. list-table::
   :header-rows: 1

   * - Channel
     - Opcode
     - Name
     - Meaning
   * - TXREQ
     - 1
     - ReadOnce
     - Read a data line, no ownership kept
   * - TXREQ
     - 2
     - ReadUnique
     - Read a data line and take ownership
   * - TXREQ
     - 3
     - WriteUniqueFull
     - Write a whole data line
   * - TXREQ
     - 4
     - WriteUniquePtl
     - Write the bytes of a data line that the byte enables select
   * - TXREQ
     - 5
     - WriteBackFull
     - Write back an owned data line
   * - TXREQ
     - 6
     - ReadTagShared
     - Read a tag line, shared
   * - TXREQ
     - 7
     - ReadTagUnique
     - Read a tag line and take ownership
   * - TXREQ
     - 8
     - WriteBackTag
     - Write back a dirty tag line
   * - RXRSP
     - 1
     - CompDBIDResp
     - A write may send its data
   * - TXRSP
     - 2
     - SnpResp
     - The snooped line is not held, state I
   * - RXSNP
     - 1
     - SnpUnique
     - Give up a data line
   * - RXSNP
     - 2
     - SnpTagUnique
     - Give up a tag line
   * - RXDAT
     - 1
     - CompData
     - Read data, with the state granted
   * - TXDAT
     - 2
     - NonCopyBackWrData
     - Data of WriteUniqueFull and WriteUniquePtl
   * - TXDAT
     - 3
     - CopyBackWrData
     - Data of WriteBackFull and WriteBackTag
   * - TXDAT
     - 4
     - SnpRespData
     - Snoop response with the held line's data, state I
   * - TXDAT
     - 5
     - WriteDataCancel
     - Data of a WriteBackFull or WriteBackTag whose line was lost to a snoop, byte enables zero

Transaction IDs
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Range
     - Used by
   * - 0x00 to 0x3F
     - ReadOnce and ReadUnique, one ID per read-buffer slot
   * - 0x40 to 0x7F
     - WriteUniqueFull and WriteUniquePtl, one ID per tracker entry
   * - 0x80 to 0x9F
     - WriteBackFull, one ID per write-back queue entry
   * - 0xA0 to 0xA7
     - ReadTagShared and ReadTagUnique, one ID per fill-table entry
   * - 0xA8 to 0xAF
     - WriteBackTag

A snoop response carries the snoop's own txnid.

Transactions
~~~~~~~~~~~~

- A read sends ReadOnce. The home returns two CompData beats, data ID 0 then 1, on consecutive cycles, each with the current allocation tags of its granules.
- A full-line write sends WriteUniqueFull and, after CompDBIDResp, two NonCopyBackWrData beats with every byte enable set. A partial write with tagging disabled does the same with WriteUniquePtl and the strobes as byte enables. The tag field of write data is zero and never updates tags.
- A partial write with tagging enabled sends ReadUnique, which returns the line with ownership. The bridge then sends WriteBackFull and, after CompDBIDResp, two CopyBackWrData beats of the merged line with every byte enable set.
- A tag fill sends ReadTagShared for a check alone or ReadTagUnique for a tag update, and the home returns one CompData beat. A dirty tag line leaves by WriteBackTag and, after CompDBIDResp, one CopyBackWrData beat with byte enables 0x000000FF. If a snoop took the line while the WriteBackTag waited for its grant, that beat is WriteDataCancel with byte enables zero. Clean tag lines are dropped without a message.

The home must meet the following rules.

- The two beats of a data line come in order on consecutive cycles.
- After a ReadUnique, ReadTagShared or ReadTagUnique of the bridge, the home sends no snoop for that line from the request until the cycle after its last data beat.
- After the home sends CompDBIDResp for a WriteBackFull or a WriteBackTag, it sends no snoop for that line until it has received the write-back's data.
- Tags change at the home only through WriteBackTag. The tag field of CompData carries the tags as the home holds them.
- The home serves the requests of one data line in the order in which they arrive on TXREQ. A ReadOnce that arrives after a write request of its line returns data that contains that write.
- The home fills the tag field of CompData only from a tag line that no snoop or write-back of it is changing, that is, not from a SnpTagUnique until its response has arrived, and not from a WriteBackTag until its data has arrived.

Snoops
~~~~~~

The bridge answers every snoop, gives up the line, and never makes a snoop wait for a response of the home.

.. list-table::
   :header-rows: 1

   * - Snoop
     - Bridge holds
     - Response
   * - SnpUnique
     - Nothing of the line
     - SnpResp
   * - SnpUnique
     - The line owned by a partial write that waits for its write-back grant
     - SnpRespData, two beats of the line as fetched, before the merge. When CompDBIDResp for the write-back comes, the bridge sends two WriteDataCancel beats, fetches the line again with ReadUnique and repeats the write-back, so both writes survive.
   * - SnpTagUnique
     - The tag line clean, or nothing of it
     - SnpResp
   * - SnpTagUnique
     - The tag line dirty
     - SnpRespData, one beat with the tag word. If the line's WriteBackTag still waits for its grant, its data becomes one WriteDataCancel beat.
   * - SnpTagUnique
     - Any, with the clamps closed or the tag domain not yet enabled after a restore
     - SnpResp from the always-on responder

A tag line that pending writes still have to update stays reserved in its way after a snoop takes it. A write that then commits its tags fetches the line again with ReadTagUnique first.

While the bridge holds a dirty tag line, CompData of a read in its block carries the home's older tags, and the read takes its tags from the bridge's word. When that word leaves in SnpRespData or in WriteBackTag data before the read's tag lookup, the home may still have served the read from its older copy. The read then takes its tags from the word that left. A read is ordered before a write of the same line that the bridge sends after it, so the bridge holds such a write request until the read's tag lookup has returned.

Display pass-through
--------------------

``disp_out`` equals ``disp_in`` two ``clk`` cycles earlier, in every cycle, whatever the state of either reset. The bus has no handshake and no reset, so a beat is never refused or dropped.

Register ring
-------------

The ring carries 46-bit packets under a valid/ready handshake on ``ring_clk``. The packet holds, from bit 0 up, 32 bits of data, 8 bits of register address, 4 bits of node number and 2 bits of kind: 0 read request, 1 write request, 2 read response, 3 write response. A request whose node number equals ``ring_in_node`` is taken by the bridge, which returns one response packet with the same node number and address, and with the read data or the written data. Every other packet is forwarded unchanged and in order. ``ring_in_node`` must be static.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - read
     - 0x10CB0001
   * - 0x01
     - ``TAG_CTRL``
     - read, write
     - bit 0 TAG_CLOCK_ON, bit 1 TAG_RESET, bit 2 CLAMP_OPEN, bit 3 TAG_ENABLE; reset value 0x2
   * - 0x02
     - ``TAG_STATUS``
     - read
     - bit 0 CLAMPS_CLOSED, bit 1 DIR_INIT_DONE, bit 2 TAG_IDLE, bit 3 FLUSH_BUSY, bit 4 TAGGING, bit 5 SNOOP_ALWAYS_ON. TAG_IDLE is 1 while no line in flight, tag-line snoop or tag transaction needs the tag domain. TAGGING reads 0 as soon as TAG_ENABLE is cleared
   * - 0x03
     - ``BIST_CTRL``
     - read, write
     - bits 10 to 0 memory select, bit 16 START (reads 0). A START written while BUSY reads 1 is ignored, and the run goes on with the memories that it started with
   * - 0x04
     - ``BIST_STATUS``
     - read
     - bits 10 to 0 fail per memory, bit 16 BUSY, bit 17 DONE. The fail flags are those of the memories that the last run selected, and 0 for the others
   * - 0x05
     - ``READ_LINES``
     - read, write clears
     - Lines taken from read bursts. An error read burst counts one line for every two beats or fewer
   * - 0x06
     - ``WRITE_LINES``
     - read, write clears
     - Lines taken from write bursts. Error write bursts are not counted
   * - 0x07
     - ``CHECK_FAILS``
     - read, write clears
     - Lines with a failed tag check

Every register is a ``clk`` register reset by ``rst_n`` alone. The ring node reaches them through a handshake that either reset clears on both sides, and it serves the requests to this node one at a time, in the order in which they arrive. Reads of other addresses return zero and writes to them are ignored. Bits that the table does not list read 0 and ignore writes.

BIST memory numbers are 0 to 3 the tag ways, 4 the tag directory, 5 and 6 the write buffer's beat 0 and beat 1, 7 the write-buffer mask, 8 and 9 the read buffer's beat 0 and beat 1, and 10 the tracker payload. A march C- runs over each selected memory in turn while traffic is stopped. Select memories 0 to 4 only with the tag domain on, clocked, out of reset and with its clamps open. A run that selects memories 0 to 4 with the clamps closed reports each of them failing. The march rewrites the tag ways and the directory, so run memories 0 to 4 only in the turn-on sequence, after DIR_INIT_DONE reads 1 and before TAG_ENABLE is set, and then repeat the tag reset (steps 1 to 4) before setting TAG_ENABLE.

Tag power sequence
~~~~~~~~~~~~~~~~~~

After ``rst_n`` the tag domain is off: TAG_CLOCK_ON 0, TAG_RESET 1, CLAMP_OPEN 0 and TAG_ENABLE 0, and tag-line snoops go to the always-on responder. To turn tagging on, you take these steps.

1. Make sure VDD_TAG is up, then set TAG_CLOCK_ON with TAG_RESET still set, and wait 16 cycles.
2. Set CLAMP_OPEN, with TAG_ENABLE still clear.
3. Clear TAG_RESET. The tag domain clears its directory, which takes 256 cycles.
4. Poll ``TAG_STATUS.DIR_INIT_DONE`` until it reads 1.
5. Set TAG_ENABLE. TAGGING reads 1 once the bridge switches tag-line snoops to the tag domain, between two snoops.

To turn tagging off, you take these steps.

1. Clear TAG_ENABLE. Lines taken from bursts from then on are untagged.
2. Clear CLAMP_OPEN. This requests the close. The bridge writes back every dirty tag line, waits until no line in flight still needs the tag domain, then closes the clamps and switches tag-line snoops to the always-on responder in the same cycle.
3. Poll ``TAG_STATUS.CLAMPS_CLOSED`` until it reads 1.
4. Clear TAG_CLOCK_ON and set TAG_RESET. The SoC may then remove VDD_TAG.

Snoops stay with the always-on responder from the close until TAG_ENABLE is next set with DIR_INIT_DONE read as 1.

Setting CLAMP_OPEN again before CLAMPS_CLOSED reads 1 withdraws the close. Once CLAMPS_CLOSED reads 1, turn the domain on again only by the whole turn-on sequence, with its tag reset.

Tag partition
-------------

The tag partition ``iocb_tag`` has 1,345 signal pins, all on its west edge. Every output leaves a register, and every input reaches at most a few gates before a register, so that both sides keep 0.364 ns of the cycle. The partition registers ``rst_n`` and the BIST controls on arrival, so the tag reset acts, and ends, one cycle after its register changes. Its tag-line request and data ports (``treq_*``, ``tdat_*``) load a new transfer only into an empty output register and carry at most one transfer every two cycles.

Every output passes a clamp in the always-on domain. The clamp drives the value below while ``TAG_STATUS.CLAMPS_CLOSED`` is 1 and ``test_mode`` is 0.

.. list-table::
   :header-rows: 1

   * - Outputs
     - Clamped to
   * - ``idle``, ``flush_done``
     - 1
   * - ``bist_fail[4:0]``
     - 1, a fail
   * - Every other output, the valids, readies, data and ``scan_out`` included
     - 0
