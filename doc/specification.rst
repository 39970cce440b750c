txbuf specification
===================

txbuf is the transmit buffer of one 400GbE port of the DPU. It fetches frames from host memory for eight traffic classes, holds them in a 64 KiB banked buffer and sends them to the MAC at one 64-byte word per core cycle. Priority flow control from the receive MAC pauses classes, and the scheduler skips a paused class at the next frame boundary. The block is one flat level on ASAP7 with 11 SRAM macros, at a 937.5 MHz core clock. Ports and registers are in the interface description. The design review's findings and their tests are in the design review.

Data flow
---------

Software posts 8-byte descriptors in a ring for each class and moves the class's producer index. The descriptor prefetch reads them in batches of up to eight, one aligned 64-byte host line at a time, into 16 slots per class. The frame fetch takes the head descriptor of a class, opens a frame record, allocates buffer pages one by one within the class's quota, appends them to the class's page list and issues one host read per two pages (512 bytes). Completion beats are looked up by tag, rotated so that frame byte 0 lands in page word 0 byte 0, merged within the tag, and queued to the bank of their word. A frame becomes ready in its class once all its reads have ended and every one of its words is in the macros. The scheduler picks a class among those with a ready frame, and the egress sequencer reads the frame word by word, one bank per cycle, into the lane registers.

Frame buffer
~~~~~~~~~~~~

The buffer holds 256 pages of 256 bytes. Page ``p`` word ``w`` (``w`` = 0 to 3) lives in bank ``w`` at address ``p``, so a page stripes one word over each bank. Each bank is two 256x256 macros side by side (low and high 256 bits) and has a write queue of ``WQ_DEPTH`` entries. The macros have no write mask, so every word is written whole, once. Frame word ``k`` lies in the frame's page ``floor(k / 4)``, bank ``k mod 4``.

Frame reads
~~~~~~~~~~~

A frame of ``L`` bytes at host address ``A`` takes ``ceil(L / 256)`` pages and ``ceil(L / 512)`` reads. Read ``i`` covers frame bytes ``512i`` to ``min(512i + 512, L) - 1`` at host address ``A + 512i``, a 64-bit sum, and fills frame pages ``2i`` and ``2i + 1``. Because every read starts on a frame word boundary, the merge never crosses a tag: word ``j`` of a read is bytes ``r + 64j`` to ``r + 64j + 63`` of its beat stream, where ``r = A mod 64``. With ``r`` not 0 a read of ``ceil(len / 64)`` words may arrive in as many beats, and its last word is then flushed from the held beat in an extra cycle, which costs one completion cycle. A beat beyond the words of its read is dropped.

Descriptor fetch
~~~~~~~~~~~~~~~~

A class can have up to eight descriptor reads outstanding (``DESC_READS``). A slot is free when it is neither filled nor reserved, and a read reserves its slots when it is issued. A read covers the entries from the fetch index to the end of its 64-byte line, cut at ``PROD`` and at the free slots, so software that posts three descriptors gets exactly three frames, and entry 3 is read later from the same line once it is posted. A class fetches when it is enabled, ``PROD`` is ahead of its fetch index, its next read number is free, and its free slots hold the whole stretch to the end of the line or to ``PROD``. ``PROD`` is ahead when ``(PROD - fetch index) mod 2^16`` lies between 1 and ``2^RING_SIZE``, the most that software may post. A greater distance means that ``PROD`` lies behind the fetch index, and nothing is fetched until ``PROD`` passes it. The prefetch copies ``PROD`` into a core register and judges that copy against the fetch index a cycle ahead, so a ``PROD`` write reaches the pick one cycle after it lands, and a class is not picked in the two cycles after its last pick. It also fetches a shorter stretch, cut at its free slots, when at least two slots are free (``DESC_MIN_READ``) and tags are spare in the cycle in which the read is picked. Tags are spare in cycle t when at most 48 tags (64 less ``DESC_SPARE_TAGS``) were in use in cycle t-1. A tag is in use from the first cycle in which its request is offered on ``host_rd_valid`` up to and including the cycle of its ``done_en``, which comes 2 to 147 cycles after its last beat is taken at the port (section Completion path). A picked read is registered, moves on to the descriptor request register when that is empty or taken, and is loaded into the host request register when ``host_rd_valid`` is low and a tag is free, ahead of any frame read. It is therefore picked at least two cycles before its request is first offered, and earlier when it waits for the port. One class alone refills its slots two entries at a time while its earlier reads are in flight, and when every class is busy and tags are scarce, the reads stay whole lines and leave the tags to frame reads. While the class is paused it fetches only while fewer than ``FLOOR`` slots are filled or reserved, and a read is then cut to the slots left under the floor. The cut needs no spare tags when the free slots would have held the whole stretch, and otherwise the read needs two free slots and spare tags as above. The frame fetch holds one descriptor of each class beyond its current frame, taken from the slots.

The host may complete the reads of a class in any order. A beat is written into the slots that its read reserved, but its entries reach the frame fetch, and ``CONS`` advances over them, only once every earlier read of the class is written, so ``CONS`` and the frames keep ring order. A descriptor beat's entries are written one per cycle from cycle c + 3, c being the cycle in which the beat is accepted with nothing ahead of it in the aligner, after the entries of any earlier descriptor beat. An entry of the oldest read counts in ``CONS`` from the cycle after it is written, and a later read's entries count together once every earlier read is written. A failed read is counted, and the class fetches again from the first entry of the failed read. Every later read of the class is dropped: a written one at once, and one in flight when its beat arrives. Reads of the class that it picked before the prefetch takes the failed beat, which follows the writing of every earlier descriptor beat, can still reach the host after it. The number of a dropped read is not used again until its beat has arrived.

Each busy read number of a class is therefore in exactly one place: granted and waiting for the request arbiter, open at the host, its beat being written, or written and waiting for an earlier read. A read is marked written only while its number is busy, and a grant takes only a free number, so the host never holds two reads of one class under one number. ``make formal`` proves these facts by induction on ``txb_desc_fetch``, with its clock gates read as load enables and ``scan_en`` low, for any ring settings, any configuration reset and any host that answers each read once. The message model needs both ordering rules above. With the number of a dropped read freed at the failure, the late beat arrives for a number that is no longer in use, and with entries shown as soon as they are written, the entries of a younger read reach the frame fetch ahead of older ones.

The 16 slots bound the read latency that one class alone can cover, because each slot is held from the issue of its read until the frame fetch takes the descriptor. With whole-line reads only, a class could cover only about 44 cycles, since each read waited for eight free slots. The measured bounds are in the interface description, section Read-latency bounds.

Page quotas
~~~~~~~~~~~

A class holds at most ``QUOTA`` pages, counted from allocation until egress frees them. Software keeps the eight quotas' sum at or under 256, so every class can always reach its quota and a paused class never blocks another. A class's page list has 128 slots, so a quota above 128 acts as 128. With eight equal quotas of 32 the longest frame is 8,192 bytes; a class that sends 9,600-byte frames needs a quota of at least 38, taken from the others. A descriptor that needs more pages than the quota can never be fetched, so it is discarded. To keep ``DONE`` in ring order, a discard waits until every earlier frame of the class has been sent.

The frame fetch judges a frame against ``QUOTA`` once, when it takes the descriptor up, and that ``QUOTA`` governs every page of the frame. A ``QUOTA`` written later, or restored by a configuration reset, governs the class from its next frame on. A lower ``QUOTA`` therefore never stops a frame in fetch, which completes and is sent, and the next frames of the class wait until it holds fewer pages than the new value. Until then the class can hold more pages than its ``QUOTA``, and the pages that it gives up are not yet free for other classes. After you lower a ``QUOTA``, you raise the ``QUOTA`` of another class into those pages only once ``DONE`` of the first class has reached the ``CONS`` that you read after the write.

Every testbench run checks these rules at the host port. When the host takes a frame read, the class still holds the pages of that read and of each read of its frames that have a read outstanding, because a frame is sent only after all its reads end. That count may not exceed the largest ``QUOTA`` of the class in effect between the posting of the read's frame and the read. The ``directed`` run also holds every read of a class at the host, so that no page can be freed, and checks that the class offers exactly the reads whose pages fit in its ``QUOTA``: six frames of one page under a ``QUOTA`` of 6, and two frames of two pages under 5. The third of those frames then holds the fifth page and waits for a sixth, and it must still wait after ``QUOTA`` is raised to 9.

