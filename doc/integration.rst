Integration notes
=================

txbuf is one flat hard block with 11 SRAM macros, one for each 400GbE port of the chip. The port in the slot against the chip's east edge takes txbuf as laid out in release 1.6; the port in the slot against the chip's north edge takes txbuf_north, the same design laid out again with its lanes on the north edge (section North-edge slot). This page is for the owner of the chip level. It says how to place and connect the block, what its clocks, resets and pause port expect from the chip, how the tester reaches it, and which views come with it.

Figures that depend on the layout come from sign-off run |final_run| (the layout of commit |layout_commit|), and each names the report figure or check that it comes from.

Hand-off views
--------------

Release 1.6 mends six faults of the RTL (README, section Release 1.6) and lays both levels out again. txbuf keeps release 1.3's outline, pins and LEF, so the chip's floorplan does not change, and every mask, the timing models, the constraints and the spare map are new. txbuf_north is 1.62 um taller than in release 1.5, and its south pins moved (section North-edge slot). Both grades of release 1.4 stay (section Speed grades).

``make handoff`` builds every view from the routed layout, and ``make publish_views`` copies the views that you read into views/ of the repository. Each committed view starts with a line that names the rule that wrote it, and views rebuilt from the same layout are equal byte for byte. The sign-off command proves the committed views equal to the rebuilt ones (its ``rebuilt`` check).

=================================== =========== ===============================================================
File                                Committed   Content
=================================== =========== ===============================================================
views/txbuf.lef                     yes         Abstract: size, pins, and obstructions over every layer in use
views/txbuf_slow.lib                yes         Timing model at SS (0.63 V, 100 C)
views/txbuf_fast.lib                yes         Timing model at FF (0.77 V, 0 C)
views/txbuf_spares.csv              yes         Spare cells: instance, cell, place and clock
views/txbuf_func.sdc                yes         Functional constraints at 937.5 MHz as read on the final layout
views/txbuf_func_1000.sdc           yes         Functional constraints at 1,000 MHz as read on the final layout
views/txbuf_shift.sdc               yes         Scan shift constraints as read on the final layout
views/manifest.txt                  yes         Size and SHA-256 of each view above and below, and the commit they come from
build/flow/final/txbuf.gds          no          Layout, with the memory macros as empty cells of their LEF size
build/checks/parasitics/\*.spef     no          Parasitics of the routed DEF, extracted with the kit's one rule set for SS and FF alike
build/flow/final/txbuf.v            no          Netlist without fill, decap and tap cells
doc/lane_table.rst                  yes         Data-to-clock and lane-to-lane skew of the egress lanes in both functional modes
=================================== =========== ===============================================================

Each timing model is written in a session of its own, with only its corner's libraries loaded, from the functional constraints without their port drivers and from the parasitics in the table, which are extracted from the routed DEF as the sign-off command extracts them. The kit gives the memory macros a typical view only, so every figure through a macro is an estimate. Inside the models the macros' delays carry a 10% derate, and in the SS model their setup and hold requirements carry the factors of the specification, section Memories. The SDC files set a BUFx2 driver and a 15 fF load on every port, and name registers inside the block as the reference of the port budgets (below), so read them with the flat netlist, or take them as the block's budgets when you write the chip's own constraints.

Placement
---------

The die is 187.326 um wide and 299.16 um high. Place the block in orientation R0 or MY. Both keep the reserved M7 tracks vertical and the AXI4-Lite port on the north edge. MY mirrors the block about its vertical axis, so the host port lies on the east edge and the lanes on the west edge. Rotations by 90 degrees are not allowed, because the NoC links must cross the block from north to south on M7. MX and R180 are not covered by the block's checks.

Every third M7 track of the block is reserved for the NoC links, and the abstract leaves those tracks open while it blocks the rest of M7 and all of M1 to M6, M8 and M9 over the whole die. Put the block's origin where its reserved tracks fall on the chip's NoC tracks. With the chip's NoC tracks at ``x = t + 0.192 k`` um, an R0 instance needs its lower left corner at ``x = t - 0.016`` um plus a multiple of 0.192 um, and an MY instance at ``x = t - 0.134`` um plus a multiple of 0.192 um. The block's M7 tracks then lie on the chip's 0.064 um grid as well. Keep your own cells and wires out of the block except the NoC links on the reserved tracks, and keep a placement halo of 2.16 um around it, the block's own core margin, so that your rows and taps end clear of its edge.

