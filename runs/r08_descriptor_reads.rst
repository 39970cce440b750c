r08: descriptor reads in parts, eight per class
===============================================

Run r07 left one class alone holding 400GbE line rate only up to about 44 cycles of read latency (79.5% at 64 cycles in ``+test=single_class +seed=9``), against about 80 in the plan. A class could have two descriptor reads in flight, and each waited for eight free slots, so the second read could only go out once the first had drained half of the 16 slots.

Trials
------

The prefetch was changed to allow more reads per class and reads shorter than the rest of their line. Trials in a scratch work tree, with the bench's read limits raised to match, gave these rates in ``single_class`` (egress rate with 20 bytes per frame over 400 Gb/s):

=========================== ========== ======= ======= ======= =======
Reads per class, least read  Tag guard  24      56      64      80
=========================== ========== ======= ======= ======= =======
2, whole lines (r07)         none       125.5%  87.2%   79.5%   70.6%
4, 4 entries                 yes        121.8%  105.0%  95.2%   79.9%
8, 4 entries                 yes        121.8%  105.0%  95.2%   79.9%
8, 3 entries                 yes        118.3%  110.3%  99.8%   83.9%
8, 2 entries                 yes        115.0%  113.7%  103.5%  86.1%
16, 2 entries                yes        115.0%  113.7%  103.5%  86.1%
16, 1 entry                  yes        95.0%   95.1%   95.2%   86.1%
=========================== ========== ======= ======= ======= =======

Without the tag guard, short reads took tags that frame reads needed when every class was busy: the all-classes run fell from 98.4% to 74.2% at 290 cycles. With short reads allowed only while 16 tags are free, it is unchanged. Reads of one entry cost request cycles at every latency, and more than eight reads per class gained nothing, so the design takes eight reads of at least two entries (commit d9e6848). A probe of the single-class run at 64 cycles showed each slot held for the read latency plus about 12 cycles of request, completion and hand-over to the frame fetch, with two entries waiting at each take, so the 16 slots cover about 66 cycles. That is the limit that remains.

The first layout of the larger netlist (86,440 cells at synthesis) left 378 router markers at the east register file's pins, which the wider core had moved against the M5 tracks. A second placement of the file left 18. The floorplan now steps the file to the track gap at which earlier layouts routed clean (commit e886e5f), and the layout routed with no marker. A trial at 6 threads gave a DEF identical to the one at 8.

Sign-off
--------

The layout of commit e886e5f was built with ``make all`` at 8 threads, and the sign-off command ran every check with ``--record`` in 36 minutes::

    PASS  slack        36 of 36 items passed, 371 s
    PASS  ir           2 of 2 items passed, 1339 s
    PASS  drc          3 of 3 items passed, 1839 s
    PASS  mutants      2 of 2 items passed, 1929 s
    SIGNOFF PASS txbuf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================ ======================== ========================
Figure                           r07                      r08
================================ ======================== ========================
Cells at synthesis               82,356                   86,429
Placed cells                     104,309                  108,372
Cell area                        15,597 um2               16,164 um2
Core                             186.5 x 299.2 um         188.4 x 303.5 um
Setup slack, worst (func, SS)    +2.7 ps                  +4.6 ps
Hold slack, worst (func, FF)     +4.4 ps                  +3.6 ps
Clock skew, latency              34 ps, 307 ps            28 ps, 304 ps
IR drop, worst rail              1.77%                    1.76%
Power, workload                  134.9 mW                 136.0 mW
Line rate, workload              115.01%                  115.24%
One class, 64 cycles             79.5%                    103.5%
All classes, 290 cycles          not measured             98.4%
================================ ======================== ========================

The mutant check passed its bars with six survivors, three of them new in the prefetch (24, 102 and 107). They are listed in the README with the tests that answer them.
