r33: power recovery after routing
=================================

Run r30 found that the power recovery of the ECO stage (``repair_timing -recover_power 100 -setup_margin 20``) resized 7,362 cells of release 1.3's layout and 8,337 of layout B, but none of layouts A, C and D, and put this down to the netlist synthesized for 1,000 MHz. This run looked for the reason. The recovery was run in sessions of the ECO stage (``flow/eco.tcl`` of commit d81b096, with the repairs ahead of the recovery) on copies of the routed databases, at 2 to 4 threads. D is release 1.4's routed database (commit 1a10f03), copied from a complete build of that release.

Both netlists stop it
---------------------

The two layouts of run r30 that differ only in their netlist were rebuilt from an export of commit f81d4bb with ``make eco THREADS=4``, with ``SYNTH_SDC_FILE=constraints/func.sdc`` for layout B. Release 1.3's netlist was also taken through the current flow (``make eco THREADS=4 SYNTH_SDC_FILE=constraints/func.sdc``, layout B' below). The ECO stage resized these cells in its recovery:

=========== ================== ============ ====================
Layout      Synthesis clock    Layout flow  Cells resized
=========== ================== ============ ====================
B           937.5 MHz          f81d4bb      8,337
A           1,000 MHz          f81d4bb      0
B'          937.5 MHz          d81b096      0
D           1,000 MHz          1a10f03      0
=========== ================== ============ ====================

Both figures of run r30 come out again exactly. Release 1.3's netlist recovers nothing in the current flow either, as run r28 had already noted for its two layouts at 937.5 MHz. The synthesis clock therefore does not decide whether recovery works.

No timing check stops it
------------------------

On D's routed database the recovery changed no cell in any of these sessions:

- as in the ECO stage (worst setup -20.24 ps and worst hold -12.56 ps, both on lane outputs)
- with ``dont_touch`` cleared on every net and cell (2,098 nets and 2,848 cells, the lanes, the port nets, the port buffers and the spare cells among them)
- with the lane outputs set false, which leaves one core end below 0 (``u_desc_fetch.pick_size[1]``, -5.64 ps)
- with the 937.5 MHz constraints
- with the 937.5 MHz constraints, the lane outputs false and every hold check false, which leaves a worst setup of +61.0 ps and no hold check at all
- at 10, 50, 90 and 99 percent of the paths

No cell breaks a slew, load or fanout limit in any of them (``report_check_types -violators`` lists none). So no setup or hold margin, lane, port, ``dont_touch`` or limit rule is what stops the recovery.

All or nothing
--------------

