r40: cycles from a tag's last beat to its release
=================================================

The interface description gives the bridge a bound on how long a tag stays outstanding after the port accepts its last beat, 148 cycles, derived in the specification (section Completion path) from the aligner's output register, the bank queues and the descriptor writes. This run measured the same interval in the testbench to see where normal traffic lies against that bound.

A monitor was bound into ``txbuf`` for this run alone and is not part of the testbench. At each rising edge of ``core_clk`` it notes, for every beat accepted with ``host_cpl_last`` of the current epoch and of a tag in use, the cycle of acceptance, and the first later cycle in which ``tag_in_use`` of that tag is low. The twelve runs of ``make bench`` ran on the RTL of commit b00968c with the monitor added, and every run ended with BENCH PASS.

================================ ============
Cycles from last beat to release Tags
================================ ============
2                                1
3                                34,433
4                                3,355
5 to 10                          1,328
11 to 20                         145
21 to 25                         15
================================ ============

39,277 tags were measured. The longest interval, 25 cycles, is in the pacing run, and the other runs stay at or below 21. The one tag released after 2 cycles is in the resets run, where a core reset cleared every tag. No run comes near the derived bound, which needs a descriptor beat behind a stored beat of eight entries, another such beat behind it, and then a flush into bank 0 while the egress reads one-word frames from bank 0 for 128 cycles. No test drives that case, so the bound rests on the derivation alone.
