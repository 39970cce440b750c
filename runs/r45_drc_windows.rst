r45: both levels from a fresh clone, the DRC's windows measured
===============================================================

The README's DRC rows gave "0 markers" for both levels without the share of the die that the sign-off command's DRC reads, and txbuf_north's share had never been written down. A fresh clone of commit 631a54a (release 1.7's layouts; later commits change documents and the sign-off command's patience alone) into an empty build folder, with a read-only copy of the locked limits beside it, ran in this order::

    make handoff LEVEL=txbuf THREADS=6
    make handoff LEVEL=txbuf_north THREADS=4
    signoff run signoff/txbuf_north.toml --only drc --out build/so_drc_north -j 4
    make checks LEVEL=txbuf_north THREADS=4

and, beside the last three, ``signoff run signoff/txbuf.toml --out build/signoff/txbuf -j 6`` (section txbuf). The routed DEFs came out as in runs r43 and r44: txbuf MD5 af1c9022, txbuf_north MD5 53b26a55. Each level's views copied into the clone left ``git status`` clean, so the committed views are the ones built.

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
