r26: read-number proof on the gated descriptor fetch
====================================================

Release 1.3 put the descriptor fetch's index registers (one clock gate per class) and its beat register behind ``txb_icg`` clock gates. The proof could not elaborate the gated module in run r24, and a model of the gate with several clocks passed the base case there and failed induction after 606 s, so ``make formal`` moved to release 1.2's copy of the module. This run brings the proof back to ``txb_desc_fetch`` as it ships, on commit fd2269c, with at most 2 threads.

Reading the gates
-----------------

Three ways of modelling the gate were weighed.

================================================ ===================================================================
Model                                            Outcome
================================================ ===================================================================
Gate output tied to its input clock              Every gate is open, so the beat register loads in every cycle. On the shipped RTL the base case passed and induction failed on both assertions in 36 s
Several clocks, gate as clock AND latched enable Covers the latch, but takes two solver steps per cycle, and induction may start from latch states that no run reaches; it failed after 606 s (run r24)
Gates rewritten after elaboration                Chosen; the proof passes
================================================ ===================================================================

A gate tied straight through could only serve with an enable added in the RTL through a define or a bind, and the RTL is locked and has neither. The rewrite needs no change to the RTL and does not edit its text. ``formal/gate_enables.py`` elaborates the module with the checker bound and every ``txb_icg`` kept as a black box (``formal/txb_icg_enable.sv``). It then moves each register whose clock is a gate's output onto ``clk`` and puts a hold multiplexer in front of it, selected by the gate's ``enable`` or ``test_enable``. The step fails when a gate is not on ``clk`` or drives no register, when a gated clock reaches anything but a register clock, or when any register, latch or memory is left on another clock. The proof therefore covers every line of the shipped RTL and replaces only the gate cell.

The model assumes that a closed gate holds its registers and that an open one loads them at the rising edge, exactly as a load enable would. The checker holds ``scan_en`` low, since in shift mode every gate is open and the registers form scan chains that the RTL does not describe. The proof does not cover glitches on the gated clocks, the latch itself, shift mode, or what a gate passes before its first rising edge after power-up. The timing checks hold each gate's enable to its setup before the clock rises, and gate-level simulation and the scan shift simulation run the gated netlist with the kit's gate cells. ``make equiv_release`` reads the gates as load enables in the same way, so it adds no cover of the gate itself.

Result
------

The step reads nine gates::

    formal: gate u_beat_icg read as the load enable of 519 register bits
    formal: gate u_index_icg[0] read as the load enable of 115 register bits
    formal: 9 gates, every register on clk
    SBY [desc_fetch] engine_0.induction: ##   0:01:34  Temporal induction successful.
    formal: PASS, proved by induction in 97 s

The induction closed at the old depth with the old properties, so none had to be strengthened. Both bad inputs fail in the base case at step 2. ``grant_not_busy.patch`` was cut again against rtl/ (the hunk moved from line 476 to 520). The new ``gate_without_grant.patch`` takes ``fetch_grant`` out of a class gate's enable, which a gate tied straight through cannot see::

    formal: failed assertion txb_desc_fetch._witness_.check_5355 at formal/desc_fetch_props.sv:139.7-139.91 step 2
    formal: FAIL, counterexample after 4 s

=============================== ============================== ==============================
Figure                          Before (release 1.2 copy)      After (shipped module)
=============================== ============================== ==============================
Module proved                   tests/fixtures/release_1_2     rtl/, 9 gates read as enables
Depth                           3                              3
Time, ``make formal``           113 s (same machine, 022fcbb)  97 s
Result                          PASS                           PASS
``formal-negative``             counterexample                 counterexample, 4 s
``formal-gate_without_grant``   none                           counterexample, 4 s
=============================== ============================== ==============================

The old job's ``blackbox fakeregfile_128x64`` matched no module, because the frontend flattens the hierarchy as it elaborates. So the earlier proofs carried the 128 by 64 slot memory as state. The new step keeps the memory a black box and leaves its read data free, which the properties never read. Only the proof and its two bad inputs were run. The sign-off command and the other own checks were not run, because no RTL, constraint or flow file changed.