The signal pins lie at the die edge, on M4 on the west and east edges and on M5 on the north and south edges, on the block's routing tracks. The AXI4-Lite pins sit at the east end of the north edge and the scan pins at the east end of the south edge, over the logic strip beside the macro rows, so the NoC links cross the rest of both edges clear of pins. Every input and output other than the lanes and the clocks drives or is driven by its own port buffer, the only cell on the pin's net, placed within |port_buffer_reach| of its pin (run |final_run|, the farthest port buffer as the final stage reports it), so each pin shows one cell to your driver or load. Hold delay inside the block lies behind the port buffers. The table below gives the pins by edge, and the abstract gives the exact place of each bit.

Pins
~~~~

.. include:: integration_pins.rst

Supplies
--------

The supply pins are the block's M9 straps, VDD and VSS, 1.6 um wide at a pitch of 10.8 um, running north to south over the core's height (the table above gives the first strap of each in an R0 and an MY instance). Run your M9 straps over them at the same places. The block has no other supply pin and needs no level shifter or isolation.

The static drop inside the block, fed at its M9 pins at the sustained workload's power, is |block_ir_drop| of the supply (run |final_run|, figure ``ir_drop_pct``). The drops of the two levels add against the requirement of 3% per rail, so the chip grid may drop at most |chip_ir_share| between its bumps and the block's M9 pins.

Clocks
------

================ ============ =============================================================================
Port             Frequency    What the chip must provide
================ ============ =============================================================================
``core_clk``     937.5 MHz    From the chip PLL, with a duty cycle of 50% plus or minus 0.5% (5.3 ps) at the pin
``cfg_clk``      468.75 MHz   ``core_clk`` divided by two in the chip's clock generator, rising with ``core_clk`` at the pins
``rx_clk``       781.25 MHz   From the receive MAC, asynchronous to both others
================ ============ =============================================================================

The duty cycle of ``core_clk`` matters because each lane clock rises on the falling edge of ``core_clk``, so a duty error moves the lane clock within its data eye. ``cfg_clk`` must keep the phase of ``core_clk`` at the pins, because core and configuration registers exchange data as synchronous paths and the block balances its ``cfg_clk`` tree to its ``core_clk`` tree. No path other than the pause port's synchronizers joins ``rx_clk`` to the other clocks.

The port budgets of the host and AXI4-Lite ports count from the clock at the block's register nearest the mean arrival, so balance the chip's tree to the latency of that register. The table gives it at each corner from the block's pins, with a BUFx2 driving each clock pin as the constraints set. It is written by ``make abstract_timing`` from the final layout.

.. include:: integration_clocks.rst

The clock insertion delay is measured two ways, and both are within the limit of 350 ps. The sign-off command gives |insertion_delay| (run |final_run|, figure ``clock_latency_ns``, the latest of its clock arrival figures, here ``core_clk`` at SS). The project's clock tree check (``make clock_tree``) gives |own_insertion|, the latest arrival at any register or macro clock pin of ``core_clk`` and ``cfg_clk`` (a register file's read clock at SS), counted from the clock port with its BUFx2 driver as the mean of early and late arrival. The worst hold slack left inside the block is |hold_margin| (figures ``hold_slack_ns`` and ``hold_slack_func_FF_ns``). Flat timing across a hierarchy can read hold a few picoseconds worse than the block alone, so time hold flat across the boundary where that margin is small.

Timing with the models
~~~~~~~~~~~~~~~~~~~~~~

The models carry setup and hold of the host, AXI4-Lite and scan ports. Their setup and hold arcs hold the block's 5% derates already, and their clock-to-output arcs and clock tree delays do not, so set your own derates as the block's constraints do. ``make abstract_timing`` times a wrapper that holds the block by its model and compares each port group with flat timing of the routed block in both functional modes, each with its own constraints, once with the BUFx2 driver of the constraints on every input and once with BUFx24, the kit's strongest buffer. The check fails where a group differs by more than 2 ps. On the layout of run |final_run| every carried group agreed within |model_agreement| at SS and FF with either driver. The hold of the inputs inside the block depends on your driver, as the table gives (worst hold slack of each group in flat timing, from the same check):

