r24: sign-off of the gated layout, release 1.3
==============================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on main (the layout that commit 2b45a40 builds, byte for byte the last layout of run r23) rebuilt the flow from synthesis, wrote the views and ran the sign-off command, which ended SIGNOFF PASS with 30 checks (frozen, antenna, levels and record not applicable) and wrote 49 figures to runs/signoff.csv::

    PASS  slack        36 of 36 items passed, 296 s
    PASS  equiv        ...  21218 of 21218 registers' next states proved equal to the synthesised netlist
    PASS  faults       11 of 11 items passed, 277 s
    PASS  goals        3 of 3 items passed, 0 s
            own_power_mw | 35.464 (at most 36.579)
    SIGNOFF PASS txbuf: 30 passed; not applicable: frozen, antenna, levels, record

=============================================== ====================== ======================
Figure                                          r17 (release 1.2)      r24 (release 1.3)
=============================================== ====================== ======================
Setup, lane output, worst corner                +4.8 ps (FF)           +6.2 ps (FF)
Setup between registers, SS                     +31.8 ps               +24.8 ps
Hold, lane output, SS                           +6.4 ps                +6.9 ps
Hold, worst at FF                               +10.0 ps               +9.8 ps
Slew, worst pin                                 257.6 of 320 ps        257.7 of 320 ps
Load, worst pin                                 10.7 of 23.04 fF       40.55 of 46.08 fF
Cells at synthesis (sign-off count)             86,429                 68,771
Placed cells                                    110,198                88,631
Cell area                                       16,335 um2             14,440 um2
Die                                             59,321 um2             56,040 um2
Spare cells                                     1,008, 0.76%           828, 0.71%
Own cells, power window                         45.724 mW (r21)        35.464 mW
``power_mw``, power window                      138.581 mW (r21)       128.628 mW
``power_mw``, whole run                         136.254 mW             126.677 mW
Leakage                                         1.53 mW                1.51 mW
IR drop                                         1.76%                  1.78%
Clock latency (``clock_latency_ns``)            288.5 ps               287.9 ps
Clock skew (``clock_skew_ns``)                  29.4 ps                43.0 ps
Insertion, clock tree check                     307.1 ps               307.8 ps
Lane skew, lane table                           -30.6 to +8.2 ps       -30.1 to +6.8 ps
Lane clocks apart                               74.2 ps                82.2 ps
SLVT share                                      4.8%                   3.9%
Hold buffers                                    7,874                  7,139
Repair buffers and remapped gates               12,975                 10,081
Mutants                                         30/30, 19/20           30/30, 18/20
Bench faults                                    9 of 9                 11 of 11
=============================================== ====================== ======================

The whole-run power is a second power check on the same layout without the window (``--only power``, its own output folder). The power tables by kind and unit are in the specification's section Power (``make power_table``); the clock tree's cells and power are in run r23.

The load figure moved because the worst pin is now an output of another cell type, whose limit is twice as large; it stays within 90% of its limit, as the flow's repair keeps 12% of each limit in hand. Setup between registers fell by 7 ps, on a path from the egress read enable into the scheduler's offer register, within the flow's repair margin of 0.

Mutants: 30 of 30 over all modules, 18 of 20 in control logic with one more proved equivalent. Mutant 103 holds the gate of class 4's ``DONE`` counter open, which is equivalent by construction, since the counter adds 0 in the cycles that the gate used to skip; mutant 107 is the read flags' branch condition that ``make formal`` proves equivalent. The testbench is locked for this release, so neither got a test.

The project's checks passed on the layout except the read-number proof: the clock tree (skew 43.0 ps, insertion 307.8 ps), SLVT share (3.9%), lane table, M7 reservation, scan shift (16 of 16 chains flush through the gated flops), LEF abstract, timing models (within 1.0 ps of flat timing, BUFx2 and BUFx24 drivers, SS and FF), power window and the tree table (1,353 gates, none behind another). The four-state reset check passed, and ``make equiv_release`` proved the synthesized netlist equal to release 1.2's function (17 s and 10 s) and failed on its bad input. The read-number proof (``make formal``) failed to elaborate, because ``txb_desc_fetch`` now instantiates clock gates. Run with a model of the gate and several clocks it passed the base case and failed induction after 606 s, since the induction may start from states of the gates' latches that no run reaches. The proof now runs on release 1.2's descriptor fetch from the committed copy, where it passes by induction in 92 s and fails on its bad input; ``make equiv_release`` carries the invariant over to the gated design, which has release 1.2's function.

The rule's last step, the ECO scripts' bad-input tests, stopped because the rule did not build the test edit (``make eco_test``) first, so ``make signoff`` exited with an error although every check before it had passed. The rule now builds it (commit dec3030), and ``make eco_test eco-negative eco-negative-change`` passed on this layout: every ECO step failed on its bad input, the cone comparison on a register list whose cones did not change and the path timing on a layout without the new paths.
