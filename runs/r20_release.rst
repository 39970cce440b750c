r20: release 1.2 from a fresh clone
===================================

Commit 3335ac0 was cloned into an empty folder, with a read-only copy of the locked limits beside it and no build folder, and ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran there. It synthesized the frozen RTL, built the base layout to GDS and its views, ran the sign-off command with its release bars on signoff/txbuf.toml and the project's own checks and the four-state reset check, then built the patched copy, synthesized it, mapped and routed the ECO on the base, wrote its views, ran the sign-off command with its release bars on signoff/txbuf_eco.toml and the project's checks on the ECO layout, in 117 minutes, and exited 0.

The base's routed DEF came out with the same MD5 sum as the one that runs r17 and r19 started from (64f5260e), and the ECO's patched DEF and timing models equal those of run r19. The base::

    PASS  rebuilt      5 of 5 items passed, 3 s
    PASS  slack        36 of 36 items passed, 351 s
    PASS  drc          3 of 3 items passed, 1702 s
    PASS  mutants      2 of 2 items passed, 1823 s
    PASS  faults       9 of 9 items passed, 375 s
    PASS  record       50 of 50 items passed, 0 s
    SIGNOFF PASS txbuf: 31 passed; not applicable: frozen, antenna, levels

    clock_tree: PASS, worst skew 30.9 ps (limit 80), insertion 307.1 ps (limit 350)
    lane_table: PASS, skew -30.6 to 8.2 ps (window -37.0 to 13.0), lane clocks 74.2 ps apart (limit 150), pulse 515.7 ps (limit 480)
    abstract_timing: PASS, 24 group checks compared at 2 corners, limit 2.0 ps
    checks: PASS, 8 of 8
    xprop_check: PASS: no control output unknown after reset

The ECO::

    PASS  rebuilt      2 of 2 items passed, 3 s
    PASS  equiv        6 of 6 items passed, 247 s
    PASS  frozen       20 of 20 items passed, 339 s
    PASS  gatesim      24 of 24 items passed, 1401 s
    PASS  drc          3 of 3 items passed, 1737 s
    PASS  mutants      2 of 2 items passed, 1837 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       2 of 2 items passed, 122 s
    PASS  record       50 of 50 items passed, 0 s
    SIGNOFF PASS txbuf_eco: 32 passed; not applicable: antenna, levels

    cones: PASS, each of the 8 registers that the patch maps has another cone
    check: PASS
    held: PASS, every unchanged net and the wiring sections are identical
    eco_views: the ECO layout's LEF holds the base's lines, in another order
    clock_tree: PASS, worst skew 30.9 ps (limit 80), insertion 307.1 ps (limit 350)
    lane_table: PASS, skew -30.6 to 8.2 ps (window -37.0 to 13.0), lane clocks 74.2 ps apart (limit 150), pulse 515.7 ps (limit 480)
    m7_reservation: PASS, 1004 reserved M7 tracks, 0 shapes within 0.048 um of one (limit 0)
    scan_shift: PASS, 16 of 16 chains flush, 0 do not (limit 0)
    lef_abstract: PASS, 1477 pins, 7 layers covered, 1004 M7 tracks open
    abstract_timing: PASS, 24 group checks compared at 2 corners, limit 2.0 ps
    formal: PASS, proved by induction in 82 s
    checks: PASS, 8 of 8
    eco_timing: SS PASS, eco_timing: FF PASS (parked flags: setup +575.6 ps at SS, hold +60.3 ps at FF)

The tables that the checks rewrite came out equal to the committed ones: the lane, clock and hold tables of the ECO layout in doc/ (they differ from the base's, written to build/checks, in 2, 1 and 3 lines: the layout name and figures 0.1 to 0.2 ps apart), and the clone's work tree was clean afterwards. The ECO's checks also rebuilt the base's view files in build/views from the base database and the ECO's extraction, because the view rules name the extraction of the layout under check; those copies are not used by any check, and views/ is untouched.

``make ci`` ran from another fresh clone of the same commit, with an empty home folder and a read-only copy of the locked limits, beside the release run, and passed all six steps, the ECO configuration's lock, design and bench among them, in 11.4 minutes.