The repair runs three steps: sizing, buffering and a finishing step. In every session of the two tables below that recovered anything, the finishing step changed 1,600 to 8,300 cells at once and kept them. In every session that recovered nothing, the finishing step changed no cell, or its whole batch was taken back (the repair's own lines are in ``tools/README.rst``). Which way it goes flips with small changes to the input, on both netlists. The setup margin of the recovery gave these counts of resized cells:

============ ============ ============ ============ ============
Margin (ps)  D            A            B            B'
============ ============ ============ ============ ============
Synthesis    1,000 MHz    1,000 MHz    937.5 MHz    937.5 MHz
10           5,369        0            0            0
15           0            0            0            0
19           0            not run      0            not run
20           0            0            8,337        0
21           0            not run      0            not run
25           0            0            7,599        0
30           0            0            0            0
============ ============ ============ ============ ============

One layout of each netlist recovers at some margins and the other at none, and the margins at which D and B recover have nothing in common.

On D at 20 ps, holding some sets of cells from the recovery let it go ahead, and holding others did not:

============================================================== ===============
Cells held from recovery (``dont_touch``)                      Cells resized
============================================================== ===============
None                                                           0
Every LVT and SLVT cell (8,459)                                3,234
Every RVT cell (76,785)                                        1,653
Fan-in cones of the scheduler's registers (2,308)              5,308
Fan-in cones of the egress registers (6,076)                   4,245
Fan-in cones of the page manager's registers (17,257)          4,461
Three cells in the cone of the rotation registers              5,390
Cones of the aligner, banks, descriptor and frame fetch,
configuration registers, pause tracker or statistics, each     0
Three random cells of the statistics counters, three draws     0
============================================================== ===============

The three cells were found by halving the 99 cells of the rotation registers' cones, and each half held alone also let the recovery go ahead. Held together the three are enough, while neither of their halves is, so no single cell blocks the recovery. With threshold swaps left out (``-skip_vt_swap``), A, B' and D each recovered (4,049, 4,020 and 3,706 cells), but B then lost its recovery: its batch of 4,086 cells was taken back whole.

The cause is this all-or-nothing acceptance of one large batch, and not the netlist. Layout B's 8,337 cells at 20 ps lay on the side that is kept. The same layout keeps nothing at 19 or 21 ps, while D keeps 5,369 cells at 10 ps. The repair names its reason only when a batch that changed cells is taken back. When the finishing step changes no cell, which is D's case at 20 ps, it prints nothing, and neither the verbose option nor the debug levels that were tried added a line. The rule inside the finishing step that drops the batch was not found.

Recovery unit by unit
---------------------

A scratch copy of ``flow/eco.tcl`` kept the single recovery and added one recovery call for each unit, in the order statistics, pause tracker, configuration registers, scheduler, egress, aligner, descriptor fetch, frame fetch, page manager and banks. Each call runs on the fan-in cones of that unit's registers with every other cell held, so each batch is smaller and is kept or taken back by itself. The stage then ran to its end as committed. On D's routed database the calls changed 728, 51, 685, 0, 0, 0, 2,114, 603, 1,072 and 1,785 cells, 6,806 distinct cells in all (the scheduler, egress and aligner calls kept nothing). The same calls, in a session that stopped after them, changed 7,466 cells of B', where only the statistics and configuration register calls kept nothing. Slack and power below are the layout tool's, on its own extraction of each ECO output at both corners in ``func_1000``, before the lane trim. The power is the tool's vectorless estimate at SS, not the power window.

=============================================== ====================== ======================
Figure                                          ECO stage of D         D, unit by unit
=============================================== ====================== ======================
Cells changed by recovery                       0                      6,806
Nets touched and rerouted                       1,198                  15,582
Router markers, wiring faults                   0, 0                   0, 0
Worst core setup                                -5.72 ps               +1.48 ps
Core setup ends under 30 ps                     111                    127
Worst core hold                                 +10.29 ps              +8.51 ps
Worst lane output setup and hold (untrimmed)    -20.24 and -12.57 ps   -20.21 and -12.65 ps
Total power estimate                            117.10 mW              116.60 mW
Leakage                                         2.089 mW               2.033 mW
=============================================== ====================== ======================

The worst core setup end of D's own ECO output, ``u_desc_fetch.pick_size[1]`` at -5.72 ps, is at +4.19 ps in the new output, and the new worst end is ``u_desc_fetch.pick_count[2]`` at +1.48 ps. Ends between 20 and 30 ps grew from 31 to 84, since the recovery spends slack down to its margin. The worst core hold fell by 1.8 ps, to a scan input (``u_desc_fetch.derr_class[0]``), and stays above the ECO stage's hold margin of 5 ps.

The lane trim and the final stage then ran on this output (``make final THREADS=4``) in a copy of release 1.4's build folder. Since the stage stamps hold the folder's paths, the copy first rebuilt every stage with the ECO stage as committed, and it gave release 1.4's final lines exactly, so the two layouts below differ only in their recovery. The final stage's lines, in ``func``::

    D                final: core paths, worst setup +60.9 ps at u_desc_fetch.pick_size[1]$_DFFE_PP_/D, hold +27.7 ps at u_desc_fetch.slot_head[12]$_SDFFE_PP0P_/SI
    D, unit by unit  final: core paths, worst setup +68.1 ps at u_desc_fetch.pick_count[2]$_DFFE_PP_/D, hold +25.2 ps at u_desc_fetch.derr_class[0]$_SDFF_PP0_/SI
    both             final: lanes with the whole clock path credit, worst setup +7.3 ps, hold +7.8 ps

The sign-off command's slack, electrical and power checks then passed on it (``signoff run signoff/txbuf.toml --only slack,electrical,power --out build/signoff/r33_units -j 4``, 12 minutes), with ``build/flow`` pointing at the copy. Against release 1.4's sign-off in run r31:

=============================================== ====================== ======================
Figure                                          r31 (release 1.4)      D, unit by unit
=============================================== ====================== ======================
Setup between registers, ``func_1000``, SS      +6.6 ps                +10.9 ps
Setup, lane output, SS                          +8.0 ps                +7.9 ps
Hold, worst, SS / FF                            +7.1 / +9.8 ps         +7.1 / +8.4 ps
Own cells, power window                         35.940 mW              35.750 mW
``power_mw``, power window                      129.082 mW             128.889 mW
Leakage (``leakage_power_mw``)                  1.52 mW                1.51 mW
Electrical checks                               19 of 19               19 of 19
=============================================== ====================== ======================

The worst register setup end is now ``u_sched.start_cost_q[0]`` to ``u_sched.balance_q[0]``. The FF hold figure is the scan input of ``u_desc_fetch.derr_class[0]``. Recovery unit by unit saves 0.190 mW of the 0.476 mW that release 1.4 added over release 1.3 in the power window.

Choice of netlist
-----------------

The netlist synthesized for 937.5 MHz does not bring recovery back: in the current flow it recovers nothing at any margin from 10 to 30 ps, and recovery works or fails on layouts of either netlist. The netlist of a new layout can therefore be chosen on timing and on the plan of one netlist for both grades (constraints/func_1000.sdc), as in release 1.4. Power recovery needs a change to the ECO stage instead, with its batches made small enough to be kept. Recovery unit by unit did that on D, saved 0.190 mW in the power window and passed the slack checks, but it was not made part of the flow in this run.

Not checked
-----------

The unit-by-unit layout was taken through the slack, electrical and power checks of the sign-off command only, not its routing, DRC, LVS, IR drop, equivalence or netlist simulation checks. Each layout was built once, with one placement seed. The rule inside the finishing step was inferred from its tables and counts only. Release 1.3's own layout (7,362 cells in run r23) was not rebuilt.
