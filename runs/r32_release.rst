r32: release 1.4 from a fresh clone
===================================

A fresh clone of commit 1a10f03 into an empty build folder, with a read-only copy of the locked limits beside it, ran ``make signoff THREADS=8`` without the release bars, since the pending list holds a 'tool:' row against the sign-off command's own checks (the grade's lane budget), which ``--release`` does not allow. It exited 0 after 77 minutes, and the work tree stayed clean. The routed DEF is byte for byte that of runs r30 (layout D) and r31 (MD5 1294048c)::

    PASS  slack        54 of 54 items passed, 467 s
    OPEN  sdc          30 of 31 items passed, 2380 s
            fail output_delay/func_1000: lane0_ctrl[0], lane0_ctrl[1], lane0_ctrl[2] and 573 more: no [[timing.port]] gives output_ns (the SDC has [-0.45, 0.45] ns against the pin edge at SS)
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       11 of 11 items passed, 351 s
    PASS  record       51 of 51 items passed, 0 s
    SIGNOFF OPEN txbuf (not signed off): 30 passed; open: sdc; not applicable: frozen, antenna, levels

Every check of the command passed in all three modes but the one item that signoff/pending lists; the faults that run r31 could not start passed here, 11 of 11, and the figures agreed with run r31's record, 51 of 51. The project's own checks passed, 12 of 12: the clock tree in all three modes (38.6 ps skew, 284.5 ps insertion), SLVT share 4.8%, the lane table in both functional modes, scan shift (16 of 16 chains), the LEF abstract, the timing models in both functional modes, the read-number proof on the shipped descriptor fetch (94 s), the power window, the tree table, pacing, and the lane budgets of both grades' constraints. The four-state reset check passed, ``make equiv_release`` proved the synthesized netlist equal to release 1.2's function and failed on its bad input, and the ECO scripts' bad-input tests failed as they should.

CI (``.ci/run`` with an empty home folder) passed all seven steps in 11.5 minutes on a fresh clone of commit 8772602, which adds the early run's pending row to 1a10f03. A first CI run on 1a10f03 failed ci-early on the same lane item, because the early run counts only rows that name it (``early/...``); the others passed.

Commits after 1a10f03 change the pending list (the early row) and documents only.
