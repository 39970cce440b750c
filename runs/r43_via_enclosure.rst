r43: V7 enclosure at the north ends of txbuf's M7 straps
=========================================================

A DRC report of txbuf's GDS built from commit 3cef4ec gave V7.M7.EN.1 (enclosure of V7 by M7 on at least two opposite sides, 11 nm) at (2.192, 296.540), (61.328, 296.540) and (125.840, 296.540) um. The sign-off command's DRC had passed the same GDS in runs r39 and r42. This run rebuilt release 1.6's txbuf layout from commit 3cef4ec (routed DEF MD5 bfedcd2c, as in r42) and looked at the fault.

Sign-off DRC with other windows
-------------------------------

The command checks a die of txbuf's size on a fifth of its 10 um windows, drawn by ``--seed``. With ``--seed 192`` its windows cover two of the places::

    signoff run signoff/txbuf.toml --only drc --seed 192 --out build/so_drc192 -j 4

    FAIL  drc          3 of 4 items passed, 2369 s
            fail rule/V7.M7.EN.1: 2 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (7.57, 296.54) in txbuf, (2.19, 296.54) in txbuf; stock blocks have none
            note: the deck ran on 114 of the die's 570 windows; --seed draws others

Whether its deck sees a cut flush with a line end was not tried.

Whole-die check
---------------

``make via_enclosure`` (checks/via_enclosure.py, commit 7a2bc65) measures nine enclosure rules of V2 to V8 on every cut of a level's final GDS: a cut passes where the metal covers it widened by the rule's value across one pair of opposite sides. On release 1.6's txbuf GDS (93 s)::

    via_enclosure: V7.M7.EN.1, 40425 V7 cuts, 35 with less than 11 nm of M7 on both pairs of opposite sides
    via_enclosure:   V7.M7.EN.1 at (34.448, 296.540) um, left 0, right 0, bottom 11, top 4 nm
    via_enclosure: FAIL, 35 cuts break an enclosure rule

Every other rule found no cut (444,749 V2 cuts to 183,260 V8 cuts). txbuf_north's GDS of release 1.6 (routed DEF 53b26a55) passed. The bad input, written by tests/cases/via_enclosure/make_layout.py, holds a V7 cut 4 nm short of a line end and one flush with it, and ``make via_enclosure-negative`` requires the check to find exactly those two.

Cause
-----

The M7 straps end at the core's north edge, y = 296.560 um. The top M8 strap of one supply is centred at 295.760 um, so its 1.6 um width ends at that same edge. The kit's M8_M7 via rule gives M7 no enclosure, and the grid generator fills each M7/M8 overlap with a column of 21 cuts at a pitch of 78 nm (1,592 nm), 4 nm from either end of the overlap. At the 35 straps of that supply the end of the overlap is the strap's line end. On txbuf_north the top M8 strap ends 57 nm below the M7 straps' ends, so no cut lies near one.

Fix
---

A first fix kept every V7 column to 20 cuts in the grid generator (``-max_rows``). The floorplan and placed DEFs differed from release 1.6's in that via alone, but from detailed placement on the layout moved (183,730 components in its routed DEF against release 1.6's 186,599), and both levels would have needed closing again. The fix therefore went onto the routed database: the final stage (flow/via_ends.tcl, commit a109aa0) takes rows off a V7 column, keeping it centred, until both ends clear the M7 strap's ends by 11 nm, and places the shorter column with the same M8 patch.

================================= ====================== ======================
txbuf                             Release 1.6            After the fix
================================= ====================== ======================
Routed DEF (MD5)                  bfedcd2c               af1c9022
V7 columns of 21 cuts at a line   35 (4 nm)              0 (20 cuts, 43 nm)
end
``make via_enclosure``            FAIL, 35 cuts          PASS
LEF, timing models, constraints,  committed views        byte for byte the same
netlist, parasitics
================================= ====================== ======================

The routed DEF differs from release 1.6's in 75 lines: the 35 vias, their new definition and the via count. txbuf_north's final stage trims nothing, and its routed DEF stays 53b26a55. The sign-off of the changed layout is run r44.