Pause, park and resume
~~~~~~~~~~~~~~~~~~~~~~

The pause unit loads the timer of each class named in ``pause_class_en`` with its quanta when it accepts a request, and counts it down once per ``rx_clk`` cycle, so one quantum lasts one receive cycle. The timers are loaded at the ``rx_clk`` edge at which ``pause_ack`` rises. Quanta 0 resumes the class at once. The paused level of each class crosses to the core clock through a two-flop synchronizer, so the core sees a pause two to three core cycles after the timer is loaded.

A class that pauses while its frame is being fetched parks that frame: it issues no further reads for it, keeps its pages and its outstanding reads, and issues the remaining reads once the pause ends. Its frame records and ready frames stay in place. The class stays parked after the pause ends until the frame's next read issues, but only while it holds fewer pages than the quota of the frame. Otherwise its ready frames hold the pages that the parked frame waits for, and the scheduler must send them first, so the park ends with the pause. A paused class opens no new frame fetch and is not granted from the third cycle after the core sees its pause, and a frame already granted is sent to its end. The quota keeps the pages of paused classes within their share.

``STATUS`` bits 15:8 read the frame fetch's parked flags, one per class, beside the paused flags in bits 7:0. Both are core registers under the core reset, and ``txb_regs`` reads them over the same synchronous path. Software that reads only the paused flag cannot tell a class that has stopped between frames from one that holds a frame in mid-fetch with its pages, which waits for its next read. The exact set and clear cycles are given in the interface description, section Global registers. A core reset clears the flags with the frames. The testbench run ``+test=resets +seed=5`` resets the core while a class is parked and paused, and checks that ``STATUS`` then reads the class paused but not parked, and still not parked once the pause ends, and that the class afterwards sends its frames, parks and resumes as before. Release 1.2 added them as a metal change on its frozen layout, and release 1.3 holds them in the RTL.

Scheduling
~~~~~~~~~~

Every cycle the scheduler registers one eligibility flag per class: the class is not paused, not parked, has a ready frame, and is strict or has a deficit of zero or more. From the registered flags it picks a winner by rotating priority among the strict classes, and only when none is eligible, among the deficit round robin classes. The winner is registered together with its head frame's length, bad flag, first page and first page-list slot, and is offered to the egress sequencer. The pick never reads a macro, so a pause never costs an egress cycle.

The winner is registered again every cycle, so a pause or a strict class that becomes eligible changes the offer within two cycles and never leaves the egress without one. A class can therefore still be granted in the two cycles after the core sees its pause. A class that has just been granted is masked from the pick until its flags and head frame reflect the grant, which takes at most four cycles (``frame_ready`` reflects the grant one cycle after it, the head frame two cycles after it). While a strict class is masked after its grant, no deficit round robin class is picked, so a strict class with short frames ready keeps its priority. A class is granted again at the earliest three cycles after its grant, so a class with no other eligible class beside it, or a strict class with only deficit round robin classes beside it, leaves two idle cycles after a frame of one word and one after a frame of two words. A short frame is therefore never granted twice, and frames of 256 bytes and up from one class follow each other with no idle cycle.

Deficit round robin uses a signed deficit per class. A quantum of at least the class's longest frame needs one refill per round. A refill leaves up to two idle cycles, which frames of three words or more hide. A grant subtracts the frame length. When no deficit round robin class is eligible but some unpaused, unparked one has a ready frame, every such class gains its ``QUANTUM``. A class with no ready frame has a positive deficit cleared to 0, and a negative one kept.

Pacing holds frame starts to a programmed rate. The balance gains ``PACE_GAIN`` every cycle and a frame start costs ``3 x (L + 20)``, where the 20 bytes stand for preamble and inter-frame gap. A frame may start while the balance is 0 or more, and the balance never rises above ``PACE_GAIN``. In the cycle of a start the balance becomes min(``PACE_GAIN``, balance + ``PACE_GAIN`` - cost). The default of 160 gives 53 1/3 bytes per cycle, exactly 400 Gb/s at 937.5 MHz. With ``PACE_EN`` cleared every frame may start at once, and the balance is held at ``PACE_GAIN``.

Egress
~~~~~~

The sequencer takes the offered frame in the same cycle as it reads the last word of the frame before, so frames follow each other with no idle cycle while the scheduler has a winner and pacing allows. It reads word ``k`` from bank ``k mod 4``, and a word reaches the lane registers five cycles after its frame's grant. Reads take priority over writes in a bank. After the read of a page's last word the page is freed. The lane registers and the forwarding inverter of each lane hang on one leaf of the core clock tree, and the lane clock is the inverted core clock, so it rises in the middle of the data eye.

Line rate
~~~~~~~~~

A frame of ``L`` bytes takes ``ceil(L / 64)`` cycles at egress, and 400GbE allows ``(L + 20) x 1.2 / 64`` cycles for it, so back-to-back frames keep line rate for ``L`` of 256 and more. The completions need the same number of beats plus one descriptor beat per eight frames, which holds for 64-byte-aligned frame buffers; an unaligned buffer costs one extra completion cycle per read.

Clocks, resets and modes
------------------------

================ ====================================================== =============
Clock            Source                                                 Period
================ ====================================================== =============
``core_clk``     chip PLL                                               1066.667 ps
``cfg_clk``      chip clock generator, core divided by two, in phase    2133.333 ps
``rx_clk``       receive MAC, asynchronous                              1280 ps
``laneN_clk``    ``core_clk`` inverted, forwarded with lane ``N``       1066.667 ps
================ ====================================================== =============

Core and configuration registers talk as synchronous paths, because ``cfg_clk`` enters as a port with the fabric's phase and its tree is balanced to the core tree. The only paths from ``rx_clk`` to core are the eight paused levels, each through a two-flop synchronizer. The pause handshake is asynchronous and enters the receive domain through a two-flop synchronizer on ``pause_req``; the class enables and quanta are held stable while the request is high, so they are captured as qualified data.

The duty cycle of ``core_clk`` at the pin must lie within 50% plus or minus 0.5% (5.3 ps), because the lane clock rises on the falling core edge and any duty error moves the lane edge within the data eye. The lane budgets include it.

Timing budgets
~~~~~~~~~~~~~~

=============================== ==================================================================================
Item                            Budget
=============================== ==================================================================================
Core and lane period            1066.667 ps, setup uncertainty 32 ps, hold 8 ps, 5% on-chip variation
Configuration, receive period   2133.333 ps, 1280 ps
``host_*`` inputs and outputs   480 ps outside, against the mean clock arrival at the registers
``axi_*`` inputs and outputs    1173 ps outside on ``cfg_clk``
Lane data and control           483 ps either side of the lane clock's rising edge at the pin, 15 fF load
Lane clocks                     High and low at least 480 ps, lane-to-lane skew at most 150 ps
Pause inputs and ``pause_ack``  Asynchronous, bounded to 1280 ps
Paused levels into core         Bounded to 1066.667 ps into their synchronizers
Raw resets                      Bounded to one period of their own clock into their synchronizers
Shift mode                      10 ns on every clock port, 5 ns outside on the scan ports
=============================== ==================================================================================

The lane window follows from the 483 ps requirement. The lane clock rises half a period (533.3 ps) after the launching core edge, which leaves 50.3 ps either side of the ideal position. Setup and hold uncertainty narrow that to -42.3 and +18.3 ps, and the duty-cycle error of 5.3 ps comes off both sides, so the data must reach the pin between 37 ps before and 13 ps after the lane clock's own latency. The forwarding path is sized to put the data 12 ps ahead of the clock, the centre of that 50 ps window. The timer adds the duty-cycle error to the lane clocks' uncertainty and to their minimum pulse width.

Resets
~~~~~~

