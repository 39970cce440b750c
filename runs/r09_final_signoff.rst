r09: full sign-off of the final commit
======================================

The sign-off command ran every check, without ``--record``, on the layout of run r08 (the flow inputs were unchanged since commit e886e5f) with the testbench of commit 908de75, in 38 minutes at 8 jobs::

    PASS  bench        16 of 16 items passed, 207 s
    PASS  slack        36 of 36 items passed, 381 s
    PASS  drc          3 of 3 items passed, 2011 s
    PASS  mutants      2 of 2 items passed, 2095 s
    PASS  record       48 of 48 items passed, 0 s
    SIGNOFF PASS txbuf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure stayed within the record of run r08. The mutant check caught 29 of 30 over all modules and 18 of 20 in control logic, with two more proved equivalent, against 26 and 14 needed. The new bench cases caught mutants 24, 102 and 107, which survived in run r08. Three survivors remain, with no specification-based test:

- 12, the receive reset synchronizer's scan bypass input, acts only with ``scan_mode`` high and ``scan_en`` low, the capture condition of the tester's patterns, which is no specified mode of the bench.
- 98, the frame fetch's rotating start pointer, changes only the order of host reads between classes, which the interface leaves free.
- 106, a branch condition of the descriptor read flags, is equivalent by reasoning: a read is written only while busy, and a grant needs its number free. The command's proof did not finish in its time.

The project's own checks (``make checks xprop``) ran on the same layout after commit 06614b9 and pass: clock tree skew 33.5 ps and insertion 302.4 ps, SLVT 4.3%, lane skew -29.5 to +9.7 ps with lane clocks 69.5 ps apart and at least 515.3 ps high and low, 1,004 reserved M7 tracks clear, 16 of 16 scan chains flushed, no control output unknown after reset.
