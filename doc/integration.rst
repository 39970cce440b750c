Integration notes
=================

This page is for the owner of the chip level. It lists what txbuf expects from its neighbours and what is handed over with it.

Clocks
------

``core_clk`` comes from the chip PLL at 937.5 MHz with a duty cycle of 50% plus or minus 0.5% at the pin. ``cfg_clk`` must come from the chip's clock generator as ``core_clk`` divided by two, rising with ``core_clk`` at the block's pins, because core and configuration registers exchange data as synchronous paths and the AXI fabric shares that phase. ``rx_clk`` comes from the receive MAC and is asynchronous to both. The block balances its ``cfg_clk`` tree to its ``core_clk`` tree. Insertion delay is at most 350 ps, to match the MAC and the host bridge.

In scan shift mode the tester drives ``core_clk``, ``cfg_clk`` and ``rx_clk`` at 100 MHz with ``scan_mode`` and ``scan_en`` high and every reset deasserted.

Resets and power-up
-------------------

The resets are asynchronous and active low, and each is synchronized inside the block for assertion and release. Give each reset at least eight cycles of its own clock while that clock runs. At power-up assert ``por_n`` together with ``core_rst_n``, and reset the host bridge at the same time. Afterwards ``por_n`` stays high. Two core resets must lie further apart than the bridge's longest completion latency.

Software start-up
-----------------

1. Program each class's ``RING_BASE_LO``, ``RING_BASE_HI``, ``RING_SIZE``, ``QUANTUM``, ``QUOTA`` and ``FLOOR``, keeping the quotas' sum at or under 256.
2. Set ``STRICT`` for the strict-priority classes and ``ENABLE`` for every class in use.
3. Write descriptors into the ring and move ``PROD`` past them.
4. Reuse a frame buffer once ``DONE`` has passed its descriptor.

After a configuration reset alone, read ``CONS`` of each class and write ``PROD`` equal to it before enabling the class again. After a core reset alone, disable the classes and write each ``PROD`` to 0 first.

Neighbours
----------

The host bridge sits on the west edge and must follow the contract in the interface description: aligned 64-byte beats, beats of one tag contiguous and in address order, the epoch bit returned as issued, and an err beat that also carries last. The receive MAC drives the pause handshake on the east edge, which is asynchronous, and takes the eight lanes with their forwarded clocks. Each lane's data and control bits are valid at least 483 ps either side of the rising edge of its own lane clock at the pins, into 15 fF.

The top level keeps every third M7 track free across the block for the NoC links, starting from the block's origin, and the block's supply pins are its M9 straps.

Hand-off views
--------------

``make handoff`` builds the final database and writes the hand-off views into ``build/flow/final``: the GDS (``txbuf.gds``), the LEF abstract (``txbuf.lef``, which leaves the reserved M7 tracks open), a Liberty timing view for the slow and the fast corner (``txbuf_slow.lib``, ``txbuf_fast.lib``, each written in a session of its own from constraints without driving cells), the final netlist (``txbuf.v``), the SPEF (``txbuf.spef``) and the constraints of both modes (``txbuf_func.sdc``, ``txbuf_shift.sdc``, written by the timer from ``constraints/func.sdc`` and ``constraints/shift.sdc`` as read on the final layout). The fakeram and fakeregfile macros have no layout in the kit, so the GDS leaves them as empty cells of their LEF size for the chip's own views. The lane table with the data-to-clock skew of each lane at SS and FF, the lane-to-lane clock skew and the lane clock pulse widths is written by ``make lane_table`` into doc/lane_table.rst.

Equivalence of the netlists with the RTL is proved in functional mode only, with ``scan_en`` and ``scan_mode`` held at 0 and ``scan_out`` uncompared; the scan chains are checked by the project's shift simulation instead, and the clock-domain crossings by the sign-off command's crossing check.
