r13: release 1.0 from a fresh clone
====================================

Commit 6051c23 was cloned into an empty folder, with a copy of the locked limits beside it and no build folder, and ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran there. It synthesized the RTL, built the layout to GDS and the hand-off views, ran the sign-off command with its release bars, and then the project's own checks, in 85 minutes.

The flow reached the same layout as run r11. Synthesis and the layout stages took 3 minutes and the GDS and views 4 more, and the sign-off command found the committed views equal to the rebuilt ones and every recorded figure within 2% of run r11::

    PASS  rebuilt      5 of 5 items passed, 4 s
    PASS  bench        17 of 17 items passed, 429 s
    PASS  slack        36 of 36 items passed, 492 s
    PASS  gatesim      24 of 24 items passed, 1781 s
    PASS  ir           2 of 2 items passed, 2058 s
    PASS  drc          3 of 3 items passed, 2233 s
    PASS  mutants      2 of 2 items passed, 2366 s
            note: survivor 106 (control): rtl/txb_desc_fetch.sv:479: 'fetch_grant[c] && next_number[c] == RB'(r)' stuck at 0 ...
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       50 of 50 items passed, 0 s
    SIGNOFF PASS txbuf: 30 passed; not applicable: frozen, antenna, levels, faults

Its report marks the run as a release. The own checks that followed::

    clock_tree: PASS, worst skew 32.6 ps (limit 80), insertion 303.5 ps (limit 350)
    slvt_share: PASS, SLVT 4374 of 109110 cells, 4.0 % (limit 28 %)
    lane_table: PASS, skew -26.3 to 5.2 ps (window -37.0 to 13.0), lane clocks 66.2 ps apart (limit 150), pulse 515.5 ps (limit 480)
    m7_reservation: PASS, 1004 reserved M7 tracks, 0 shapes within 0.048 um of one (limit 0)
    scan_shift: PASS, 16 of 16 chains flush, 0 do not (limit 0)
    lef_abstract: PASS, 1477 pins, 7 layers covered, 1004 M7 tracks open
    abstract_timing: FAIL, 6 misses, 12 group checks compared at 2 corners, limit 2.0 ps
    formal: PASS, proved by induction in 103 s
    bench_faults: PASS, 8 faults caught

``abstract_timing`` fails on the AXI4-Lite and scan inputs, whose long input wires a model can only lump at the pin (signoff/pending). Because of that failure the rule stopped before the four-state reset check, which then passed alone in the same clone (``make xprop``). Commit 6e013d4 makes the rule run it regardless; that change was not run through a whole ``make signoff`` again.

``make ci`` passed all five steps from a fresh clone of commit 377f527, with an empty home folder, in 13.3 minutes.