Each reset pin is asynchronous. It is synchronized in its own domain by three flops, for assertion and release alike, so no neighbour sees an edge at an arbitrary time, and it reaches the logic, the clock gates and the ready outputs only through that synchronizer. Functional registers use synchronous reset, because no ASAP7 scan flop has an asynchronous one. A clock gate in front of registers with a reset is open while its domain is in reset, so those registers see the reset. A gate in front of registers without a reset follows their load enable alone. Every ready or acknowledge output is low while the logic behind it is in reset.

================ ============== ============================================================================
Reset            Minimum        What it does alone
================ ============== ============================================================================
``core_rst_n``   8 core cycles  Clears every core register: descriptor slots, frame records, page lists, the
                                free-page bitmap, tags, write queues, scheduler, egress, statistics, ``CONS``
                                and ``DONE``. Outstanding host reads are forgotten, and their late completions
                                are dropped by the epoch, which toggles when the reset ends. Lanes carry idle
                                words from the cycle after the first edge that samples the synchronized
                                reset, so a frame cut there has no end of frame and the MAC must discard it. Configuration registers
                                keep their values. Disable every class before a core reset alone; after it,
                                write each ``PROD`` to 0 before enabling the classes again. A class left
                                enabled reads its ring again from entry 0 up to the ``PROD`` it kept, if
                                that ``PROD`` is at most ``2^RING_SIZE``, and otherwise fetches nothing
                                until ``PROD`` is written.
``cfg_rst_n``    8 cfg cycles   Returns every register to its reset value, so every class is disabled and
                                pacing is on at 160. An open AXI transaction is dropped. The core goes on:
                                frames already fetched or with descriptors in slots are sent, frame reads
                                complete, and the epoch is kept. Every descriptor read whose entries have
                                not reached the slots in ring order is dropped, one still at the host when
                                it completes (counted in ``DESC_ERRORS`` if it fails), and each class's
                                fetch index returns to ``CONS``. A beat being written when the reset comes
                                is written, so ``CONS`` is final when the reset ends. Software reads
                                ``CONS`` and writes ``PROD`` equal to it before enabling a class again.
``rx_rst_n``     8 rx cycles    Clears the pause timers, so every class resumes, and lowers ``pause_ack``.
                                A request still high when the reset ends is taken as a new request.
``por_n``        with core      Clears the epoch to 0. It is asserted only inside a core reset, together
                                with the reset of the host bridge, at power-up.
================ ============== ============================================================================

The minimum lengths cover three cycles of synchronization, one cycle of synchronous reset with the gates in front of reset registers open, and margin. A ready output stays low at every edge at which its logic samples reset, and rises no earlier than the third rising edge of its clock after its reset pin rises, so a transfer offered in the first cycle after a reset ends is held, not lost. Statistics counters and ``STALE`` are core registers, so a configuration reset alone keeps them. The epoch is cleared by ``por_n`` and toggled by the end of the core reset that comes with it, so the first epoch after power-up is 1.

With ``scan_mode`` high, the output of each synchronizer is its pin, taken past the three flops by a fixed AND-OR cell. ``core_rst_n`` then resets the core logic, ``por_n`` the epoch, ``cfg_rst_n`` the configuration logic and ``rx_rst_n`` the receive logic from the cycle in which the pin falls, and each domain leaves reset as its pin rises. A ready output is low at the first edge with its pin low and may be high at the first edge after the pin rises, and a registered valid output or ``pause_ack`` clears at the first edge. ``scan_mode`` has no other function; the clock gates take ``scan_en``. The testbench run ``+test=scan_resets +seed=13`` holds ``scan_mode`` high and ``scan_en`` low, as in the tester's capture cycles, and checks this for each reset alone and for all together, with traffic before and after.

Speed grades
~~~~~~~~~~~~

One layout serves two products. The 937.5 MHz product is the one that this specification's limits describe. The chip's faster product runs the core clock at 1,000 MHz, and the block is timed and signed off for it in a mode of its own, ``func_1000``, beside ``func`` and ``shift``. The function, the cycle timing, the outline, the pins and the LEF are the same in both. Only the figures that follow the core period, and the lane receiver's figures, differ:

=============================== ========================= =========================================
Item                            ``func`` (937.5 MHz)      ``func_1000`` (1,000 MHz)
=============================== ========================= =========================================
Core and lane period            1066.667 ps               1000 ps
``cfg_clk`` period              2133.333 ps               2000 ps
``rx_clk`` period               1280 ps                   1280 ps
Lane bits valid, either side    483 ps                    450 ps
Lane clock high and low         480 ps                    450 ps
Duty-cycle error                5.3 ps                    5 ps
Scan ports outside              533.3 ps                  500 ps
Paused levels into core         1066.667 ps               1000 ps
Raw resets                      one period of their clock one period of their clock
``PACE_GAIN`` for 400 Gb/s      160 (reset value)         150, written by software
=============================== ========================= =========================================

The host and AXI4-Lite ports keep 480 ps and 1,173 ps outside in both grades, uncertainty stays 32 ps for setup and 8 ps for hold, and the lane-to-lane clock skew and the load stay 150 ps and 15 fF. The 1,000 MHz lane figures are the faster product's receiver figures: its MAC takes the same skew budget of plus or minus 50 ps per lane, which leaves 450 ps either side of the edge, and needs 90% of the half period high and low, as 480 ps is at 937.5 MHz. The lane window left by uncertainty and the duty-cycle error is -37 to +13 ps in both grades (500 - 5 - 450 - 32 = 13 ps on the setup side), so one lane trim serves both.

constraints/func.sdc and constraints/func_1000.sdc set these figures and then read the same functional constraints. Synthesis works to the 1,000 MHz constraints, and so do placement, the trees and timing repair, while hold is repaired with the scan paths freed and holds in all three modes. The reset value of ``PACE_GAIN`` stays 160 in both products, because the function does not change with the grade.

Modes
~~~~~

In functional mode ``scan_mode`` and ``scan_en`` are 0. In scan shift mode both are 1 and the tester drives ``core_clk``, ``cfg_clk`` and ``rx_clk`` at 100 MHz. The scan chains (16, stitched by placement) never mix clock domains: chains 0 to 12 are on ``core_clk``, 13 and 14 on ``cfg_clk`` and 15 on ``rx_clk``. The tester holds every reset deasserted while it shifts, and the functional ports carry nothing then. Every clock gate takes ``scan_en`` on its test-enable pin, so each chain shifts through its gated flops.

Clock gates
~~~~~~~~~~~

A register that keeps its value in most cycles is clocked through a clock gate instead of feeding its output back through a hold multiplexer, because an ASAP7 scan flop has no enable pin and its clock pin draws power in every cycle that it is clocked. Synthesis puts a gate (``ICGx1``, sized later by layout) on every group of 8 bits or more that shares a load enable, with at most 16 registers behind one gate. Where a register's enable includes its synchronous reset, synthesis leaves it alone, because the reset reaches the logic through the synchronizer's fixed bypass cell. The RTL gates the larger of those groups itself through ``txb_icg``:

======================================= ========================================== =====
Registers                               Gate opens for                             Gates
======================================= ========================================== =====
Statistics counters, by kind and class  The counted event of that class, or reset  49
Frame records' read counts, by class    An open, issue or completion of the class  8
Settings, by class, and the global ones A write to them, or reset                  9
Descriptor indexes and read records     Any event that moves them, or reset        8
Descriptor beat register (512 bits)     A stored descriptor beat                   1
======================================= ========================================== =====

The netlist of synthesis holds 871 gates (796 inferred and 75 from the RTL), with 16,173 of its 21,162 registers behind them. The bank and class gates of earlier releases are gone: their enables became part of each register's own enable, which synthesis gates from the ungated clock, and synthesis puts no gate behind a gate of the RTL, so no more than one gate lies between a clock port and a register.

The width of 8 bits follows from the power figures of the window (section Power). A register's clock pin draws 0.75 uW when it is clocked in every cycle, a hold multiplexer about 0.09 uW, and a gate as laid out (``ICGx4``) 0.89 uW. The enables of the gated groups are active in 18% of the window's cycles on the bit-weighted mean, so a group of 2 bits already pays for its gate. The limit of 8 keeps the number of gates, each a sink of the clock tree with an enable wire of its own, near the number of leaf clusters, and a group of 8 returns about six times its gate's power.

These registers keep their multiplexers:

