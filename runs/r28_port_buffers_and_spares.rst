r28: port buffers first at every pin, a spare group at every grid point
=======================================================================

Two faults of the release 1.3 layout (run r24) were fixed in the flow, and ``make final THREADS=4`` rebuilt the layout from placement on (commit d4fec6f). A run before the step comments of that commit were added gave the same report lines in every stage.

Port buffers
------------

The port buffers of release 1.3 stood at their pins, but hold repair after the clock tree, after global routing and in the ECO stage had buffered the nets between 367 host inputs and their port buffers. The first cell at those pins was a hold buffer (BUFx2 or BUFx4), the farthest 9.41 um from its pin. The final stage's report measured any cell on a port's net, so it gave that figure without saying that the cell was not a port buffer::

    final: farthest cell 9.4 um from its pin (host_cpl_data[142] to hold22096)

Each port buffer is now named after its pin (``host_cpl_data_142__port``), and the nets from the pins to their port buffers are kept out of repair in detailed placement, the clock tree, global routing and the ECO stage, so hold repair buffers behind the port buffer. The first trial stopped in the clock tree stage, which refused to connect the clock gate copies to the net of the ``scan_en`` pin itself, now kept unchanged. Each copy now takes its scan enable from the net of the gate that it copies, which lies behind the ``scan_en`` port buffer. The final stage stops where a pin's only cell is not its port buffer or stands more than 5.0 um from the pin (specification, section Port buffers), and the floorplan check holds the placed design to the same rule. ``make floorplan_check-negative`` shows the check failing on a copy of the placed design with a hold buffer ahead of the ``host_cpl_data[142]`` buffer and the ``host_rd_valid`` buffer drawn 8 um inward::

    FAIL: every pin's first or last cell is its port buffer (880 pins, 1 not)
    FAIL: port buffers within 5.0 um of their pins, farthest 11.26 um (host_rd_valid)

Spare cells
-----------

Four grid points of release 1.3 found no free place within 8 um and were passed by with a message, two beside the tag and descriptor memories and two at the edge of the north macro row. A point now searches out to half a pitch (12.5 um) where the nearer search fails, the groups placed before it count as taken, and the placement stage stops where a point finds no place even then::

    spare: grid point at 27.2 89.7 um moved to 12.37 90.18 um
    spare: grid point at 27.2 189.7 um moved to 34.61 189.54 um
    spare: grid point at 39.7 214.7 um moved to 37.42 204.12 um
    spare: grid point at 114.7 214.7 um moved to 112.43 204.12 um
    spare: 50 groups on 50 grid points, 900 cells, 110.1 um2

The group of the point at 27.2, 89.7 um lands beside the group at the west end of the same row, so it adds little cover there.

Results
-------

=============================================== ====================== ======================
Figure                                          r24 (release 1.3)      r28
=============================================== ====================== ======================
Pins whose first or last cell is a hold buffer  367                    0
Worst first or last cell from its pin           9.41 um (hold buffer)  4.40 um (port buffer)
Spare groups on grid points                     46 of 50               50 of 50
Spare cells                                     828, 101.3 um2         900, 110.1 um2
Logic cells within 16 um of a group             95.52%                 97.92%
Farthest logic cell from a group                24.4 um                21.9 um
Setup, core paths, final stage                  +16.9 ps               +6.5 ps
Hold, core paths, final stage                   +28.1 ps               +25.4 ps
Lanes, setup and hold, final stage              +8.2 and +7.0 ps       +7.3 and +5.3 ps
Hold buffers                                    7,139                  6,398
Cells without fill and taps                     88,642                 88,443
=============================================== ====================== ======================

The final stage's timing lines (``build/flow/final/final.log``) before and after::

    r24  final: core paths, worst setup +16.9 ps at u_desc_fetch.pick_size[1]$_DFFE_PP_/D, hold +28.1 ps at u_regs.ring_prod[4]$_SDFFE_PP0P_/SI
    r24  final: lanes with the whole clock path credit, worst setup +8.2 ps, hold +7.0 ps (the tool's -12.3 and -14.0, see lanes.txt)
    r28  final: core paths, worst setup +6.5 ps at u_sched.balance_q[2]$_SDFF_PP0_/D, hold +25.4 ps at u_sched.offer_slot_q[2]$_DFF_P_/SI
    r28  final: lanes with the whole clock path credit, worst setup +7.3 ps, hold +5.3 ps (the tool's -12.8 and -13.6, see lanes.txt)

No core end and no lane is below zero. A layout with the spare fix alone, built in the same way, gave +13.6 ps of core setup, +26.0 ps of hold and +8.0 and +6.7 ps on the lanes, with a hold buffer 6.8 um from ``host_cpl_data[314]`` as its first cell. The worst setup end of r28 lies in the scheduler, away from every port, so the loss against that layout comes from the changed placement of the hold buffers and not from a port path. In both new layouts the power recovery of the ECO stage resized no cell, where release 1.3's had made 7,362 cells smaller, so the power of r28 is likely above run r24's.

Sign-off slack
--------------

``signoff run signoff/txbuf.toml --only placement,slack --out build/signoff/r26_layout -j 4`` on the final layout passed placement (4 of 4 items) and slack (36 of 36 items, paths through the macros being estimates on their typical-only views)::

    setup/func/SS          0.011446 ns, u_sched.start_cost_q[0]$_DFFE_PP_/QN to u_sched.balance_q[2]$_SDFF_PP0_/D
    output_setup/func/SS   0.007913 ns, u_egress.u_lane[1].data_q[5]$_SDFF_PP0_/QN to lane1_data[5]
    output_hold/func/SS    0.004847 ns, u_egress.u_lane[6].data_q[21]$_SDFF_PP0_/QN to lane6_data[21]
    hold/func/FF           0.009843 ns, u_stats.pauses[33]$_SDFF_PP0_/QN to u_stats.pauses[34]$_SDFF_PP0_/SI

=============================================== ====================== ======================
Sign-off slack                                  r24                    r28
=============================================== ====================== ======================
Setup between registers, SS                     +24.8 ps               +11.4 ps
Setup, lane output, worst corner                +6.2 ps (FF)           +7.9 ps (SS)
Hold, lane output, SS                           +6.9 ps                +4.8 ps
Hold, worst at FF                               +9.8 ps                +9.8 ps
=============================================== ====================== ======================

The worst lane hold at SS fell from +6.9 to +4.8 ps (lane 6), still positive. The lane trim moves a lane only in steps of a few picoseconds, so a new placement can leave a lane nearer one side of its window.

On the placed design, ``make ci-early`` passed (placement, constrained and sdc, lock not applicable in this work tree), and ``make ci-equiv`` proved the placed netlist, renamed port buffers and new spare groups included, equal to the RTL in 20 s. ``make floorplan_check`` passed with every pin's only cell its port buffer (880 pins) and the farthest 4.40 um away (``axi_bready``), and ``make floorplan_check-negative floorplan_check-settings`` failed both bad inputs as it should.

Not run here
------------

The other sign-off checks, the power run and the project's own checks but for the floorplan check were not run on this layout. The views, the spare map in views/ and the integration notes still describe the layout of run r24.
