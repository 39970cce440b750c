r03: first routed database
==========================

The first routed and GDS-complete run reached detailed routing with no overflow and no router markers. Core setup slack was +50 ps at SS, but hold at FF missed by 12.8 ps at the bank 2 write data pins (``wd_in``) and the lanes missed their window by up to 30.8 ps. Repair now runs at both corners after global routing, which cleared the macro hold.

Two faults of the flow itself showed in this run and the next. The timing views first showed a hold miss of 35 ps at scan inputs that did not exist: the constraints had been read before the parasitics, so the reference pin of the port budgets was taken from unrouted wires. The constraints are now read after the SPEF. After an RTL change, detailed routing left 41 to 54 markers at the pins of the east register file. Moving the file 1 um from the edge gave 364 markers, and 15 um from the edge with a 5 um soft keep-out along its pin side routed clean; a retry step reroutes any net that the router's report names and fails the stage if a marker remains.