- 1,071 bits whose enables synthesis found late against the gate's earlier clock: the aligner's beat, held and output words. Their enables follow the host completion handshake and the banks' ready in the same cycle, and they are active in 99.6% of the window's cycles, so a gate would save nothing there.
- About 1,000 bits in small registers, most with a synchronous reset (pause timers, page list tails, head slots and indexes, the high half of a statistics read, tag and read flags), which synthesis leaves alone for the reason above or finds in groups under 8 bits (128 bits), and which are too narrow for a gate of the RTL each.

Each gate takes ``scan_en`` on its test enable, so every chain shifts through its gated flops. Layout moves the test enable of the inferred gates, which synthesis ties low, onto ``scan_en``. A gate in front of registers with a reset is open while its domain's reset is asserted. The lane output registers, the forwarded lane clocks and the reset and crossing synchronizers have no load enable and no gate. Each gate's enable meets its setup at SS against the gate's clock, which arrives ahead of its registers' clock by the gate's own delay; the sign-off command times the gates' enable pins as it times register inputs. Layout copies a gate for every cluster of up to 16 of its registers within 15 um of each other and places each copy at its cluster's centre (section Clock trees), so no gate drives registers spread over the band.

Memories
--------

============================== ============================ ===================== =====
Role                           Wrapper                      Macro                 Count
============================== ============================ ===================== =====
Frame buffer, bank b low/high  ``txb_sram_1rw_256x256``     fakeram7_256x256      8
Descriptor slots               ``txb_rf_2p_128x64``         fakeregfile_128x64    1
Page lists                     ``txb_rf_2p_128x64``         fakeregfile_128x64    1
Tag context                    ``txb_rf_2p_64x64``          fakeregfile_64x64     1
============================== ============================ ===================== =====

The descriptor memory holds slot ``s`` of class ``c`` in row ``16c + s``. The page-list memory holds page-list slot ``s`` (0 to 127) of class ``c`` in row ``16c + floor(s / 8)``, byte ``s mod 8``, and writes one byte per page with the mask. The tag memory holds the context of each tag in flight. The register files read on ``rclk`` and write on ``wclk``, both on the core tree, and a read at the same edge as a write to its row returns the old row. The kit gives these macros a typical view only, so every slack through them is an estimate. Their delays carry a 10% derate. At SS their setup and hold requirements are multiplied by 1.44 and 1.31, the kit's SS/TT ratios (medians) of setup and hold of its SRAM-threshold flops, which ``make macro_derate`` derives and compares with the constraints. The kit's FF/TT ratios are 0.71 and 0.73, so at TT and FF the typical requirements stand. The layout stages, which load both corners at once, apply the setup factor alone.

Units
-----

===================== ======== ===================================================================================
Module                Domain   Role
===================== ======== ===================================================================================
``txbuf``             all      Top, wiring and the reset synchronizers
``txb_regs``          cfg      AXI4-Lite slave and configuration registers
``txb_stats``         core     Per-class counters and ``DONE``, read by ``txb_regs`` as synchronous paths
``txb_pause``         rx       Handshake capture, eight 16-bit quanta timers, paused levels synchronized to core
``txb_desc_fetch``    core     Descriptor rings, batch reads, 16 slots per class
``txb_frame_fetch``   core     Frame fetch per class, page and record allocation, park, tags and epoch, host reads
``txb_aligner``       core     Completion input, tag lookup, stale drop, rotation and merge, descriptor beats
``txb_page_mgr``      core     Free bitmap, page lists, quotas' counts, frame records, ready frames
``txb_bank``          core     Write queue of ``WQ_DEPTH`` entries, two macros, read register (four copies)
``txb_sched``         core     Eligibility flags, strict priority then deficit round robin, pacing
``txb_egress``        core     Frame read sequencer, bank read mux, lane registers, lane clock forwarding
===================== ======== ===================================================================================

The unit contracts below fix the cycle-level behaviour between units. A signal "in cycle t" is the value between the rising edges that open and close cycle t.

Tag context
~~~~~~~~~~~

The frame fetch writes a tag's context when it issues the read, and the aligner reads it on each beat with one cycle of latency. A descriptor read has kind 0, its class, one word, the rotation of its address and pages 0, and its read number in bits 32:30 with bit 33 at 0. A read of 256 bytes or less has its second page 0.

========= =====================================================================
Bits      Field
========= =====================================================================
0         Kind: 1 for a frame read, 0 for a descriptor read
3:1       Class
11:4      First page of the read (frame page ``2i``)
19:12     Second page (frame page ``2i + 1``), unused for reads of 256 bytes or less
23:20     Words of the read, 1 to 8
29:24     Rotation ``r``, the read address bits 5:0
33:30     Frame record index within the class
63:34     0
========= =====================================================================

Descriptor fetch and frame fetch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``desc_avail[c]`` is high while class ``c`` has a descriptor in its slots. A pulse of ``desc_rd_en`` for class ``c`` in cycle t removes its head descriptor, returns it on ``desc_rd_data`` with ``desc_rd_valid`` in cycle t+1, and ``desc_avail`` reflects the removal from cycle t+1. Descriptor reads reach the request arbiter in the frame fetch by ``dreq_valid``/``dreq_ready``, and descriptor beats come back from the aligner by ``dcpl_valid``/``dcpl_ready`` with the class and the error flag. The prefetch and the frame fetch both number the descriptor reads of each class 0 to 7 and round again, in the order of the ``dreq`` handshake, and reset the count with the core. The frame fetch writes the number into the tag context, and the aligner returns it on ``dcpl_read`` with the descriptor beat. The prefetch keeps the first slot and the count of each read under its number, and issues a read only when its number is free, so a class whose reads complete out of order can wait for the older number. The frame fetch counts the tags in use and raises ``tag_spare``, one cycle later, while at most 48 are in use.

The frame fetch makes three picks among the classes: it takes a head descriptor from the slots into its hold register (``desc_rd_en``), takes a free page for a frame (``alloc_en``) and issues a frame read. Each pick uses rotating priority from the class after the one it served last and keeps that place through cycles without a request, and a descriptor read from the prefetch goes to the host ahead of every frame read. A class passed over at a pick therefore waits for at most one pick of each of the seven other classes. Classes that become able to take a descriptor in the same cycle, as after one pause request resumes them, issue their first frame reads in rotation order from the class after the one that took a descriptor last.

This bounds the frame reads of other classes that go out while a class waits for its next frame read, as long as the class is not paused or parked, has the frame's descriptor past ``CONS`` with no frame of its own waiting for a discard ahead of it, has room under its quota for the frame's pages and in its frame records, and a tag is free. Because the quotas sum to 256 pages at most, a page is then free for it. Each other class prepares at most one read at a time, so at most seven reads of other classes are ready when the wait begins. While the class waits for its descriptor (at most seven other takes, one a cycle) and for it to arrive and load (three cycles), the page offer, which comes at most every other cycle, lets at most six more reads be prepared. Each of the class's one or two pages waits for at most seven pages of other classes, which prepare at most 14 reads, and at the issue at most seven frame reads of other classes go first. At most 7 + 6 + 14 + 7 = 34 frame reads of other classes therefore go out during the wait. Descriptor reads come on top, because they go first. The testbench counts these reads in every run and fails a wait longer than 34, and the twelve runs reach at most 13. The directed run also checks the rotation order after a common resume.

Frame fetch and page manager
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The page manager offers a free page on ``free_page`` while ``free_valid`` is high. ``alloc_en`` with ``alloc_class`` in cycle t takes the offered page: it is marked used, written to the class's page list at its tail slot, and counted in ``pages_held`` from cycle t+1. A new page may be offered at the earliest in cycle t+2. ``rec_alloc_en`` goes with the ``alloc_en`` of a frame's first page and opens a frame record at ``rec_tail[c]`` with ``rec_len`` and that first page. ``req_issued_en`` counts a read of record ``req_rec`` as pending, and ``req_last`` marks it as the frame's last read. ``done_en`` with ``done_data`` ends a pending read (``done_err`` marks the frame bad). ``rec_full``, ``rec_empty``, ``rec_tail`` and ``pages_held`` reflect a change from the next cycle.