.. include:: integration_hold.rst

The models cannot carry three kinds of check, and the chip must time them as follows:

- Lane outputs. Each lane's data and its forwarded clock share the core tree inside the block, and the model gives them as separate arcs, so derates on your side split that common path without the credit that flat timing gives it, and the lanes read tens of picoseconds too pessimistic. The lanes are timed inside the block against their own forwarded clocks at the pins, and the lane table, Egress lane timing, gives the result. Each grade's window holds at the block's pins, so route each lane's 72 bits and its clock to the MAC as a matched bundle, and budget the skew that your routing adds against the MAC's own window.
- Lane clock pulse widths. The high and low times of each grade are checked at the block's pins, in the lane table. Your buffering of the lane clocks must not narrow them further than the table's margin.
- Asynchronous bounds. The pause inputs, ``pause_ack``, the raw resets and the paused levels into core have ``set_max_delay -ignore_clock_latency`` bounds that the block meets on its own, and the models give them as ordinary arcs that include the clock tree. Hold the bounds in the next section on your side.

Speed grades
------------

The block is one layout for two products, and you choose the grade with the clock. The 937.5 MHz product is the one that the specification's limits describe. The faster product runs ``core_clk`` at 1,000 MHz and ``cfg_clk`` at 500 MHz, again ``core_clk`` divided by two and in phase at the pins, with ``rx_clk`` unchanged at 781.25 MHz. The LEF, the pins, the timing models and the function are the same in both, and the constraints of each grade come as a view of their own: views/txbuf_func.sdc for 937.5 MHz and views/txbuf_func_1000.sdc for 1,000 MHz.

=============================== ========================= =========================================
Item                            937.5 MHz                 1,000 MHz
=============================== ========================= =========================================
``core_clk``, lane clocks       1066.667 ps               1000 ps
``cfg_clk``                     2133.333 ps               2000 ps
``core_clk`` duty cycle         50% +- 0.5% (5.3 ps)      50% +- 0.5% (5 ps)
Host ports outside              480 ps                    480 ps
AXI4-Lite ports outside         1,173 ps                  1,173 ps
Lane bits valid, either side    483 ps                    450 ps
Lane clock high and low         at least 480 ps           at least 450 ps
Lane-to-lane clock skew, load   150 ps, 15 fF             150 ps, 15 fF
``PACE_GAIN`` for 400 Gb/s      160, the reset value      150, written by software
Constraints                     views/txbuf_func.sdc      views/txbuf_func_1000.sdc
=============================== ========================= =========================================

The 1,000 MHz lane figures are the faster product's receiver figures, and the chip's MAC must accept them: each lane bit valid at least 450 ps either side of its lane clock's rising edge at the block's pins, and the lane clock high and low for at least 450 ps there. They keep the skew budget of plus or minus 50 ps per lane that 483 ps leaves at 937.5 MHz, and 450 ps is 90% of the half period, as 480 ps is at 937.5 MHz. The 937.5 MHz figures cannot hold at 1,000 MHz, because 483 ps either side would leave -20 ps on the setup side before any skew. The lane table gives every lane's skew and pulse widths in both grades.

The host bridge and the control fabric keep their absolute budgets in the faster grade, so the AXI4-Lite paths have 827 ps inside the block against 960 ps at 937.5 MHz. The port registers sit within 5% of the period of the mean clock arrival in both grades, as the sign-off command holds them.

Pacing
~~~~~~

Pacing holds frame starts to the line with a balance that gains ``PACE_GAIN`` every core cycle, while each frame start costs 3 x (length + 20), with the length in bytes. The reset value of 160 gives 53 1/3 bytes per cycle, which is 400 Gb/s at 937.5 MHz, so the 937.5 MHz product needs no write. At 1,000 MHz the same value sends 426.7 Gb/s, above the line, and the lanes have no back-pressure to stop it.

In the 1,000 MHz product, write 150 to ``PACE_GAIN`` (50 bytes per cycle, 400 Gb/s) after power-up and after every configuration reset, because the reset restores 160. A configuration reset alone leaves the core sending the frames that it already holds, paced at 160 until your write takes effect, so make it the first register write after the reset. The project's pacing check (``make pacing``) runs the reference model with both values at their clocks and holds each to 400 Gb/s within 0.01%. ``make pacing_rtl`` runs the RTL at 1,000 MHz, writes 150 over AXI4-Lite and measures the frames at the lanes in the same way, over 20,000 cycles of the workload's frame mix on four classes: it reads 400.006 Gb/s, and 426.661 Gb/s when 160 is left in place.

