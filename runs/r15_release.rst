r15: release 1.1 from a fresh clone
===================================

Commit 86e9898 was cloned into an empty folder, with a read-only copy of the locked limits beside it and no build folder, and ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran there. It synthesized the RTL, built the layout to GDS and the hand-off views, ran the sign-off command with its release bars and then the project's own checks and the four-state reset check, in 54 minutes, and exited 0.

The layout stages took under 3 minutes. The sign-off command found the committed views equal to the rebuilt ones and all 50 recorded figures within 2% of run r14, and its report marks the run as a release::

    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  slack        36 of 36 items passed, 295 s
    PASS  bench        17 of 17 items passed, 628 s
    PASS  drc          3 of 3 items passed, 1566 s
    PASS  mutants      2 of 2 items passed, 1687 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       9 of 9 items passed, 359 s
    PASS  record       50 of 50 items passed, 0 s
    SIGNOFF PASS txbuf: 31 passed; not applicable: frozen, antenna, levels

The own checks that followed::

    clock_tree: PASS, worst skew 29.8 ps (limit 80), insertion 324.9 ps (limit 350)
    slvt_share: PASS, SLVT 6140 of 108786 cells, 5.6 % (limit 28 %)
    lane_table: PASS, skew -30.9 to 6.5 ps (window -37.0 to 13.0), lane clocks 71.4 ps apart (limit 150), pulse 513.7 ps (limit 480)
    m7_reservation: PASS, 1004 reserved M7 tracks, 0 shapes within 0.048 um of one (limit 0)
    scan_shift: PASS, 16 of 16 chains flush, 0 do not (limit 0)
    lef_abstract: PASS, 1477 pins, 7 layers covered, 1004 M7 tracks open
    abstract_timing: PASS, 24 group checks compared at 2 corners, limit 2.0 ps
    formal: PASS, proved by induction in 75 s
    checks: PASS, 8 of 8
    xprop_check: PASS: no control output unknown after reset

The generated tables that the checks rewrite (the lane table and the clock and input hold tables of the integration notes) came out equal to the committed ones; the clone's work tree was clean afterwards.

``make ci`` ran from another fresh clone of the same commit, with an empty home folder and a read-only copy of the locked limits, beside the release run, and passed all five steps in 9.6 minutes.
