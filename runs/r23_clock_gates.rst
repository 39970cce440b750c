r23: clock gates in place of hold multiplexers, layout trials
=============================================================

Release 1.3 replaces hold multiplexers with clock gates. These trials ran the whole flow from synthesis to the final stage on a work branch, each with the project's clock tree and lane checks, and several with the power check in the window of run r21 (own cells, ``power_mw - macro_power_mw``, against 45.724 mW for release 1.2's base) or with ``--only slack,electrical,clocks``. The branch's final state is on main as commits 5c43b1c (synthesis), 0842f45 (RTL) and 3141682 (layout), and its layout is byte for byte the one that run r24 signs off.

First trial: every enable group gated, trees behind every gate
--------------------------------------------------------------

Synthesis inferred 1,438 gates for 11,117 bits in groups of 8 and up, after the bank and class gates of the RTL had become plain enables. Cells fell from 86,440 to 72,564. The tree builder gave every gated net a tree of its own, a root buffer of the main root's size (733 ``BUFx24``) and one or two leaf buffers, so the tree grew from 1,154 cells to 3,129 buffers. The clock tree check passed (skew 39.7 ps, insertion 308.6 ps), but over the whole run the design's own cells drew 44.21 mW against 43.57 mW for release 1.2: the registers saved 1.8 mW, and the tree cost 3.1 mW more. Most wide groups had already been behind the bank and class gates, and synthesis had left 2,166 bits with a late or untimed enable and every register whose enable holds its synchronous reset, since that reset reaches the logic through the synchronizer's fixed bypass cell.

Gates in the RTL where synthesis leaves them
--------------------------------------------

The statistics counters (49 gates), the frame records' counts (8), the settings (9), the descriptor fetch's indexes and read records (8) and its beat register (1) got gates in the RTL, synthesis was told to put at most 16 registers behind a gate and none behind a gate of the RTL, and the root buffer behind each gate was shrunk after the tree was built. The window's own cells fell to 38.81 mW (-15.1%), then with the settings and the descriptor fetch gated to 36.73 mW (-19.7%), and with the beat register to 36.26 mW (-20.7%). The scan chains were stitched so that they pass the registers of one gate in one run, which took the hold buffers from 12,883 to 9,909, because a shift path between registers of one gate sees no skew.

Two faults came up on the way. A single gate for all settings clocked them late, and a path from a setting into the descriptor pick missed setup by 3.1 ps at the flow's estimate; a gate per class and one for the global settings keep each tree small. The timing-driven global placement put a buffer on ``lane1_ctrl[7]``'s output, whose register also fed a far scan input, and the lane table failed on lane 1 (a bit 37.1 ps ahead of its clock against -37.0 ps, another 14.1 ps behind against 13.0 ps). The lane outputs are now ``dont_touch`` during that placement and the detailed placement's repair, and the clock tree stage moves their scan loads behind tap buffers as before.

Insertion delay
---------------

With trees behind the gates the insertion delay moved between trials by up to 50 ps with small netlist changes, and four layouts missed the 350 ps limit:

=============================================================== ========= =============
Tree behind the gates                                            Skew ps   Insertion ps
=============================================================== ========= =============
Stock trees, root shrunk to ``BUFx4``                            56.5      346.9
Stock trees, root shrunk to ``BUFx8``                            45.1      359.2
As above, gates that drive leaf buffers sized to ``ICGx2``       41.2      356.5
Root buffers kept where they drive leaf buffers                  42.3      358.3
Same, sink clusters of 30 in place of 24                         43.1      353.2
Small gates drive their registers, larger nets get trees apart   279.9     436.6
Each gate copied per cluster of its registers, no tree behind    43.0      307.8
=============================================================== ========= =============

The tree builder reported why: it reached a gate up to 153 ps before the gate's last register, because every gate had a root and a leaf buffer behind it, and it balanced the rest of the tree to that depth. Trees built on gated nets apart from the clock ports were not balanced against the main tree at all, and a gate of the smallest size driving its registers over the band gave a slew of 320 ps at a register. In the last layout each gate is copied for every cluster of up to 16 of its registers within 15 um of each other, each copy is placed at its cluster's centre and sized to ``ICGx4``, and the trees are built from the clock ports alone. The 871 gates of synthesis become 1,353, the tree builder reaches a gate 86 ps before its last register, and the tree holds 498 buffers:

=================================== ==================== ====================
Clock tree, window power            Release 1.2 (r17)    Release 1.3 (r24)
=================================== ==================== ====================
Buffers                             1,134                498
Clock gates                         12 ``ICGx1``         1,353 ``ICGx4``
Leaf drivers                        1,005                1,622
Mean registers on a leaf            20.6                 12.8
Power of buffers and gates          8.11 mW              7.19 mW
Skew, insertion (clock tree check)  30.9 ps, 307.1 ps    43.0 ps, 307.8 ps
Hold buffers                        7,874                7,139
=================================== ==================== ====================

The same layout passed the lane table (skew -30.1 to +6.8 ps against -37.0 to +13.0 ps), the sign-off command's slack, electrical and clocks checks, and drew 35.46 mW in its own cells in the window (-22.4%).

Buffers and power recovery
--------------------------

Release 1.2's base carried 13,311 repair buffers and 7,874 hold buffers. In the last layout, the 7,139 hold buffers stand in 3,941 chains: 1,419 end at macro inputs, which the macros' Liberty holds to up to 50 ps of hold at every corner; 1,027 start at the block's inputs, which the budgets give 0 ps of minimum delay; 881 end at scan inputs between registers on different leaves, against 4,346 before the chains passed the registers of one gate in one run; the rest lie on paths between registers. No chain was found without one of these causes, and the flow's hold margins (20 ps after the tree, 10 ps on the global routes, 5 ps after routing, at the slow corner) are what keep +6 ps of hold at FF after extraction, so they stay. Of the 9,386 repair buffers, 4,004 drive one load, in chains along nets that cross the band, 1,403 drive 20 loads or more, in the fanout trees of the word enables and selects and of the bank write data, which reaches eight queue entries over four banks, and 2,300 span 60 um or more. The gates took 13,988 hold multiplexers off the registers' outputs and the core shrank, which took the repair buffers from 12,975 to 10,081 with the remapped gates.

The stage after routing now gives the setup slack beyond 20 ps back as power (``repair_timing -recover_power 100 -setup_margin 20``), then repairs hold again: in the last layout it resized 7,362 cells, 3,868 to a smaller size and 3,201 to a slower threshold, and 293 to a larger one.

What was not tried
------------------

Useful skew, multibit cells and a trunk of our own were not tried. Registers with a synchronous reset in groups too narrow for a gate of the RTL each, and the aligner's words, whose enables are late and active in 99.6% of cycles, keep their multiplexers.