Pause port and resets
---------------------

The pause handshake is four-phase and asynchronous. The MAC raises ``pause_req`` with ``pause_class_en`` and ``pause_quanta`` stable, keeps them stable until ``pause_ack`` rises, then lowers ``pause_req`` and waits for ``pause_ack`` to fall. ``pause_req`` enters a two-flop synchronizer on ``rx_clk``, and the class enables and quanta are captured at least two ``rx_clk`` cycles after it, once the synchronized request rises. The block bounds each pause input from its pin to its first register by one ``rx_clk`` period (1,280 ps), which uses the whole skew that this capture allows, so ``pause_class_en`` and ``pause_quanta`` must reach the pins no later than ``pause_req`` does. ``pause_ack`` rises at the third ``rx_clk`` edge that samples ``pause_req`` high, and falls at the third that samples it low. ``pause_ack`` leaves a register on ``rx_clk`` within 1,280 ps of its clock edge and must enter a synchronizer in the MAC.

The resets are asynchronous and active low, and each is synchronized inside the block by three flops on its own clock, for assertion and release alike. Hold each for at least its minimum length while its clock runs:

================ ================= ===========================================================
Reset            Minimum length    Order
================ ================= ===========================================================
``core_rst_n``   8 ``core_clk``    At power-up together with ``por_n`` and the host bridge's reset
``cfg_rst_n``    8 ``cfg_clk``     Any time, alone or with the others
``rx_rst_n``     8 ``rx_clk``      Any time, alone or with the others
``por_n``        as ``core_rst_n`` Only together with ``core_rst_n``, and only at power-up
================ ================= ===========================================================

Assert and release ``por_n`` only while ``core_rst_n`` is low. Two core resets must lie further apart than the host bridge's longest completion latency, because completions of reads issued before a reset are told apart only by an epoch bit. Every ready and acknowledge output is low while its logic is in reset and rises no earlier than the third rising edge of its clock after the reset pin rises. What each reset clears alone is given in the specification, section "Resets".

Software start-up
~~~~~~~~~~~~~~~~~

1. Program each class's ``RING_BASE_LO``, ``RING_BASE_HI``, ``RING_SIZE``, ``QUANTUM``, ``QUOTA`` and ``FLOOR``, keeping the quotas' sum at or under 256.
2. Set ``STRICT`` for the strict-priority classes and ``ENABLE`` for every class in use.
3. Write descriptors into the ring and move ``PROD`` past them.
4. Reuse a frame buffer once ``DONE`` has passed its descriptor.

After a configuration reset alone, read ``CONS`` of each class and write ``PROD`` equal to it before enabling the class again. Disable every class before a core reset alone; after it, write each ``PROD`` to 0 before enabling the classes again. A class left enabled reads its ring again from entry 0 up to the ``PROD`` it kept, if that ``PROD`` is at most ``2^RING_SIZE``, and otherwise fetches nothing until ``PROD`` is written.

Neighbours
~~~~~~~~~~

The host bridge sits on the west edge and must follow the contract in the interface description: aligned 64-byte beats, beats of one tag contiguous and in address order, the epoch bit returned as issued, and an err beat that also carries last. Host ports have 480 ps outside the block, and AXI4-Lite ports 1,173 ps. Each lane's data and control bits are valid at least 483 ps (450 ps in the 1,000 MHz grade) either side of the rising edge of its own lane clock at the pins, into 15 fF.

Test
----

The block has 16 scan chains of scan flops, stitched by placement, and none mixes clock domains. The chain table above gives each chain's clock, length and ports. The scan flops have only an inverted output, so a chain inverts its data where it holds an odd number of flops and inverters, and the project's shift simulation (``make scan_shift``) flushes every chain through the routed netlist.

