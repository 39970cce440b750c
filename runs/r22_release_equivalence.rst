r22: the gated netlist against release 1.2
==========================================

Release 1.3 replaces the bank and class clock gates of the RTL by plain load enables and lets synthesis infer clock gates for register groups of 8 bits and up. The proofs of the layout against the RTL compare it with the new RTL only, so the synthesized netlist was also proved against release 1.2's RTL with its STATUS patch, with every clock gate read as the load enable of its flops and ``scan_en`` and ``scan_mode`` held at 0.

Direct proof
------------

The equivalence checker was first given release 1.2's reference and the new netlist directly, with a budget of 900 s. Every attempt ended without an answer: the checker found no relation between the registers of the two designs, and 3,248 to 6,850 registers of the reference stayed unknown in its runs. The changes tried are listed below. All ran on the netlist of the first trial of the gated design (1,438 inferred gates), the placed netlist, with 2 or 4 threads.

================================================================ ============== ===========
Attempt                                                          Result         Time
================================================================ ============== ===========
Hints of the new synthesis                                       no answer      750 s
Hints from the new RTL as first read, then the new stages        no answer      745 s
Gates read as cells instead of enables                           no answer      751 s
All four resets named, held for 8 cycles                         no answer      786 s
Reset named, unset registers chosen after it                     no answer      794 s
Hints of both syntheses                                          no answer      627 s
Release synthesis' first stage ahead of the new stages           no answer      745 s
================================================================ ============== ===========

The checker proved the changed modules alone in seconds (``txb_bank`` in 1.3 s, ``txb_page_mgr`` in 7 s, and the bank behind its reset synchronizer in 2.0 s), so the gates themselves were not the obstacle. The whole design has no chain of synthesis stages that leads from the release reference to the new netlist, and without one the checker's register matching did not finish at 21,162 registers.

Fix
---

The proof now runs in two steps (``make equiv_release``). Synthesis builds a netlist from the committed copy of the release RTL with the flow's own script and settings. The first step proves the release RTL against that netlist with its own stages as hints, registers matched by behaviour. The second step proves that netlist against the new synthesized netlist register by register, because both keep the RTL's register names (21,162 in each). The middle netlist is trusted in neither step.

============================================== ============ ============ ============
Design                                         First step   Second step  Result
============================================== ============ ============ ============
First trial (1,438 inferred gates)             23 s         6 s          equivalent
Desc fetch and count gates added (796 gates)   14 s         10 s         equivalent
============================================== ============ ============ ============

The placed netlist of the second design was proved against the new RTL in 16 s with the gates read as cells, and the synthesized netlist in 16 s.

The second step was also tried on the placed netlist. It ended without an answer in 29 s, with 1,521 points resting on registers that have no partner by name (the unpaired registers include the 104 spare flops and the clock gates), so the proof takes the synthesized netlist, whose registers all pair.

Bad inputs
----------

Two bad inputs were run against the second step. One drives the enable of inferred gate ``clockgate$_207`` (11 bits of ``record_len`` of class 6, slot 3) from the A input of its AND2 alone. The other synthesizes the RTL with the write queue store enable missing its ``queue_not_full`` term. The checker found the 11 record bits and 4,160 write queue bits different in 36 s and 41 s. It gave no verdict of a difference, because the registers behind the broken gate are gated by an RTL gate in the release's netlist and by an inferred gate in the new one, and those gates have no partner by name. The bad-input tests therefore accept that end only with the single reason of unmatched registers and only when every point named lies behind the fault. On the first trial both bad inputs ended with a verdict of a difference (the broken gate there was ``clockgate$_18``, before 8 bits of ``record_len`` of class 1).

Not checked
-----------

- The placed netlist is tied to release 1.2 only through the new RTL, by the proof of the layout against it.
- Reading each gate as an enable leaves out glitches on the gated clocks, the latch inside each gate, shift mode and the first edge after power-up.
- The second step pairs registers by name, so a synthesis that renames registers needs the step reworked.
