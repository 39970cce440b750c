r34: txbuf_north, the first layouts through global route
========================================================

txbuf_north is txbuf laid out again for the north-edge slot: one row of four banks across the block between a south and a north band, a spine of cells between banks 1 and 2, the lanes on the north edge and the host on the south edge (specification, section "Floorplan of txbuf_north"). Each layout below was built with ``make global_route image LEVEL=txbuf_north THREADS=6`` or ``THREADS=8`` and judged before detailed routing. Placed timing comes from ``make placed_classes LEVEL=txbuf_north PLACED_MODE=func_1000`` (and ``func``), which times the detail placement stage at SS with ideal clocks and sorts the setup ends between cells by unit and class. The clock figures are the flow's own after the tree stage (flow/clock_report.tcl, placement parasitics, late derate included), which read higher than the clock tree check on the routed layout. Global routing figures are the router's congestion report.

Netlist
-------

The first placement used a netlist synthesized to the 937.5 MHz constraints, as run r30's control layout had suggested. At 1,000 MHz it left 81 register ends below zero at SS, worst -141.8 ps (``u_desc_fetch.pick_base[55]``, 30 cells from the read number), and the placer had pulled most of the descriptor fetch's registers into the north band, away from its memory (median y 133.9 um). The netlist synthesized to the 1,000 MHz constraints, placed in the same floorplan, left 14 ends, worst -112.7 ps (bank 0's write queue head into its macro) and -26.4 ps in the descriptor fetch, with the descriptor fetch in the south band (median y 20.8 um). txbuf_north therefore synthesizes to the 1,000 MHz constraints, as txbuf does (flow/levels/txbuf_north.mk); its netlist is byte for byte txbuf's. Run r33 found that power recovery does not depend on which netlist is used.

Layouts
-------

=================================== ============================ ============================
Figure                              N1                           N2
=================================== ============================ ============================
Page-list file                      north band, beside the spine north band, west end
Clock buffers and gates             LVT buffers, RVT gates       SLVT buffers and gates
core_clk after the tree, SS         299.7 to 405.6 ps            259.5 to 332.0 ps
Skew after the tree                 105.9 ps                     72.5 ps
Global route overflow               none                         none
Crowded gcell edges, M2 / M6 / all  2,839 / 5,467 / 9,287        906 / 1,567 / 2,723
Die above 100% of what detailed     6.8%, up to 137% at          5.5%, up to 122% at
routing can fill                    (149.3, 150.5) um            (149.3, 67.3) um
Detailed routing                    36 markers after 579 s,      clean in one pass
                                    more on each retry; stopped
=================================== ============================ ============================

In N1 every marker lay on M6 over the page-list file (x 145 to 155 um, y 125 to 160 um). The file is 33.6 um deep in a north band of 36.6 um, so it cuts the band's M2 and M4 tracks, and the band's traffic along the row has to cross it on M6, which it crowded to 137%. N2 moves the file to the west end of the north band, where nothing passes it, beside a strip of 16.2 um for the AXI4-Lite port buffers. N2's tightest place lies over bank 1's upper macro beside the spine, where the cross-band routes gather. N1's tree, built from LVT buffers and RVT gates from the middle of the south edge, reached 405.6 ps at the far registers, above the 350 ps limit; N2 builds it from SLVT buffers and gates, which are about 2% of the cells.

Overflow by region: neither layout overflowed any gcell edge, at the channel mouths or elsewhere. The brightest spots of N2's guide density on M2 and M3 are the south mouths of banks 1 and 2, and on M6 and M7 the macros either side of the spine.

N2 after the tree, the clock's late arrival (derate included) at the registers of lane 0 is 316.3 to 323.4 ps and at those of lane 7 322.2 to 326.1 ps; at the registers nearest the core's south-west and south-east corners it is 323.7 and 315.8 ps, and at the north-west corner 325.9 ps.

Placed timing of N2 at SS
-------------------------

============ ============ ============ =================== ==========================================
Mode         Ends below 0 Worst        Class                Paths
============ ============ ============ =================== ==========================================
func_1000    9            -27.1 ps     loop (ring of 3)     ``u_sched.offer_len_q[0]`` to ``u_sched.deficit_q[*]``
func_1000    5            -21.2 ps     open chain           pause synchronizer and fetch index into ``u_desc_fetch.pick_*``
func         0
============ ============ ============ =================== ==========================================

No failing end crosses the row: every one starts and ends in the same band. The placer put the descriptor fetch, frame fetch and aligner in the south band, and the scheduler, egress, page manager, statistics and pause logic in the north band, as planned. 2,425 nets have pins in both bands; they route over the macros on M5 and M7 or through the spine, whose rows hold 3,790 cells after the tree, among them 1,460 registers of the banks' queues.

The lever of each class: repair at the tree stage and on the global routes, both driven by the 1,000 MHz constraints, closed both classes, and N2 left no end below zero between registers at any later stage (run r35).

Not measured: the window power after placement. The sign-off command's power check, run on the global route stage's DEF of N2 (``--only power`` with a copy of the configuration whose DEF is that stage's), stopped with "extraction found no routed net", so the first power figure is that of the routed layout (run r35).
