Interface
=========

txbuf has four interfaces: the host read port on the west edge, the AXI4-Lite register port on the north edge, eight egress lanes and the pause handshake on the east edge, and the scan port on the south edge. This page gives every port and register, and what the block does wherever two requests meet on one address or resource. Sizes, clocks and the pipeline are in the specification.

Ports
-----

Clocks and resets
~~~~~~~~~~~~~~~~~

========================= ===== ===================================================================
Port                      Dir   Description
========================= ===== ===================================================================
``core_clk``              in    Core clock, 937.5 MHz from the chip PLL
``cfg_clk``               in    Configuration clock, 468.75 MHz, core divided by two, rising with core
``rx_clk``                in    Receive clock, 781.25 MHz from the receive MAC, asynchronous
``core_rst_n``            in    Core reset, active low, asynchronous
``cfg_rst_n``             in    Configuration reset, active low, asynchronous
``rx_rst_n``              in    Receive reset, active low, asynchronous
``por_n``                 in    Power-on reset, active low, asserted only together with ``core_rst_n``
========================= ===== ===================================================================

Host read port (``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================= ===== ===================================================================
Port                      Dir   Description
========================= ===== ===================================================================
``host_rd_valid``         out   Read request valid
``host_rd_ready``         in    Read request accepted when both are high at a rising edge
``host_rd_addr[63:0]``    out   Byte address of the first byte, any alignment
``host_rd_len[9:0]``      out   Length in bytes, 1 to 512
``host_rd_tag[6:0]``      out   Tag: bits 5:0 the tag number, bit 6 the epoch
``host_cpl_valid``        in    Completion beat valid
``host_cpl_ready``        out   Beat accepted when both are high at a rising edge
``host_cpl_data[511:0]``  in    One aligned 64-byte host line, byte ``i`` on bits ``8i+7:8i``
``host_cpl_tag[6:0]``     in    Tag of the request that the beat answers
``host_cpl_last``         in    Last beat of the tag
``host_cpl_err``          in    The read failed; the beat also carries ``last`` and ends the tag
========================= ===== ===================================================================

AXI4-Lite (``cfg_clk``)
~~~~~~~~~~~~~~~~~~~~~~~

The port has the usual AXI4-Lite channels with a 12-bit address and 32-bit data: ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``, ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``, ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``, ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]`` and ``axi_rresp[1:0]``. Protection signals are not used, so they have no ports.