To shift, the tester sets ``scan_mode`` and ``scan_en`` to 1 and drives ``core_clk``, ``cfg_clk`` and ``rx_clk`` at 100 MHz from one timebase, so the three clocks are synchronous then. It holds every reset deasserted. Scan mode routes the raw resets past their synchronizers, and every clock gate takes ``scan_en`` on its test enable, so every flop shifts. For capture the tester lowers ``scan_en``, keeps ``scan_mode`` at 1 and pulses the clocks at the shift frequency. Capture is not a timed mode of its own: its paths are the functional ones, timed at 937.5 MHz with ``scan_mode`` at 0, except those through the reset bypass, so keep capture at 100 MHz. The functional ports carry nothing while the tester works, and the neighbours must ignore them.

Power
-----

On the sustained workload of the testbench, at line rate with classes pausing and resuming, the block draws |workload_power| (run |final_run|, figure ``power_mw``, at the sign-off command's power corner), of which |workload_leakage| is leakage. The leakage at SS and FF is in the clock table above. Each 256x256 macro is counted at 6 mW and each two-port register file at 2 mW, as the specification's limits give, so the power is an estimate.

Lane table
----------

The lane table, Egress lane timing, gives each lane in both functional modes at SS and FF, from the routed layout with extracted parasitics. Skew is the arrival of the lane's data and control bits at the pins less the arrival of its own clock at its pin, with the credit for their common path. Every bit must lie within the window of its mode, which is the receiver's valid time less uncertainty and the duty-cycle error of ``core_clk``. The clock columns give each lane clock's latency at its pin, and the offset of the latest lane from the earliest must stay within 150 ps. High and low times must be at least the receiver's figure. The specification's figures, 483 ps valid either side of the lane clock's rising edge and 480 ps high and low, bind the 937.5 MHz grade (mode ``func``). The 1,000 MHz grade (mode ``func_1000``) is held to the faster product's receiver figures, 450 ps valid either side and 450 ps high and low, which keep the same skew budget of +-50 ps per lane. The MAC of the faster product must accept them.

What equivalence and the crossing check cover
---------------------------------------------

Equivalence of the netlists with the RTL is proved in functional mode only, with ``scan_en`` and ``scan_mode`` held at 0 and ``scan_out`` not compared. The scan chains are checked by the project's shift simulation instead. The sign-off command's crossing check covers every crossing inside the block (the pause synchronizer, the qualified class enables and quanta, the paused levels into core and the reset synchronizers) and holds each to its listed scheme. Crossings on the chip side of the pins are yours to check.

The synthesized netlist is also proved against the function of release 1.2 (``make equiv_release``), because the proofs above compare the layout with the current RTL and so cannot see a clock gate enable written wrong into that RTL. The reference is the release RTL with its STATUS patch, kept in ``tests/fixtures/release_1_2``. Every clock gate is read as the load enable of the flops behind it, both the bank and class gates of the release and the gates that synthesis infers, so the proof shows that every register loads the same value in every cycle. It does not cover glitches on the gated clocks, the latch inside each gate (its enable must settle before the clock rises, which the timing checks cover), shift mode, in which ``scan_en`` opens every gate, or what a gate passes before its first rising edge after power-up. The proof runs in two steps through a netlist that synthesis builds from the release copy, and the placed netlist is tied to it only through the current RTL.

North-edge slot
---------------

The second port's slot lies against the chip's north edge, beside its own SerDes, so its lanes must leave the block on the north edge. Turning txbuf a quarter is not allowed, because the routing directions, the NoC tracks on M7 and the memories' orientation are fixed for the whole die, so that port takes txbuf_north: the same RTL, function, clocks, modes, speed grades and port budgets as txbuf, laid out for a slot wider than tall. Its views name the cell ``txbuf_north``, so both layouts can stand in one chip database. ``make handoff LEVEL=txbuf_north`` builds them, and a renaming step writes them from the layout under that name; ``make rename_check LEVEL=txbuf_north`` compares each with its input (the GDS equal with its top cell named back, the netlist proved equal by the equivalence checker, the LEF, the timing models and the constraints equal but for the name).

=========================================== =========== =========================================================
File                                        Committed   Content
=========================================== =========== =========================================================
views/txbuf_north/txbuf_north.lef           yes         Abstract of the north-edge layout
views/txbuf_north/txbuf_north_slow.lib      yes         Timing model at SS
views/txbuf_north/txbuf_north_fast.lib      yes         Timing model at FF
views/txbuf_north/txbuf_north_func.sdc      yes         Functional constraints at 937.5 MHz
views/txbuf_north/txbuf_north_func_1000.sdc yes         Functional constraints at 1,000 MHz
views/txbuf_north/txbuf_north_shift.sdc     yes         Scan shift constraints
views/txbuf_north/txbuf_north_spares.csv    yes         Spare cells
views/txbuf_north/manifest.txt              yes         Size and SHA-256 of each view, and the commit they come from
build/txbuf_north/views/txbuf_north.gds     no          Layout, top cell ``txbuf_north``
build/txbuf_north/views/txbuf_north.v       no          Netlist, module ``txbuf_north``
doc/txbuf_north/lane_table.rst              yes         Lane timing of txbuf_north in both functional modes
=========================================== =========== =========================================================

The die is 343.332 um wide and 166.32 um high. Place it in R0, with the lanes on the north edge; MY keeps the lanes north and mirrors lane 0 to the east end, which the block's checks do not cover. The NoC rule is txbuf's: every third M7 track from the die origin (x = 0.016 + 0.192k um) is left free across the block, so an R0 instance needs its lower left corner at ``x = t - 0.016`` um plus a multiple of 0.192 um for the chip's NoC tracks at ``x = t + 0.192 k`` um. The supply pins are the M9 straps as in txbuf, at the same pitch, and the block's static drop is |north_ir_drop| (run |north_run|).

=================================== ==================================================================
Edge                                Ports
=================================== ==================================================================
North                               ``lane0_`` to ``lane7_``, lane 0 at the west end, each lane's 72 pins in order round its clock pin; ``pause_*``, ``rx_clk`` and ``rx_rst_n`` at the east end
South                               ``core_clk`` and ``cfg_clk`` at the middle; ``host_rd_*``, ``core_rst_n``, ``cfg_rst_n``, ``por_n`` and ``host_cpl_data[255:0]`` west of them; the rest of ``host_cpl_*`` east of them
West                                ``axi_*`` at the north end
East                                ``scan_*`` at the north end
=================================== ==================================================================

The table of every pin is in |north_pins|. The clocks, resets, pause handshake, port budgets, lane figures and the scan interface are txbuf's in both grades, and so is the software: in the faster product write ``PACE_GAIN`` to 150 for both ports, txbuf and txbuf_north alike, after power-up and after every configuration reset.

What differs from txbuf is the layout behind the pins. The farthest registers lie about 330 um from the clock pins, so the clock trees use faster cells and reach |north_insertion| of insertion delay against txbuf's |own_insertion|, with |north_skew| of skew (clock tree check, run |north_run|). The timing models of txbuf_north therefore give longer clock-to-output and shorter setup arcs than txbuf's at the same pins, so time each instance with its own models. They agree with flat timing of txbuf_north within 1.1 ps in every carried port group (run r41). Its lane table:

.. include:: txbuf_north/lane_table.rst


Open items
----------

- The abstract is checked in orientation R0 only. MY follows from it by mirroring, and MX and R180 are not covered.
- Leakage at SS and FF comes from the libraries without activity. Power on the workload is measured at the sign-off command's power corner only.
- Capture with ``scan_mode`` at 1 and ``scan_en`` at 0 is not a timed mode.

.. |port_buffer_reach| replace:: 4.40 um
.. |final_run| replace:: r39
.. |layout_commit| replace:: 7ddd393
.. |block_ir_drop| replace:: 1.79%
.. |chip_ir_share| replace:: 1.21%
.. |insertion_delay| replace:: 286.5 ps
.. |own_insertion| replace:: 300.9 ps
.. |model_agreement| replace:: 0.6 ps
.. |hold_margin| replace:: +7.0 ps at a lane output at SS, and +10.2 ps at FF, in both grades
.. |workload_power| replace:: 129.1 mW in the sustained window of the run at 937.5 MHz (about 137.7 mW at 1,000 MHz, an estimate from the same activity)
.. |workload_leakage| replace:: 1.52 mW
.. |north_run| replace:: r39
.. |north_ir_drop| replace:: 1.75%
.. |north_insertion| replace:: 303.2 ps
.. |north_skew| replace:: 48.8 ps
.. |north_pins| replace:: doc/integration_pins_txbuf_north.rst
