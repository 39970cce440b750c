r42: release 1.6 from a fresh clone, both levels
================================================

A fresh clone of commit 0aca0f6 into an empty build folder, with a read-only copy of the locked limits beside it, ran::

    make signoff THREADS=6 SIGNOFF_FLAGS=--record

It built txbuf and txbuf_north from synthesis to GDS and their hand-off views, and ran the sign-off command and the project's own checks on each level, then the four-state reset check with its bad input and the ECO scripts' test. ``--release`` was not used, because the pending list holds txbuf_north's power goal, which that bar does not allow. ``--record`` wrote both levels' figures to runs/signoff.csv, so the run's own record check did not apply (N/A), and the rows committed with this record are the ones that it wrote. make exited 2 after 10,823 s (3 h 0 min), on the ECO test alone.

Both levels' routed DEFs are byte for byte those of run r39 (txbuf MD5 bfedcd2c, txbuf_north MD5 53b26a55), and the sign-off command's rebuilt check found every committed view equal to the one built (6 of 6 on each level), among them the fast timing models of run r41. No generated document in the clone differed from the committed one.

txbuf
-----

::

    PASS  slack        54 of 54 items passed, 618 s
    PASS  sdc          31 of 31 items passed, 4062 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       11 of 11 items passed, 436 s
    SIGNOFF PASS txbuf: 30 passed; not applicable: frozen, antenna, levels, record
    abstract_timing: PASS, func pass, func_1000 pass
    checks: PASS, 15 of 15

Every figure equals run r39's: setup +6.4 ps and hold +7.0 ps, own cells 36.168 mW (36.1681 in the record, where r39's row read 36.1685 from that run's report), ``power_mw`` 129.15, 71,451 cells at synthesis, 14,714 um2 of cells.

txbuf_north
-----------

::

    PASS  slack        54 of 54 items passed, 896 s
    PASS  sdc          31 of 31 items passed, 3607 s
    OPEN  goals        2 of 3 items passed, 0 s
            fail own_power_mw: 39.6 (at most 36.579) [open: ...]
    PASS  faults       11 of 11 items passed, 393 s
    SIGNOFF OPEN txbuf_north (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record
    abstract_timing: PASS, func pass, func_1000 pass
    checks: PASS, 10 of 10

Setup +4.8 ps and hold +6.2 ps as in run r39. Its own checks pass 10 of 10 now that the fast model leaves out the slow hold factor (run r41). The spare map gives 45 groups on 45 grid points (810 cells, 99.1 um2, 0.66% of the cell area), with two grid points on macros at x = 189.7 um left out, and 85.96% of the logic cells within 16 um of a group, the farthest 28.0 um away (txbuf: 50 groups, 97.58%, 21.8 um).

Four-state check and ECO test
-----------------------------

::

    xprop_check: PASS: no control output unknown after reset
    negative: xprop failed as it should
    [ERROR DRT-0073] No access point for test_nand_b/B (NAND2x1_ASAP7_75t_R). 1 pins have none (NAND2x1_ASAP7_75t_R/B FS: 1).
    scratch: FAIL, detailed route stopped: DRT-0073

The ECO test's edit fails on txbuf's layout as the README lists it, so make stopped there, and the ECO steps' bad-input tests (``eco-negative``, ``eco-negative-change``) did not run in this run.
