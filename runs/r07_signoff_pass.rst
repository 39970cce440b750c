r07: full sign-off without the stale rows
=========================================

The layout was rebuilt from synthesis at commit 8dcd45a with ``make all`` at 8 threads on a newly set-up machine. Its DEF had the same MD5 sum (a6aab39d) as the layout of run r06, so the figures of r06 stand for it. The sign-off command then ran every check without ``--record`` in 28 minutes, at 8 jobs::

    PASS  slack        36 of 36 items passed, 268 s
    PASS  ir           2 of 2 items passed, 919 s
    PASS  drc          3 of 3 items passed, 1494 s
    PASS  mutants      2 of 2 items passed, 1572 s
    PASS  record       36 of 36 items passed, 0 s
    SIGNOFF PASS txbuf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The three surviving mutants are the ones listed in the README: the reset synchronizer's scan bypass input of the receive domain, the start pointer of the frame fetch, and the busy flag of a descriptor read number.

The sign-off passes with the requirements' open items outside its checks, which signoff/pending lists: the cell count against the estimate, and the read latency that one class alone can cover.