Completion path
~~~~~~~~~~~~~~~

The aligner judges each beat by the tags in use in the cycle in which the port accepts it (``host_cpl_valid`` and ``host_cpl_ready`` high). It keeps the ``tag_in_use`` bits of the beat's group of eight tags with the beat through its skid and beat registers, so a tag issued while the beat waits there cannot take it. The epoch changes only as a core reset ends, when no tag is in use, so it is compared as the beat is taken. The aligner registers each beat, reads the tag context, and either drops the beat (``stale_en``), passes a descriptor beat to the prefetch, or rotates and merges it into a page word for one bank (``wr_valid[b]``, ``wr_addr`` = page, ``wr_data``), holding it until ``wr_ready[b]``. It raises ``done_en`` exactly once per tag, in the cycle in which the tag's last word is accepted by its bank or its descriptor beat is accepted, or one cycle after its err beat is taken. ``stale_en`` comes one cycle after the drop. The frame fetch frees the tag in the cycle after ``done_en``. A bank's ``wr_ready`` rises one cycle after a core reset ends, and its read register is not reset, so the egress uses it only after its own read.

A tag is freed at most 148 cycles after the port accepts its last beat in cycle c, and in cycle c + 3 when nothing waits. Ahead of the last beat stand at most the item in the output register, a pending flush and a beat in the beat register, and the output register loads each item once. It waits only for a full bank queue or for the prefetch, which writes a stored descriptor beat one entry per cycle, so a descriptor beat waits at most 8 cycles. Outside a core reset, a bank's ``wr_ready`` is low only in a cycle after the egress read that bank. The egress never reads bank 1, 2 or 3 in two cycles in a row, so a word for those banks waits at most one cycle. Bank 0 is read in two cycles in a row only when a frame is granted in the first, so a word that waits k cycles for bank 0 sees k - 1 grants. Every frame granted before the tag's ``done_en`` held one of the 128 frame records (16 per class) in cycle c, because every later beat waits behind the last beat. The frame of a waiting word is not granted, so the waits for bank 0 add up to at most 127 cycles more than the number of words that wait for it. The largest sum of loads and waits comes from this case:

================================================================ ===== =====
Item in the output register                                      Load  Wait
================================================================ ===== =====
Descriptor beat already there, behind a stored beat of 8 entries 0     8
Descriptor beat of another read, from the beat register          1     8
Last beat, the only beat of an unaligned frame read, no word     1     0
Flush of that beat's word into bank 0                            1     128
================================================================ ===== =====

``done_en`` therefore comes at the latest in cycle c + 147. The twelve testbench runs of run r40 free their tags 3 to 25 cycles after the last beat.

Write drain
~~~~~~~~~~~

Each bank counts words enqueued and words written into its macros, modulo 8 (``enq_count``, ``wr_count``). When the oldest unready record of a class has all its reads issued and none pending, the page manager takes a snapshot of the four ``enq_count`` values and marks the frame ready once each ``wr_count`` has reached its snapshot. Because a queue holds at most three words, the counts cannot wrap in between, and the frame's words are then in the macros.

Scheduler, page manager and egress
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``frame_ready[c]`` is high while class ``c`` has a ready frame that has not been granted. ``head_len``, ``head_bad``, ``head_page`` and ``head_slot`` describe that frame. The scheduler's registered winner stands on the ``offer_*`` outputs with ``offer_valid``. The egress raises ``grant_en`` in a cycle in which ``offer_valid`` is high and it is idle or reads the last word of its frame; in that cycle the page manager removes the head frame of ``offer_class``, ``frame_ready`` reflects it from the next cycle and the head fields from the cycle after. The sequencer reads later pages of the frame from the page list (``list_rd_en``, ``list_rd_row``, data one cycle later) and frees each page in the cycle in which it reads the page's last word.

Bank read timing
~~~~~~~~~~~~~~~~

================================= ====================
Step                              Cycle
================================= ====================
Grant of the frame                g
Word 0 read on ``bank_rd_en[0]``  g + 1
Macro output, bank read register  g + 2
Egress word register              g + 3
Lane registers load               end of g + 4
Word 0 on the lanes               g + 5
================================= ====================

Grant to first egress word is thus five cycles, one under the limit of six.

The grant is not seen at the ports, so the testbench takes it from the completions. With nothing in the way, a frame is granted eight cycles after the block accepts the last completion beat of its reads, nine when that beat leaves a partial word to flush (section Frame reads), and seven when that beat carries err, which writes no word:

================================= ====================
Step                              Cycle
================================= ====================
Last completion beat accepted     c
Beat register, tag context read   c + 1
Aligner output, ``done_en``       c + 2
Macro write, drain starts         c + 3
Write count reaches the snapshot  c + 4
Drain ends                        c + 5
``frame_ready``                   c + 6
Eligibility flag                  c + 7
Registered winner, grant          c + 8
================================= ====================

A frame whose first word is on the lanes in cycle c + 13 (c + 14 with a flush, c + 12 after an err beat) therefore reached them at most five cycles after its grant. The testbench finds the reads of each frame by its first word and counts every frame that starts then as a measured grant. A later start fails the run unless something could have held the grant: another frame on the lanes from c - 4 on, a reset or a register write nearby, a pause or park, the pacing balance, a deficit that one refill leaves negative, or a beat of another read that can stall the aligner. A run that sends frames but measures no grant fails as well. The check holds the five cycles of the table above, not only the limit of six, so one register stage added ahead of the lanes fails it. Each of the twelve runs measures between 7 and 2,937 grants, every one at five cycles.

Floorplan
---------

Two rows of four 256x256 macros sit at the north and south core edges with the logic band between them. Each bank's two macros face each other across a 10 um channel, mirrored so that their pins face the channel and their clock and control pins lie next to the band (north row: low half R180, high half MX; south row: low half MY, high half R0), and the two bank pairs of a row stand 7 um apart. Channels and gaps narrower than 14 um carry a hard placement blockage and only routing. Every macro is placed in R0, MX, MY or R180, and the floorplan check fails a macro turned by a quarter (R90, R270 or their mirrors). Soft blockages at the four channel mouths keep the mouths from crowding. The descriptor and tag memories sit at the band's west edge near the fetch logic, and the page-list memory at its east edge near the scheduler.

The outline follows from the cell area of the scan netlist at 52% starting utilization and a rectangle of 1:1.6. Release 1.3 derived it again from the gated netlist, which is 1,655 um2 smaller, so the core is 5.4 um narrower and 8.6 um lower than release 1.2's (192.726 x 307.8 um), with every interface on its edge in the same order: Release 1.4 keeps release 1.3's core (183.006 x 294.840 um, the floorplan setting ``core_outline``) and its pins, which ``make frozen_pins`` writes from release 1.3's floorplan stage into flow/pins_release_1_3.tcl, so its LEF is byte for byte release 1.3's. Its netlist for 1,000 MHz starts at 52.4% utilization of that core.

=============================================== ==============
Quantity                                        Value
=============================================== ==============
Cell area of the scan netlist                   12,679.4 um2
Free area needed at 52%                         24,383 um2
Macro rows with channels, gaps and halos        27,874 um2
Register files with halos                       1,325 um2
Core area                                       53,582 um2
Core width, square root of area over 1.6         183.006 um
Core height, north row on its pin tracks        294.84 um
Aspect ratio                                    1:1.611
Die                                             187.326 x 299.16 um (56,040 um2)
=============================================== ==============

.. image:: images/txbuf_placed.png
   :alt: Placed txbuf, macro rows north and south, logic band and east strip

The picture shows the placed layout of release 1.6 (run r38, layout T2), before the clock tree.

The macro rows are 160 um wide, so the remaining 23.0 um form one logic strip at the east edge, beside the lanes. Split between both edges the strips would be narrower than 14 um and blocked. Rows cut by the halos leave a measured starting utilization of 52.4%. The east register file steps west from 15 um off the core edge until the nearest M5 track stands 0.018 um west of its pin column, because a track through the pins, or one 0.012 um from them, left router markers at the pins.

