r01: first full-size placement
==============================

The first synthesis of the full RTL at ``WQ_DEPTH`` 2 (commit 8cd6523) gave 79,430 cells with 20,184 registers and 11,921 um2 of cell area, 13,391 um2 after the scan swap. The plan estimated about 50,000 cells with 10,000 scan flops. Depth 3 would add about 6,300 cells, so the depth stays at 2, the value nearer the estimate.

Placed at SS with ideal clocks, 5% on-chip variation, 10% on the macros and 32 ps of setup uncertainty, core setup slack was +8 ps, limited by ``host_rd_addr`` paths (logic depth and the select fan-out from ``host_rd_valid``). The only failing endpoints were the 576 lane outputs at -58 ps, because ideal clocks give the forwarded lane clocks no latency. A trial global route overflowed 159 gcell edges at the channel mouths of banks 1 and 3; soft blockages at the four mouths brought that to 59, all with free tracks, at the same slack.

The core kept the plan's width and grew to 160 x 342 um (1:2.14) for 52% utilization, which is not the 1:1.6 that the requirements ask for. Run r02 derives the outline afresh.
