r30: closing the 1,000 MHz grade
================================

Four layouts were built on the way to release 1.4's, each with the whole flow (``make final THREADS=8``, about four minutes) and timed by the sign-off command's slack and electrical checks in all three modes (``--only slack,electrical``, and power where it is named, each run in its own output folder). The figures are at SS in ``func_1000`` unless a row says otherwise.

========================================== ============ ============= ============= ============= =============
Layout                                     r29 (1.3)    B             A             C             D
========================================== ============ ============= ============= ============= =============
Synthesis constraints                      937.5 MHz    937.5 MHz     1,000 MHz     1,000 MHz     1,000 MHz
Placement, tree and repair constraints     937.5 MHz    1,000 MHz     1,000 MHz     1,000 MHz     1,000 MHz
Port buffers first, a group at every point no           no            no            yes           yes
Release 1.3's pins                         yes          no            no            no            yes
Worst setup between registers              -41.9 ps     +18.5 ps      +10.3 ps      +10.2 ps      +6.6 ps
Endpoints below 0 / below 20 ps            137 / 226    0 / 1         0 / 6         0 / 6         0 / 43
Worst lane output setup (any corner)       +6.2 ps (FF) not read      +6.2 ps (FF)  +5.7 ps (FF)  +8.0 ps (SS)
Worst hold                                 +6.9 ps      not read      +8.2 ps       +8.7 ps       +7.1 ps
Own cells, power window                    35.464 mW    not run       36.239 mW     36.340 mW     35.940 mW
Cells of the final netlist                 88,631       90,499        not counted   not counted   88,628
LVT / SLVT share of the cells              5.6% / 3.9%  5.7% / 4.4%   not counted   not counted   7.0% / 4.8%
========================================== ============ ============= ============= ============= =============

Layout A is the first build of commit ab2d79b with release 1.3's outline (f81d4bb). B is a control built from the same files with synthesis held to the 937.5 MHz constraints (``make final SYNTH_SDC_FILE=constraints/func.sdc``), so that its netlist is release 1.3's and only the layout stages differ from run r29. C adds the port buffer and spare group fixes (run r28), and D keeps release 1.3's pins as well (commit 6791770), which makes the LEF byte for byte release 1.3's. D is release 1.4's layout and is signed off in run r31.

Levers by class
---------------

The 137 endpoints that failed in run r29 (40 loops, 52 configuration paths and 45 open chains, ``make path_classes``) have these worst and mean slacks in each layout:

============== ========= ================= ================= ================= ================= =================
Class          Endpoints r29               B                 A                 C                 D
============== ========= ================= ================= ================= ================= =================
Loop           40        -40.0 / -18.4 ps  +27.3 / +89.7 ps  +12.3 / +65.1 ps  +10.2 / +51.7 ps  +10.9 / +55.5 ps
Configuration  52        -32.6 / -14.6 ps  +22.5 / +40.7 ps  +26.4 / +53.0 ps  +15.2 / +50.7 ps  +6.6 / +24.8 ps
Open chain     45        -41.9 / -16.6 ps  +18.5 / +65.6 ps  +24.4 / +103.6 ps +27.5 / +65.1 ps  +10.5 / +71.7 ps
============== ========= ================= ================= ================= ================= =================

Layout B shows what closed each class: placement, sizing and threshold choice driven by the 1,000 MHz constraints, on release 1.3's own netlist, lifted every loop, every configuration path and every open chain above 0, the worst to +18.5 ps. Sizing and threshold are the levers that the plan names for loops, and placement, sizing and threshold for configuration paths; they served the open chains as well. The LVT share rose from 5.6% to 7.0% of the cells and the SLVT share from 3.9% to 4.8% in layout D, far under the 28% limit. No useful skew was used: every clock tree is built as in release 1.3, so the 37 ps of core skew and 42 ps of insertion left by release 1.3 stay unspent. No RTL was changed: every register and its cycle are release 1.3's, the locked bench is unchanged, and ``make equiv_release`` proves the new netlist against release 1.2's function (run r31).

Synthesis for 1,000 MHz, which the plan asks for so that one netlist serves both grades, gave 69,263 cells against 68,963 (300 more, 0.4%). Against layout B it bought no slack: the worst loop fell from +27.3 to +12.3 ps, while the open chains' mean rose from +65.6 to +103.6 ps. The loops are where it lost: in run r29 the worst of them, the subtraction of the offer's length from a deficit (``u_sched.offer_len_q`` to ``u_sched.deficit_q``, a ring of three registers), was a ripple of 13 full adders, and it stays the most critical loop in every new layout (+9.6 ps in D).

In layout D, 43 endpoints lie under 20 ps: 36 configuration paths from the ring producer indexes and the quanta into the descriptor pick and the deficits, and 7 loops of the deficits. The worst, +6.6 ps, runs from ``u_regs.ring_prod[48]`` to ``u_desc_fetch.pick_size[1]``. The move from C to D changed only the pins of the AXI4-Lite port, and with them the place of the configuration registers, which cost these paths 8.6 ps.

Power
-----

The own cells' power in the 937.5 MHz window rose from 35.464 mW (run r24) to 35.940 mW in layout D, within the goal of 36.579 mW. The power recovery of the ECO stage (``repair_timing -recover_power 100`` with a setup margin of 20 ps) resized 7,362 cells in release 1.3's layout and 8,337 in layout B, but none in layouts A, C and D: its steps are taken back. Four sessions on layout C's routed database, with the 1,000 MHz and the 937.5 MHz constraints, with margins of 20, 5 and 0 ps, and with the lanes' output delays taken off so that only register paths counted, took every step back as well. Since layout B, whose netlist was synthesized for 937.5 MHz, recovers power under the same constraints and settings, the netlist synthesized for 1,000 MHz is what stops it; why, the repair's report does not say. The goal is met without it, and the README lists it.

Leakage by threshold at the power corner (``make power_table``): in layout A the RVT cells (87.8% of the cells) leak 0.012 mW, the LVT cells (6.8%) 0.008 mW and the SLVT cells (5.4%) 0.089 mW, 0.109 mW in all against 0.089 mW in release 1.3; the macros leak 1.418 mW in both. The tables of layout D are in run r31.