Pins are placed by edge: the host ports and ``core_clk``, ``cfg_clk``, ``core_rst_n``, ``cfg_rst_n`` and ``por_n`` on the west edge with the clocks at its middle, the lanes (each lane's 72 pins grouped with its clock pin, in lane order), the pause port, ``rx_clk`` and ``rx_rst_n`` on the east edge, the AXI port on the north edge and the scan port on the south edge, both at the east end over the logic strip beside the macro rows. Every port other than the lanes and the clocks has its own buffer, so that the timing models see one cell input at each pin. The buffer is named after its pin (``axi_wdata_13__port`` for ``axi_wdata[13]``), placed beside it and held there through placement, the clock tree and global routing. The net between a pin and its buffer is kept out of every repair, so a hold buffer can only go behind the port buffer, never between it and its pin. Signals route on M1 to M7. Every third M7 track, counted from the die origin (x = 0.016 + 0.192k um), is kept free across the block for the NoC links by routing obstructions drawn from the track grid. The power grid runs from M1/M2 rails through M5/M6 straps, also over the macros, to an M8/M9 mesh whose M9 straps are the supply pins; the M7 straps use only the tracks left to the block.

=========== ========= ========= ======================================================
Layer       Width     Pitch     Notes
=========== ========= ========= ======================================================
M5          0.12 um   5.4 um    Vertical, over the macros too, joined to their M4 pins
M5, files   0.12 um   1.536 um  Extra straps over each register file
M6          0.288 um  5.4 um    Horizontal
M7          0.032 um  84 tracks Single-track straps on the tracks left to the block
M8, M9      1.6 um    10.8 um   Top mesh; the M9 straps are the supply pins
=========== ========= ========= ======================================================

A register file draws its 2 mW through its M4 supply rows, and the block's M5 straps crossed each file only once or twice, so the current entered through one via column a rail and the drop there reached 4.6% (run r05). The files' own M5 straps, the denser M7 straps and the halved M8/M9 pitch spread that current.

Each M7 strap meets an M8 strap through a column of 21 V7 cuts that fills their overlap. The kit's via rule gives M7 no enclosure, and the design rules ask 11 nm on two opposite sides, so where an M7 strap ends under an M8 strap, as at txbuf's north core edge, the last cut would lie 4 nm from the line end. The final layout stage takes cuts off such a column, keeping it centred, until both ends clear the strap ends by 11 nm (one cut, 43 nm).

Floorplan of txbuf_north
------------------------

txbuf_north is the same design laid out for a slot against the chip's north edge, with the lanes on the north edge and the host on the south edge. The memories keep their orientation on the die (R0, MX, MY or R180 only), because the routing directions, the NoC tracks on M7 and the memories' own transistors run one way for the whole chip. One row of four banks therefore crosses the block between a south band and a north band. Each bank's two macros face each other across a 10 um channel, low half R180 and high half MX, so that their write data, address and control pins lie at the south end of the channel and their read data at the north end. Banks 0 and 1 and banks 2 and 3 stand 7 um apart, and a spine of cells 18.914 um wide runs through the row between banks 1 and 2. Channels and gaps carry hard blockages, and soft blockages keep the placer out of the eight channel mouths.

The row sets the width, and the cell area of the scan netlist at 52% starting utilization sets the height:

=============================================== ==============
Quantity                                        Value
=============================================== ==============
Cell area of the scan netlist                   12,968.9 um2
Free area needed at 52%                         24,940 um2
Row: 4 x (2 x 33.25 + 10) + 2 x 7 + spine       339.012 um, the core's width
Spine rows between the macros' halos            1,253 um2
Register files with halos                       1,325 um2
Bands, free area plus files less spine rows     73.780 um
Core height, bands plus row and halos           162.00 um
Die                                             343.332 x 166.32 um (57,103 um2)
South band, north band                          37.96 um, 36.04 um
Measured starting utilization                   51.8% of 25,035 um2
=============================================== ==============

The row stands on the M4 pin tracks nearest the middle of the bands. The spine must hold rows: the least row that gets taps is 14 um, and the macros either side keep 2 um halos, so the spine is at least 18 um; 18.914 um (350 sites) leaves rows of 14.9 um. The paths that cross the row mostly do not need it: in run r35's layout 568 nets join the two bands directly, and all but 20 of them route over the macros on M5 and M7 rather than through the spine on M2 to M4. The spine's rows are 65% full, mostly with queue registers of banks 1 and 2, and the clock trunk from the south pins rises through them.

A register file is 33.6 um (or 28 um) deep in a band of about 37 um, so it cuts the band's M2 and M4 tracks, and the band's traffic along the row must cross it on M6. The tag memory stands in the south band east of the spine's foot, 8 um from it, and the descriptor memory 54 um west of it, among the ``host_rd_*`` pins, both against the core's south edge with their pins toward the spine, and the page-list memory at the west end of the north band, 16.2 um from the core's edge, leaving a strip for the AXI4-Lite port buffers. Beside the spine the descriptor memory stood in the way of the completion data's routes from the south pins to the aligner: the repair on the global routes was taken back, the routed repair's second round left 96 markers over it, and the router could not finish (run r38). Moved west, the global routes' crowded edges fell from 2,124 to 715. Lifted 2.16 um off the core's edge, so that routes could pass under them, the south files drew the router's repair routes into the corridor and it could not finish (run r35). Beside the spine in the north band the page-list memory crowded M6 to 137% and the router could not finish over it (run r34).

Pins by edge: the lanes on the north edge, lane 0 at the west end, each lane's 72 pins in order round its clock pin, packed within 8.5 um at the middle of its share of about 36 um, as on txbuf's east edge (spread over the whole share, a lane's bits reached the edges of the skew window); ``pause_*``, ``rx_clk`` and ``rx_rst_n`` at the east end of the north edge; ``core_clk`` and ``cfg_clk`` at the middle of the south edge below the spine, ``host_rd_*``, the resets and the low half of ``host_cpl_data`` west of them and the rest of ``host_cpl_*`` east of them, clear of the register files; ``axi_*`` at the north end of the west edge and ``scan_*`` at the north end of the east edge. Port buffers, spare cells, the power grid, the NoC tracks on M7 and the routing layers are as for txbuf. The clock trees use SLVT buffers and RVT gates, because the farthest registers lie about 330 um from the clock pins against about 230 um in txbuf, and the first tree built of LVT buffers reached 405.6 ps at SS (run r34). The global route stage and the routed repair keep 30% of the slew and load limits in hand, and the routed repair runs in rounds: each round after the first repairs slew and load on the extracted routes of the one before, up to six rounds, because new buffers in the south band near the spine were routed round the register files and over the slew limit (five rounds in run r36).

.. image:: images/txbuf_north_placed.png
   :alt: Placed txbuf_north, one macro row between the south and north bands, spine between banks 1 and 2

The picture shows the placed layout of txbuf_north in release 1.6 (run r38, layout N12).

Clock trees
-----------

The core and configuration trees are built together, because their registers exchange data as synchronous paths, and the flow balances their mean arrivals to within 10 ps. On txbuf's layout of release 1.6 the sign-off command reads the mean arrivals of the two trees 6.2 ps apart at SS and 3.7 ps apart at FF (run r39). The 14 macro clock pins are taken off before the tree is built and each gets its own leaf buffer beside the nearest register leaf, so the macros are clocked with the flops and not on a tree of their own. Each clock gate drives its registers itself, as a leaf buffer would. Before the trees are built, every gate is copied for each cluster of up to 16 of its registers that lie within 15 um of each other, each copy goes to the centre of its cluster, and all gates are sized to ``ICGx4``, so the 871 gates of synthesis become 1,353. The trees are then built from the clock ports alone, and the tree builder balances them against the gates' own delay. A gate with a tree of its own behind it had put up to 150 ps between the gate and its last register, and trees built on gated nets apart from the ports were not balanced at all (run r23). The tree of run r24 holds 498 buffers and 1,353 gates, and the clock tree check reads 43.0 ps of skew and 307.8 ps of insertion delay at SS (release 1.2: 1,134 buffers and 12 gates, 30.9 and 307.1 ps). Each lane's 72 output registers and its forwarding inverter hang on one leaf buffer, and delay cells ahead of the inverter put the data about 12 ps ahead of the lane clock at the pins.

The project's clock tree check measures skew and insertion delay over every register and macro clock pin of ``core_clk`` and ``cfg_clk``, at SS, TT and FF and in each timing mode (``func``, ``func_1000`` and ``shift``), from extracted parasitics. A sink's arrival is the mean of its early and late arrival, so the 5% derate is left out, and insertion counts from the clock port with its driving cell. The lane table takes lane-to-lane clock skew as the latest late arrival less the earliest early one, with the derate and no credit, and the lane clock's high and low times less the duty-cycle error of ``core_clk``. The constraints set no slew limit of their own on clock paths, so the project has no clock slew check; the sign-off command's electrical check holds every pin, clock pins included, to the libraries' slew limits.

The layout stages time with ``scan_en`` free instead of held at 0, so that hold repair also covers the shift paths, whose 10 ns clock leaves setup trivial. Sign-off reads the constraints of each mode as written.

Port buffers
------------

A port buffer must stand within 5.0 um of its pin, centre to centre along x and y. The first row begins 2.16 um inside the die edge, so a buffer in that row is 2.25 um from the centre of its pin (2.16 um, less half the 0.084 um pin depth, plus half the 0.27 um row). The other 2.75 um is what legalization may add, ten rows inward or about seven BUFx4 widths along the edge. The densest stretch needs it: the 106 AXI4-Lite pins lie within 18.8 um of the north edge, and their buffers share the rows of the east strip with logic. Release 1.2's farthest buffer stood 4.7 um from its pin.

The floorplan check (``make floorplan_check``) fails the placed design where a pin's only cell is not the buffer named after it or stands farther than the bound, and the final stage stops on the same rule. In release 1.3 hold repair had put a hold buffer ahead of the port buffer at 367 host inputs, up to 9.4 um from the pin, which is why the nets from the pins are now kept out of repair.

Spare cells
-----------

The layout carries groups of spare cells, so that a functional change after sign-off can be made in the metal layers alone. The groups stand on a staggered grid at a pitch of 25 um over the logic band and the east strip. Rows of groups are 25 um apart and every other row is shifted by half a pitch, so no point between three neighbouring groups is more than 15.6 um from the nearest one (the centre of the triangle that they form). A row whose grid points stop more than half a pitch short of the core edge gets one more group at the edge. A grid point takes a group where at least 40 cells stand within 12.5 um of it after the first global placement, and the point lies at least 6 um inside the core. The group goes to the nearest free place within 8 um of the point, clear of fixed cells, macro halos, placement blockages and the groups placed before it. Where the band is full near the point, the search widens to half a pitch (12.5 um) along x and y, and the placement stage stops if a point finds no place even then, so every such grid point carries a group.

Each group holds the same 18 cells in two abutted rows:

============== ===== ==================================================================
Cell           Count Use
============== ===== ==================================================================
``SDFHx1``     2     A new register bit, such as a control bit, a counter bit or a
                     pipeline stage
``NAND2x1``    2     Address and enable decode
``NOR2x1``     2     Address and enable decode
``AND2x2``     2     Address and enable decode
``OR2x2``      1     Merging two enables or flags
``AO21x1``     2     Adding a term to a read data or next-state bit (old | select & data)
``AO22x1``     1     A two-input multiplexer on a read path
``OAI21x1``    1     A gated term of the other polarity
``XOR2x1``     1     A counter or parity bit
``INVx2``      2     Turning a register's inverted output the right way up
``BUFx4``      1     Driving a select to several gates, or a long new wire
``TIELOx1``    1     Holds every spare input of the group at 0
============== ===== ==================================================================

The mix follows the changes that this RTL is most likely to need after sign-off: register-map bits and fields read over the configuration read path, counter and enable bits, and muxing on the read path. Every register of the design has only an inverted output, so the decode cells come in both polarities and each group has two inverters. Two-input cells are chosen over wider ones because an address or enable decode of any width can be built from them, one group at a time.

The combinational spares have their inputs on the group's tie cell and their outputs open, are placed fixed and are marked ``dont_touch``, so that repair leaves them alone. The spare flops have their data input tied low, their clock pin on the clock of the flops around them (``core_clk`` or ``cfg_clk``, whichever has more flops within 12.5 um of the group), so that the tree builder gives them a leaf like any other sink, and their scan pins stitched into the chains of that clock by location. A flop taken by a change keeps its clock and full scan. The flops are not marked ``dont_touch``, since the tree builder stops on a ``dont_touch`` sink. The spares come in after the first global placement, so the starting utilization is measured without them.

The layout of run r28 holds 50 groups, one on each of its 50 grid points, with 900 spare cells of 110.1 um2, which is 0.76% of the design's own 14,398.6 um2 of cells (without spares, taps, fill and decaps). 97.92% of the logic cells lie within 16 um of a group, and the farthest, a lane scan tap buffer, lies 21.9 um away. Four grid points found no free place within 8 um and took the wider search. The two beside the tag and descriptor memories (at 27.2, 89.7 and 27.2, 189.7 um) moved 12.6 um west and 9.6 um east, and the two at the edge of the north macro row (at 39.7, 214.7 and 114.7, 214.7 um) moved 10.6 um south. The first of them lands beside the group at the west end of its row, so it adds little cover. Release 1.3's layout (run r24) left those four points without a group and held 46 groups, with 95.52% of the logic cells within 16 um and the farthest 24.4 um away. Release 1.2's layout (run r17) held 56 groups, 1,008 cells, 0.76% of its cell area, with 99.45% of the logic cells within 16 um.

``make spare_map`` writes the map of every spare cell (instance, cell, place and clock) from the routed layout to ``views/txbuf_spares.csv``, and reports the group count, the spares' share of the cell area and how far the logic cells lie from the nearest group. The picture shows the placed layout with the groups marked.

.. image:: images/txbuf_spares.png
   :alt: Placed txbuf with the spare cell groups marked

Power
-----

Power is judged over the sustained part of the testbench's ``workload`` run, the 12,000 core cycles over which the run measures line rate, from 3524.835 to 16328.835 ns of the netlist simulation (release 1.6). ``checks/power_window.sh`` derives these times from a run of the unchanged bench on the RTL, built and seeded as the sign-off command's activity run, and ``signoff/txbuf.toml`` gives them to the power check. The rest of the run is configuration, the ramp to 200 frames, the drain and the counter reads, in which a gated design stops most of its registers and an ungated one does not, so a figure over the whole run would flatter the gates. Both figures are given. The function is the same cycle for cycle in releases 1.2 and 1.3, so the same times serve both.

The design's own cells are the power figure less the macros'. Each 256x256 macro is counted at 6 mW and each register file at 2 mW on top of its Liberty power, as the specification's limits give, and the macros' Liberty models draw clock-pin power whether or not the macro is selected, so no saving is taken from gating a macro's clock. The goal is at least 20% below release 1.2's base in the window, at most 36.579 mW.

============================ ==================== ==================== ==========
Figure, mW                   Release 1.2 (r21)    Release 1.3 (r24)    Change
============================ ==================== ==================== ==========
``power_mw``, window         138.581              128.628              -9.953
Own cells, window            45.724               35.464               -22.4%
``power_mw``, whole run      136.254              126.677              -9.577
Own cells, whole run         43.567               33.707               -22.6%
Leakage, window              1.531                1.507
============================ ==================== ==================== ==========

``make power_table`` splits a power run by kind and by unit. The clock pin share of the registers is estimated by a second session with the run's activity, in which every data, scan and output pin of every register is held still, so that what each register still draws is its clock pin's internal power. In the window:

==================================  ============  ============  ============  ============
Kind                                1.2 cells     1.2 mW        1.3 cells     1.3 mW
==================================  ============  ============  ============  ============
Register clock pins (estimated)     21,162        15.878        21,162        7.643
Register data                                     5.441                       6.764
Clock tree buffers and clock gates  1,154         8.178         1,859         7.397
Repair buffers and remapped gates   12,975        7.103         10,081        4.485
Hold buffers                        7,874         2.308         7,139         2.429
Port buffers                        843           0.332         822           0.416
Lane scan tap buffers               477           0.165         576           0.190
Spare cells                         1,008         0.125         828           0.105
Synthesized logic                   64,705        6.193         46,164        6.037
Own cells                           110,198       45.724        88,631        35.464
==================================  ============  ============  ============  ============

The gates halve the registers' clock pin power. The register data row grows by 1.3 mW, because a gated register's clock pin power when its gate is open and the gate's own enable logic now count as data in the split, and the hold multiplexers that fed the outputs back are gone from the synthesized logic. The clock tree draws less although it holds 1,353 gates, because the gates replace most leaf buffers and switch only when open. Repair buffers fall with the smaller core and the 13,988 multiplexers that no longer load the registers' outputs. By unit, in the window:

===================  ==========  ==========  ===========================================================
Unit                 1.2 mW      1.3 mW      Registers behind a gate in 1.3
===================  ==========  ==========  ===========================================================
u_bank0 to u_bank3   13.103      9.429       Queue entries and read registers, each entry on its own gates
u_aligner            7.612       7.889       The skid word only: the other word enables are late and active in 99.6% of cycles
u_egress             7.595       7.147       None: the lane registers load every cycle
clock tree           8.103       7.173
u_desc_fetch         2.212       0.842       Beat register, indexes and read records
u_frame_fetch        2.070       0.619       Frame and next descriptor addresses, lengths and pages
u_page_mgr           1.640       1.488       Frame records, their counts and the drain snapshots
u_stats              2.094       0.102       Every counter
u_regs               0.688       0.177       Settings by class and the global ones
others               0.606       0.597
===================  ==========  ==========  ===========================================================

Run r21 lists release 1.2's registers with a load enable by unit and width, with the share of the window's cycles in which each enable is active (``make load_enables``): 18% on the bit-weighted mean, the banks' queue entries 11 to 14% and their read registers 22 to 28%, the descriptor fetch, frame fetch, settings and counters under 5%, and the aligner 99.6%. From run r27 on, the table takes the registers and their enables as synthesis reads them, and also lists the registers whose only enable is a clock gate of the RTL. For release 1.3 it holds 19,280 bits at 17.8% on the bit-weighted mean, with the same shares by unit as in run r21 to within 0.1 point. A register behind a gate of ``cfg_clk`` counts against ``cfg_clk`` edges. Leakage is 1.5 mW, about 1% of the total, and asks for no threshold work.

Release 1.4 keeps the function and the activity, and closes the 1,000 MHz grade on one layout (section Speed grades). Repair driven by the faster grade keeps 66.7 ps more setup slack at 937.5 MHz than the 937.5 MHz constraints need, so its cost in power is measured in the 937.5 MHz window, where the goal of 36.579 mW still holds. In run r31 the own cells draw 35.940 mW there, 0.476 mW above release 1.3. The power recovery after routing made no change on this layout (run r30), so every resized and threshold-swapped cell is one that repair needed. By kind, in the window:

==================================  ============  ============  ============  ============
Kind                                1.3 cells     1.3 mW        1.4 cells     1.4 mW
==================================  ============  ============  ============  ============
Register clock pins (estimated)     21,162        7.643         21,162        7.671
Register data                                     6.764                       6.812
Clock tree buffers and clock gates  1,859         7.397         2,080         7.771
Repair buffers and remapped gates   10,081        4.485         9,712         4.812
Hold buffers                        7,139         2.429         6,421         2.149
Port buffers                        822           0.416         880           0.363
Lane scan tap buffers               576           0.190         576           0.204
Spare cells                         828           0.105         900           0.114
Synthesized logic                   46,164        6.037         46,897        6.045
Own cells                           88,631        35.464        88,628        35.940
==================================  ============  ============  ============  ============

Leakage of the own cells at the power corner, by threshold voltage (``make power_table``):

=========  ==================  ==================  ==================  ==================
Threshold  1.3 cells           1.3 leakage mW      1.4 cells           1.4 leakage mW
=========  ==================  ==================  ==================  ==================
RVT        80,220 (90.5%)      0.0117              78,171 (88.2%)      0.0118
LVT        4,945 (5.6%)        0.0066              6,206 (7.0%)        0.0078
SLVT       3,466 (3.9%)        0.0706              4,251 (4.8%)        0.0807
All        88,631              0.0889              88,628              0.1004
=========  ==================  ==================  ==================  ==================

The macros add 1.418 mW of leakage in both releases.

At 1,000 MHz the power is an estimate from the same activity: everything but leakage scales with the clock, by 1.067 ns / 1.000 ns (the core period of the activity run), the macros' configured power included. The own cells then draw about 38.34 mW and the block about 137.6 mW, against 35.940 and 129.082 mW at 937.5 MHz (run r31). The static IR drop scales with the current, so the 1.780% of run r31 becomes about 1.90% at 1,000 MHz, within the 3% limit. Both are estimates: no power or IR check runs at 1,000 MHz, because the bench's activity is that of the 937.5 MHz clock.

Size
----

The write queues set the size: each entry holds 520 flops (512 data and 8 address) per bank, and each flop brings an inverter (the scan flop has only an inverted output), so ``WQ_DEPTH`` moves the count by about 4,200 cells a step over the four banks, and by about 6,300 in releases before 1.3, whose entries also had a hold multiplexer on each flop. Depth 1 stalls completions at 257-byte frames, where bank 0 is read twice in a row at each frame boundary while writes follow the same pattern. The reference model's bank schedule (``model/txbuf_ref.py``), with back-to-back frames at egress, one completion word per cycle and a queue that takes a word only when it is not full at the start of the cycle, as ``wr_ready`` is defined, gives these shares of stalled completion cycles:

====== ======== ======== ========
Length Depth 1  Depth 2  Depth 3
====== ======== ======== ========
256    0.00%    0.00%    0.00%
257    25.00%   0.00%    0.00%
513    14.29%   0.00%    0.00%
====== ======== ======== ========

Completions have 1.32% of slack at line rate with 257-byte frames, so depth 1 fails and depths 2 and 3 never stall. The depth is 2 or 3, whichever gives a cell count nearer 50,000 at the first synthesis.

The first synthesis at depth 2 gave 79,430 cells (20,184 registers), and depth 3 adds about 6,300, so the depth stays at 2, the smallest depth that keeps line rate in the accepted range of 1 to 3. The design was far above the estimate of about 50,000 at that depth. Up to release 1.2, synthesis gave 86,440 cells with 21,162 registers and 12,791 um2 of cell area, and the routed layout of run r17 held 110,198 cells once scan, spares, the clock trees, repair and hold buffers were in. The registers that the estimate did not foresee are the frame records (128 of 29 bits, 3,712 flops), the bank read registers (2,048), the statistics counters (about 1,800), the descriptor beat and lookahead registers of the fetch units, and the state of eight descriptor reads per class (about 800).

Release 1.3 replaces most hold multiplexers with clock gates (section Clock gates), with the same registers and function. In run r24 the synthesized netlist holds 68,771 cells without buffers and ties (the sign-off command's ``logic_cells``, the count that its size check holds to the plan) and 68,952 cells in all (``synth_cells``), with 21,162 registers and 871 clock gates; the routed layout holds 88,631 cells (``placed_cells``), 828 spare cells among them, with 14,439.8 um2 of cells (``cell_area_um2``, fill, taps and decaps aside).

Synthesis works to the 1,000 MHz constraints (section Speed grades). In run r39 release 1.6's netlist holds 71,252 cells without buffers and ties (``logic_cells``) and 71,451 in all (``synth_cells``), with 21,389 registers, and txbuf's routed layout holds 90,952 cells (``placed_cells``), 900 spare cells among them, with 14,714.0 um2 of cells (``cell_area_um2``). The repairs of release 1.6 add 2,159 cells to release 1.4's 69,093 and 227 registers: the descriptor fetch's core copy of ``PROD`` with its compare and gate, its ``PROD`` verdicts and configuration-reset drop, the frame fetch's ``QUOTA`` per frame, and the aligner's tag bits kept with each beat.

The planned size was therefore corrected to about 86,000 cells at synthesis and about 108,000 placed, and is about 69,000 and 89,000 from release 1.3 on. The design is neither padded nor cut to meet the first estimate, which stays missed and is kept open in the pending list as its record. The outline follows from the real cell area (section Floorplan), and the die may not grow past 59,500 um2.
