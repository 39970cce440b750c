r45: both levels from a fresh clone; txbuf signs off in one run
===============================================================

The README's DRC rows gave "0 markers" for both levels without the share of the die that the sign-off command's DRC reads, and txbuf_north's share had never been written down. A fresh clone of commit 631a54a (release 1.7's layouts; later commits change documents and the sign-off command's patience alone) into an empty build folder, with a read-only copy of the locked limits beside it, ran in this order::

    make handoff LEVEL=txbuf THREADS=6
    make handoff LEVEL=txbuf_north THREADS=4
    signoff run signoff/txbuf_north.toml --only drc --out build/so_drc_north -j 4
    make checks LEVEL=txbuf_north THREADS=4

and, beside the last three, ``signoff run signoff/txbuf.toml --out build/signoff/txbuf -j 6`` (section txbuf), then ``make checks LEVEL=txbuf THREADS=6``. The whole run took 13,443 s (3 h 44 min). The routed DEFs came out as in runs r43 and r44: txbuf MD5 af1c9022, txbuf_north MD5 53b26a55. Each level's views copied into the clone left ``git status`` clean, so the committed views are the ones built.

txbuf_north
-----------

::

    PASS  drc          3 of 3 items passed, 2256 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeregfile_128x64, fakeregfile_64x64
            note: the deck ran on 119 of the die's 595 windows; --seed draws others
            note: 65798 markers lie in 13 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL txbuf_north (not signed off): 1 passed; not run: ...

The sign-off command's DRC found 0 markers on 119 of the die's 595 windows of 10 um, a fifth, as on txbuf (114 of 570). Its own checks passed 11 of 11::

    clock_tree: PASS, func pass, func_1000 pass, shift pass
    slvt_share: PASS, SLVT 8629 of 94820 cells, 9.1 % (limit 28 %)
    lane_table: PASS, func pass, func_1000 pass
    scan_shift: PASS, 16 of 16 chains flush, 0 do not (limit 0)
    lef_abstract: PASS, 1477 pins, 7 layers covered, 1789 M7 tracks open
    abstract_timing: PASS, func pass, func_1000 pass
    power_window: PASS, from 3524.835 ns to 16328.835 ns
    tree_table: PASS, 1345 clock gates, none behind another
    floorplan_check: PASS
    via_enclosure: PASS, every cut of 9 rules enclosed on two opposite sides
    checks: PASS, 11 of 11

``make via_enclosure`` measured every cut of txbuf_north's whole GDS of release 1.7, as run r43 did on the same routed DEF.

txbuf
-----

::

    PASS  lvs          7 of 7 items passed, 413 s
    PASS  slack        54 of 54 items passed, 1406 s
    PASS  bench        17 of 17 items passed, 3755 s
    PASS  drc          3 of 3 items passed, 5553 s
            note: the deck ran on 114 of the die's 570 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 5875 s
    PASS  exceptions   3 of 3 items passed, 9164 s
    PASS  constrained  26 of 26 items passed, 9165 s
    PASS  clocks       33 of 33 items passed, 9165 s
    PASS  sdc          31 of 31 items passed, 9168 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       13 of 13 items passed, 1712 s
    PASS  record       51 of 51 items passed, 0 s
    SIGNOFF PASS txbuf: 31 passed; not applicable: frozen, antenna, levels

Every check passed in one run on release 1.7's txbuf layout, with run r42's figures: setup +6.4 ps and hold +7.0 ps at SS, ``own_power_mw`` 36.168, ``power_mw`` 129.15, 0 DRC markers on 114 of the die's 570 windows, LVS passed, mutants with the same three survivors (96, 105, 109). The audit of ``func`` at SS took 73 minutes, past the one-hour time-out that ended run r44's audits, and within patience 2. Without ``--record`` the record check compared the run with runs/signoff.csv (run r42's rows) and passed 51 of 51.

txbuf's own checks passed 16 of 16 (``make via_enclosure`` on the whole GDS among them, every cut of 9 rules enclosed). ``make lane_table`` and ``make abstract_timing`` wrote doc/lane_table.rst, doc/integration_clocks.rst and doc/integration_hold.rst with the new DEF's MD5 in their source line and every figure as committed; the committed files still named release 1.6's DEF, and commit 9ed6f3b takes the new ones.

The sign-off DRC's 'tool:' row, again
-------------------------------------

The 'tool:' row ``via_enclosure`` was tried again. The command's DRC ran on txbuf's release 1.7 GDS with the seed whose windows held two of the 35 short V7 cuts of release 1.6 (run r43)::

    signoff run signoff/txbuf.toml --only drc --seed 192 --out build/so_drc192 -j 4

::

    PASS  drc          3 of 3 items passed, 1835 s
            note: the deck ran on 114 of the die's 570 windows; --seed draws others

So the pulled-back columns pass where the deck failed the old ones, and the command still reads a fifth of the die: the row stays, and ``make via_enclosure`` stands in.

Not run
-------

txbuf_north's whole sign-off (run r44 ran it on the same layout), the four-state reset check, the ECO test and the bad-input tests of ``make checks-negative``. CI was not run beside this run.