Egress lanes (lane clock ``N``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================= ===== ===================================================================
Port                      Dir   Description
========================= ===== ===================================================================
``laneN_data[63:0]``      out   Bytes ``8N`` to ``8N+7`` of the 64-byte egress word, byte ``8N+i`` on bits ``8i+7:8i``
``laneN_ctrl[3:0]``       out   Number of valid bytes of the word in this lane, 0 to 8
``laneN_ctrl[4]``         out   Start of frame, on every lane of the frame's first word
``laneN_ctrl[5]``         out   End of frame, on every lane of the frame's last word
``laneN_ctrl[6]``         out   Abort, with end of frame: the MAC must discard the frame
``laneN_ctrl[7]``         out   Even parity over ``laneN_data``, so that data and parity hold an even number of ones
``laneN_clk``             out   Lane clock, ``core_clk`` inverted, rising in the middle of the data eye
========================= ===== ===================================================================

The data and parity of a frame sent with abort are unspecified. Valid bytes of a word are packed from byte 0, so the lanes of a frame's last word hold 8, then one partial count, then 0. Bytes beyond the valid count of a last word carry whatever the buffer word holds, and the MAC ignores them. An idle word has data 0 and control 0. Lanes never carry words of two frames at once. A start of frame while the MAC still has a frame open (after a core reset cut a frame) means the open frame is lost, and the MAC must discard it.

Pause handshake (asynchronous)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================= ===== ===================================================================
Port                      Dir   Description
========================= ===== ===================================================================
``pause_req``             in    Request, four-phase with ``pause_ack``
``pause_ack``             out   Acknowledge, from a register on ``rx_clk``
``pause_class_en[7:0]``   in    Classes that the request pauses or resumes
``pause_quanta[127:0]``   in    Quanta of class ``c`` on bits ``16c+15:16c``
========================= ===== ===================================================================

The MAC raises ``pause_req`` with ``pause_class_en`` and ``pause_quanta`` stable, keeps them stable until ``pause_ack`` rises, then lowers ``pause_req`` and waits for ``pause_ack`` to fall before the next request. ``pause_ack`` rises at the third ``rx_clk`` edge that samples ``pause_req`` high, and falls at the third that samples it low.

Scan
~~~~

``scan_mode``, ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` are used by the tester only. In functional mode ``scan_mode`` and ``scan_en`` are 0.

Host read port
--------------

The block issues three kinds of read: descriptor reads of 8 to 64 bytes within one aligned 64-byte line, and frame reads of up to 512 bytes, each covering two buffer pages. A request never has more than 64 outstanding tags. The host bridge must return every beat of a tag contiguously and in address order, as whole aligned 64-byte host lines, so a request at address ``A`` of ``L`` bytes gets ``ceil(((A mod 64) + L) / 64)`` beats. Tags complete in any order. The bridge splits requests as its own protocol needs and never returns beats of two tags interleaved. ``host_cpl_valid`` may be low between the beats of one tag; no beat of another tag comes between them.

``host_rd_valid`` is low for at least one cycle after each accepted request. The first beat of a tag may arrive from two cycles after the request was accepted. ``host_cpl_ready`` can fall for any number of cycles (a bank write queue is full, or a partly filled word is flushed after the last beat of an unaligned read).

Tag bit 6 is an epoch. It toggles when each core reset ends and is cleared only by ``por_n``, so it survives a configuration reset. A tag stays outstanding until the block frees it, at most 148 cycles after the port accepts its last beat. A beat for the tag accepted before then is taken as one of its own, so the bridge returns none in that time. A beat whose epoch differs from the current one, or whose tag is not outstanding, is accepted, dropped and counted in ``STALE``. Two core resets must lie further apart than the bridge's longest completion latency, because only one older epoch can be told apart.

A beat with ``err`` ends its tag. The words of that tag that have not arrived count as written, and the frame is marked bad: it is sent in its turn with abort set and counted in ``ABORTS``.

A class has at most eight descriptor reads outstanding, and each read of a class starts at the entry after the read before. A read covers whole entries within one 64-byte line, never more than the class's free slots (those neither filled nor reserved), and never an entry at or beyond ``PROD``. A read that stops short of both the end of its line and ``PROD`` is picked only while tags are spare, and covers at least two entries unless its class is paused and the read ends at the fetch floor. A paused class may also end a read at its fetch floor while tags are scarce, if its free slots would have held the whole stretch to the end of the line or to ``PROD``. The txbuf specification, section Descriptor fetch, defines spare tags and the cycles in which a read can be picked in terms of what is seen at the host ports. A failed descriptor read is counted in ``DESC_ERRORS``, and the class reads again from the failed read's first entry. Every later read of the class is dropped when it completes, and is counted in ``DESC_ERRORS`` if it fails too. Reads of the class that it picked before the prefetch takes the failed beat, which follows the writing of every earlier descriptor beat, can still reach the host after it. Each starts at the entry after the read that the class issued before it, and each is dropped when it completes.

Read-latency bounds
~~~~~~~~~~~~~~~~~~~

With all classes busy, line rate holds up to about 290 core cycles of read latency, since 64 tags cover about 57 frames of 256 bytes with their descriptor reads. Descriptor reads stay whole lines there, because short reads need 16 spare tags. One class alone is bounded by its 16 descriptor slots, which it refills in reads of two entries or more while its earlier reads are in flight. The testbench runs ``+test=single_class +seed=9`` and ``+test=all_busy +seed=10`` measure this with 256-byte frames and pacing off, every read completing after the same latency, as the egress rate counted with 20 bytes of preamble and gap per frame over 400 Gb/s:

=================== ====== ====== ====== ====== ====== ====== ====== ======
Read latency        24     32     40     48     52     56     64     80
One class           115%   115%   115%   115%   115%   114%   104%   86%
=================== ====== ====== ====== ====== ====== ====== ====== ======

=================== ====== ====== ====== ====== ====== ======
Read latency        64     160    240    270    290    320
All eight classes   119%   119%   117%   106%   98%    89%
=================== ====== ====== ====== ====== ====== ======

One class alone therefore holds line rate up to about 66 cycles of read latency, and all eight classes up to about 285. At 80 cycles one class would need about 15 descriptors in flight and a few more written, against the 16 slots, since a slot is held from the issue of its read until the frame fetch takes the descriptor. The 16 frame records of a class are held from the first page to the grant, which takes the read latency plus about 13 cycles, so they are not the first limit.

Registers
---------

Registers are 32 bits wide. Address bits 1:0 are ignored, ``axi_wstrb`` selects bytes, and every response is OKAY. Writes to read-only registers and to unmapped addresses are ignored, and unmapped addresses and unused bits read 0. Counters wrap. A write takes effect at the clock edge that ends the first cycle in which ``axi_bvalid`` is high. A read samples its register in the cycle after the address is accepted, and ``axi_rvalid`` rises one cycle later, or three cycles later for ``BYTES_LO``. ``RING_SIZE``, ``QUOTA`` and ``FLOOR`` read back as written and are clamped where they are used.

Global registers
~~~~~~~~~~~~~~~~

======= ============= ===== ============ =========================================================
Offset  Name          Type  Reset        Description
======= ============= ===== ============ =========================================================
0x000   ``ID``        RO    0x74786201   Block identifier
0x004   ``CONTROL``   RW    0x00000001   Bit 0 ``PACE_EN``: pacing on
0x008   ``PACE_GAIN`` RW    160          Bits 15:0: balance gained each core cycle
0x00C   ``STATUS``    RO    0            Bits 7:0: classes paused, as the core sees them; bits 15:8: classes parked
0x010   ``STALE``     RO    0            Completion beats dropped as stale or unknown
======= ============= ===== ============ =========================================================

The reset value of ``PACE_GAIN``, 160, gives 53 1/3 bytes per cycle, which is 400 Gb/s with 20 bytes of preamble and gap per frame at 937.5 MHz. In the 1,000 MHz product, software writes 150 (50 bytes per cycle, again 400 Gb/s) after every configuration reset, because the reset restores 160. Left at 160, that product would send 426.7 Gb/s, above the line, and the lanes have no back-pressure to hold it.

Both fields of ``STATUS`` are core registers under the core reset, read in one sample over the synchronous path from core to ``txb_regs``. Bit ``c`` is set for class ``c`` while the core sees the class paused. Bit ``8 + c`` is the parked flag of the frame fetch for class ``c``. It tells you that a frame of the class was paused in mid-fetch, holds its record and the pages it has so far, and waits to issue its next host read. The flag is set in the core cycle after one in which the core sees the class paused while its current frame is in mid-fetch, that is, from the cycle in which the frame's first read is offered on ``host_rd_valid`` up to the cycle before its last read is offered. Once set, the flag is cleared in the cycle in which the next read of the class is offered. When the class is no longer paused, the flag is also cleared in the cycle after one in which the class holds at least as many pages as the ``QUOTA`` that its current frame was taken up under (128 for a larger ``QUOTA``), because its ready frames must then be sent before the frame can take another page. A core reset clears it.

The flag can therefore stay set after the pause ends, until the frame's next read is offered. Bit ``8 + c`` reads 0 for a paused class that holds only ready frames, whose current frame has offered its last read, or whose current frame has offered no read yet, and for a descriptor that is discarded. Bits 15:8 were added in release 1.2; releases before it read 0 there.

Class registers
~~~~~~~~~~~~~~~

Class ``c`` (0 to 7) has its registers at ``0x100 + 0x80 * c``.

======= ================= ===== ======= =====================================================
Offset  Name              Type  Reset   Description
======= ================= ===== ======= =====================================================
0x00    ``RING_BASE_LO``  RW    0       Bits 31:6 of the ring address; bits 5:0 read 0
0x04    ``RING_BASE_HI``  RW    0       Bits 63:32 of the ring address; bits 63:48 also extend every buffer address of the class
0x08    ``RING_SIZE``     RW    3       Bits 3:0: log2 of the number of ring entries, 3 to 12; 0 to 2 act as 3 and 13 to 15 as 12
0x0C    ``PROD``          RW    0       Bits 15:0: producer index, written by software
0x10    ``CONS``          RO    0       Bits 15:0: descriptors read by the block, that is the entries written into the slots, in ring order
0x14    ``DONE``          RO    0       Bits 15:0: descriptors finished (sent, aborted or discarded), in ring order
0x18    ``CLASS_CTRL``    RW    0       Bit 0 ``ENABLE``: descriptors are fetched; bit 1 ``STRICT``: strict priority
0x1C    ``QUANTUM``       RW    2048    Bits 15:0: deficit round robin quantum in bytes
0x20    ``QUOTA``         RW    32      Bits 8:0: pages the class may hold, 0 to 128; 129 to 511 act as 128
0x24    ``FLOOR``         RW    2       Bits 4:0: descriptor slots kept while paused, 0 to 16; 17 to 31 act as 16
0x28    ``FRAMES``        RO    0       Frames sent without abort
0x2C    ``BYTES_LO``      RO    0       Bits 31:0 of the bytes of frames sent without abort; a read latches ``BYTES_HI``
0x30    ``BYTES_HI``      RO    0       Bits 47:32 of that count, as latched by the last ``BYTES_LO`` read
0x34    ``ABORTS``        RO    0       Frames sent with abort
0x38    ``DISCARDS``      RO    0       Descriptors discarded
0x3C    ``PAUSES``        RO    0       Changes from running to paused; a class that stays paused across a core reset is not counted again
0x40    ``DESC_ERRORS``   RO    0       Descriptor reads that ended in an error
======= ================= ===== ======= =====================================================

``FRAMES``, ``BYTES_LO``, ``ABORTS`` and ``DONE`` count a frame in the cycle of its grant, five cycles before its first word is on the lanes.

A ``QUANTUM`` of 0 stops its class for good, and so does a ``PACE_GAIN`` of 0 with pacing on for the whole port. A quantum below the class's frame length costs refill cycles, so a single deficit round robin class then loses line rate. Indices are free-running 16-bit counts. Ring entry ``i`` lies at ``RING_BASE + 8 * (i mod 2^RING_SIZE)``. The ring base must be aligned to 64 bytes. Descriptors ``CONS`` to ``PROD - 1`` are fetched, so software writes a descriptor before it moves ``PROD`` past it and never moves ``PROD`` more than ``2^RING_SIZE`` ahead of ``DONE``. An entry below ``CONS`` may be rewritten, and a frame buffer below ``DONE`` may be reused.

Descriptor
~~~~~~~~~~

====== ===========================================================================
Bits   Field
====== ===========================================================================
47:0   Buffer address bits 47:0; bits 63:48 come from ``RING_BASE_HI``
61:48  Frame length in bytes, 1 to 9600
63:62  Reserved, written as 0 and ignored
====== ===========================================================================

A descriptor whose length is 0 or over 9600, or whose ``ceil(length / 256)`` pages exceed its class's ``QUOTA``, is discarded once every earlier frame of its class has been sent, and counted in ``DISCARDS`` and ``DONE``. A descriptor is judged against the ``QUOTA`` in effect when the frame fetch takes it up, after the frame before it has issued its last read or been discarded, and that ``QUOTA`` also governs the pages of its frame.

Ordering where requests meet
----------------------------

.. list-table:: Outcomes where requests meet
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - An AXI read and a write of one register, accepted in the same cycle
     - The read returns the value before the write
   * - AW before W, or W before AW
     - Either order; the write takes effect once both are accepted, and B follows one cycle later
   * - A second write while a write is open, or a second read while a read is open
     - Held: ``axi_awready`` and ``axi_wready``, or ``axi_arready``, stay low until the open response of that channel is accepted; a read can be accepted while a write is open, and the reverse
   * - Software writes ``PROD`` while the block fetches the class
     - The block uses the old or the new value; entries below the old ``PROD`` are fetched either way
   * - ``BYTES_LO`` then ``BYTES_HI``
     - The pair is consistent; ``BYTES_HI`` holds the latch of the last ``BYTES_LO`` read
   * - A counter read while the counter changes
     - The value before or after the event, never a mix of both
   * - A ``STATUS`` read in the cycle in which a class pauses, resumes, parks or issues its next read
     - Each flag reads its value before or after the change; both fields come from the same cycle
   * - A pause request for a class that is sending
     - The frame in progress finishes; the class is skipped from the next frame boundary
   * - A pause request with quanta 0
     - The class resumes at once
   * - A pause request for a paused class
     - Its timer is loaded again with the new quanta
   * - Two classes eligible at once
     - Strict classes first, by rotating priority, then deficit round robin classes, by rotating priority
   * - A completion write and an egress read on one bank
     - The egress read goes first; the write waits in the bank's queue
   * - Descriptor reads of one class completed out of order
     - A later read's entries wait in their slots until every earlier read is written, so ``CONS`` and the frames keep ring order
   * - A descriptor read of a class fails while later reads of the class are outstanding
     - Every later read is dropped, whether written or still in flight, and the class reads again from the failed read's first entry
   * - A completion for a freed or reused tag
     - A beat accepted before the block frees the tag, at most 148 cycles after the port accepts its last beat, is taken as one of the tag's own, so the bridge returns none in that time. Later it is dropped and counted in ``STALE`` if the tag is not outstanding or its epoch differs. A bridge that returns a beat for a tag that has been reissued breaks the contract.
   * - Several classes ready to start a frame fetch at once
     - Their first frame reads go out by rotating priority from the class after the one that took a descriptor from its slots last, and descriptor reads go first; each class's own reads keep descriptor order, and a waiting class sees at most 34 frame reads of other classes go first (specification, section Descriptor fetch and frame fetch)
   * - Every page of a class's quota held
     - Fetch of that class waits; other classes with pages in their quota go on
